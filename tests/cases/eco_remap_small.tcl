eco_net {eco_net_2}
eco_net {eco_net_3}
eco_net {eco_net_4}
eco_net {eco_net_5}
eco_net {eco_net_6}
eco_net {eco_net_7}
eco_net {eco_net_8}
eco_net {eco_net_56}
eco_net {eco_net_57}
eco_net {eco_net_58}
eco_net {eco_net_59}
eco_net {eco_net_60}
eco_net {eco_net_61}
eco_net {eco_net_62}
eco_net {eco_net_63}
eco_net {eco_net_112}
eco_net {eco_net_64}
eco_net {eco_net_200}
eco_net {eco_net_201}
eco_net {eco_net_202}
eco_cell {eco_cell_2} sg13g2_nor2_1 logic
eco_pin {eco_cell_2} A new {eco_net_3}
eco_pin {eco_cell_2} B old {{net2939} {u_capture_ctrl._0088_} {net12262}}
eco_pin {eco_cell_2} Y new {eco_net_2}
eco_cell {eco_cell_3} sg13g2_or2_1 logic
eco_pin {eco_cell_3} A old {{u_capture_ctrl._0074_}}
eco_pin {eco_cell_3} B old {{u_capture_ctrl._0080_}}
eco_pin {eco_cell_3} X new {eco_net_3}
eco_cell {eco_cell_4} sg13g2_inv_1 logic
eco_pin {eco_cell_4} A new {eco_net_5}
eco_pin {eco_cell_4} Y new {eco_net_4}
eco_cell {eco_cell_5} sg13g2_a22oi_1 logic
eco_pin {eco_cell_5} A1 old {{_0173_} {net5790}}
eco_pin {eco_cell_5} A2 new {eco_net_2}
eco_pin {eco_cell_5} B1 old {{u_capture_ctrl._0080_}}
eco_pin {eco_cell_5} B2 old {{u_ring_write._0122_} {net14783} {u_capture_ctrl._0008_}}
eco_pin {eco_cell_5} Y new {eco_net_5}
eco_cell {eco_cell_6} sg13g2_nor3_1 logic
eco_pin {eco_cell_6} A old {{u_capture_ctrl._0080_}}
eco_pin {eco_cell_6} B old {{net2939} {u_capture_ctrl._0088_} {net12262}}
eco_pin {eco_cell_6} C new {eco_net_7}
eco_pin {eco_cell_6} Y new {eco_net_6}
eco_cell {eco_cell_7} sg13g2_nor2_1 logic
eco_pin {eco_cell_7} A old {{_0174_} {net5791}}
eco_pin {eco_cell_7} B old {{u_capture_ctrl._0074_}}
eco_pin {eco_cell_7} Y new {eco_net_7}
eco_cell {eco_cell_8} sg13g2_a21o_1 logic
eco_pin {eco_cell_8} A1 new {eco_net_2}
eco_pin {eco_cell_8} A2 old {{_0175_} {net5792}}
eco_pin {eco_cell_8} B1 old {{u_capture_ctrl._0086_}}
eco_pin {eco_cell_8} X new {eco_net_8}
eco_cell {eco_cell_56} sg13g2_a221oi_1 logic
eco_pin {eco_cell_56} A1 old {{_1671_} {_1986_}}
eco_pin {eco_cell_56} A2 new {eco_net_57}
eco_pin {eco_cell_56} B1 old {{net11950} {net13187} {net8213} {net13178} {net15848} {_2005_} {net16241} {_1992_}}
eco_pin {eco_cell_56} B2 old {{_0179_} {net5793}}
eco_pin {eco_cell_56} C1 old {{_1525_} {net15555} {_1668_} {net7709} {net7711} {net16157} {net15552} {net2965} {net2848} {net2847} {net2846} {net15747} {net2845} {net14872}}
eco_pin {eco_cell_56} Y new {eco_net_56}
eco_cell {eco_cell_57} sg13g2_inv_1 logic
eco_pin {eco_cell_57} A old {{_0179_} {net5793}}
eco_pin {eco_cell_57} Y new {eco_net_57}
eco_cell {eco_cell_58} sg13g2_a221oi_1 logic
eco_pin {eco_cell_58} A1 old {{net11950} {net13187} {net8213} {net13178} {net15848} {_2005_} {net16241} {_1992_}}
eco_pin {eco_cell_58} A2 old {{_1797_}}
eco_pin {eco_cell_58} B1 old {{_1671_} {_1986_}}
eco_pin {eco_cell_58} B2 new {eco_net_59}
eco_pin {eco_cell_58} C1 old {{_1525_} {net15555} {_1668_} {net7709} {net7711} {net16157} {net15552} {net2965} {net2848} {net2847} {net2846} {net15747} {net2845} {net14872}}
eco_pin {eco_cell_58} Y new {eco_net_58}
eco_cell {eco_cell_59} sg13g2_inv_1 logic
eco_pin {eco_cell_59} A old {{_0180_}}
eco_pin {eco_cell_59} Y new {eco_net_59}
eco_cell {eco_cell_60} sg13g2_a221oi_1 logic
eco_pin {eco_cell_60} A1 old {{net11950} {net13187} {net8213} {net13178} {net15848} {_2005_} {net16241} {_1992_}}
eco_pin {eco_cell_60} A2 old {{_1798_} {net7224}}
eco_pin {eco_cell_60} B1 old {{_1671_} {_1986_}}
eco_pin {eco_cell_60} B2 old {{u_packer._0038_}}
eco_pin {eco_cell_60} C1 old {{_1525_} {net15555} {_1668_} {net7709} {net7711} {net16157} {net15552} {net2965} {net2848} {net2847} {net2846} {net15747} {net2845} {net14872}}
eco_pin {eco_cell_60} Y new {eco_net_60}
eco_cell {eco_cell_61} sg13g2_inv_1 logic
eco_pin {eco_cell_61} A new {eco_net_62}
eco_pin {eco_cell_61} Y new {eco_net_61}
eco_cell {eco_cell_62} sg13g2_a22oi_1 logic
eco_pin {eco_cell_62} A1 old {{net3082} {u_ring_write._0259_} {net8570} {net8512} {net8280} {net16243} {u_ring_write._0018_} {net8281} {net15877} {net15131} {net15132}}
eco_pin {eco_cell_62} A2 old {{_2069_}}
eco_pin {eco_cell_62} B1 new {eco_net_63}
eco_pin {eco_cell_62} B2 new {eco_net_112}
eco_pin {eco_cell_62} Y new {eco_net_62}
eco_cell {eco_cell_112} sg13g2_nor3_1 logic
eco_pin {eco_cell_112} A old {{_1918_} {net8425}}
eco_pin {eco_cell_112} B old {{_1697_} {net15151}}
eco_pin {eco_cell_112} C old {{net3082} {u_ring_write._0259_} {net8570} {net8512} {net8280} {net16243} {u_ring_write._0018_} {net8281} {net15877} {net15131} {net15132}}
eco_pin {eco_cell_112} Y new {eco_net_112}
# A flop that toggles while u_ring_write._0001_ is low, so that its output enters the cone.
eco_cell {eco_cell_64} sg13g2_xnor2_1 logic
eco_pin {eco_cell_64} A new {eco_net_63}
eco_pin {eco_cell_64} B old {{u_ring_write._0001_}}
eco_pin {eco_cell_64} Y new {eco_net_64}
eco_cell {u_ring_write.lost_blocks[0]$_DFFE_PN0P_} sg13g2_sdfrbpq_1 register
eco_pin {u_ring_write.lost_blocks[0]$_DFFE_PN0P_} CLK clock {sample_clk}
eco_pin {u_ring_write.lost_blocks[0]$_DFFE_PN0P_} D new {eco_net_64}
eco_pin {u_ring_write.lost_blocks[0]$_DFFE_PN0P_} Q new {eco_net_63}
eco_pin {u_ring_write.lost_blocks[0]$_DFFE_PN0P_} RESET_B old {{_1524_} {_1775_}}
# Two outputs that mapping leaves without a gate: a double inversion of an existing net, and a
# copy of the gate of eco_net_59, which open_slot[1] reads through eco_net_58.
eco_cell {eco_cell_200} sg13g2_inv_1 logic
eco_pin {eco_cell_200} A old {{u_packer._0038_}}
eco_pin {eco_cell_200} Y new {eco_net_200}
eco_cell {eco_cell_201} sg13g2_inv_1 logic
eco_pin {eco_cell_201} A new {eco_net_200}
eco_pin {eco_cell_201} Y new {eco_net_201}
eco_cell {eco_cell_202} sg13g2_a221oi_1 logic
eco_pin {eco_cell_202} A1 old {{net11950} {net13187} {net8213} {net13178} {net15848} {_2005_} {net16241} {_1992_}}
eco_pin {eco_cell_202} A2 old {{_1797_}}
eco_pin {eco_cell_202} B1 old {{_1671_} {_1986_}}
eco_pin {eco_cell_202} B2 new {eco_net_59}
eco_pin {eco_cell_202} C1 old {{_1525_} {net15555} {_1668_} {net7709} {net7711} {net16157} {net15552} {net2965} {net2848} {net2847} {net2846} {net15747} {net2845} {net14872}}
eco_pin {eco_cell_202} Y new {eco_net_202}
eco_sink {u_capture_ctrl.end_reason[0]$_DFFE_PP0P_} D new {eco_net_4}
eco_sink {u_capture_ctrl.end_reason[1]$_DFFE_PP0P_} D new {eco_net_6}
eco_sink {u_capture_ctrl.end_reason[2]$_DFFE_PP0P_} D new {eco_net_8}
eco_sink {u_packer.open_slot[0]$_DFFE_PP1P_} D new {eco_net_56}
eco_sink {u_packer.open_slot[1]$_DFFE_PP1P_} D new {eco_net_58}
eco_sink {u_packer.open_slot[2]$_DFFE_PP1P_} D new {eco_net_60}
eco_sink {u_ring_write.g_bus[0].bus_data[24]$_DFF_P_} D new {eco_net_61}
eco_sink {u_packer.open_slot[3]$_DFFE_PP1P_} D new {eco_net_201}
eco_sink {u_packer.open_slot[4]$_DFFE_PP1P_} D new {eco_net_202}
