1{
N
s/^\([^ ]*\) \([^ ]*\)\n\([^ ]*\) [^ ]*$/\1 \2\n\3 \2/
}
$a\
spare_north_0_general_3 u_ring_write.lost_blocks_gate\
spare_north_9_general_flop_99 u_ring_write.lost_blocks_missing
