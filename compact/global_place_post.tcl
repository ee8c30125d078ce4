# LOST-BLOCK COUNTER KIT
# The overrun change counts lost blocks in ring_write and writes the count into header word 0
# at both write buses' top bytes. A cluster of spare flops and the gates of a saturating
# increment stands at those bus registers, so that the ECO wires the counter locally.
set ::spare_extra_clusters {
    {counter
     {{u_ring_write.g_bus*.bus_data\[2[4-9]\]*} {u_ring_write.g_bus*.bus_data\[3[01]\]*}}
     {sg13g2_inv_1 6 sg13g2_nand2_1 6 sg13g2_nor2_1 6 sg13g2_xor2_1 8 sg13g2_a21oi_1 6
      sg13g2_o21ai_1 4 sg13g2_nand3_1 3 sg13g2_nor3_1 3 sg13g2_a22oi_1 2 sg13g2_mux2_1 2
      sg13g2_buf_4 2 sg13g2_dlygate4sd3_1 2}
     10}
}

source [file join [file dirname [file dirname [file normalize [info script]]]] flow global_place_post.tcl]
