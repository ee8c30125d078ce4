source /opt/signoff/sdc.tcl

create_clock -name sample_clk -period 7.272 [get_ports sample_clk]
set_propagated_clock [all_clocks]

set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_2 -pin X [get_ports sample_valid]
set_input_delay {*}[at_mean_arrival sample_clk] -max $::env(SAMPLE_INPUT_DELAY) [get_ports sample_valid]
