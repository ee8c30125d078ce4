source /opt/signoff/sdc.tcl

# MODE
# The flow reads this file with no mode, so scan_en and scan_mode stay free and the
# shift paths get hold repair; sign-off names the mode for each of its sessions.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# CLOCKS
if {$mode eq "shift"} {
    set sample_period 40.0
    set pipe_period 40.0
} else {
    set sample_period 7.272
    set pipe_period 8.0
}
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name pipe_clk -period $pipe_period [get_ports pipe_clk]
set_clock_uncertainty -setup 0.22 [get_clocks sample_clk]
set_clock_uncertainty -setup 0.24 [get_clocks pipe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {sample_clk pipe_clk}]

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode holds scan_en and scan_mode low.
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
if {$mode eq "shift"} {
    # Shift mode holds scan_mode high, which also holds every internal reset inactive. scan_en
    # stays free, so that its tree to the scan flops, clock gates and SRAM enables is timed.
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SAMPLE INTERFACE
set sample_edge [at_mean_arrival sample_clk]
set_input_delay {*}$sample_edge -max 2.9 [get_ports {sample_valid sample_data[*]}]
set_input_delay {*}$sample_edge -min 0.0 [get_ports {sample_valid sample_data[*]}]
set_output_delay {*}$sample_edge -max 3.6 [get_ports trig_out]
set_output_delay {*}$sample_edge -min 0.0 [get_ports trig_out]

# PIPE INTERFACE
set pipe_edge [at_mean_arrival pipe_clk]
set pipe_inputs [get_ports {pipe_link_up pipe_rx_valid pipe_rx_data[*] pipe_rx_datak[*]}]
set pipe_outputs [get_ports {pipe_link_recover pipe_tx_data[*] pipe_tx_datak[*]}]
set_input_delay {*}$pipe_edge -max 3.6 $pipe_inputs
set_input_delay {*}$pipe_edge -min 0.0 $pipe_inputs
set_output_delay {*}$pipe_edge -max 3.6 $pipe_outputs
set_output_delay {*}$pipe_edge -min 0.0 $pipe_outputs

# CONTROLLER PORT
set ctrl_inputs [get_ports {ctrl_rx_ready ctrl_tx_valid ctrl_tx_data[*] ctrl_tx_last ctrl_tx_keep[*]}]
set ctrl_outputs [get_ports {ctrl_rx_valid ctrl_rx_data[*] ctrl_rx_last ctrl_rx_keep[*] ctrl_rx_error ctrl_tx_ready}]
set_input_delay {*}$pipe_edge -max 4.0 $ctrl_inputs
set_input_delay {*}$pipe_edge -min 0.0 $ctrl_inputs
set_output_delay {*}$pipe_edge -max 4.0 $ctrl_outputs
set_output_delay {*}$pipe_edge -min 0.0 $ctrl_outputs

# TEST PORTS
# Chains 0 to 3 shift on sample_clk and chains 4 to 7 on pipe_clk. The tester gets a fifth of the period at each end.
set scan_sample_budget [expr {0.2 * $sample_period}]
set scan_pipe_budget [expr {0.2 * $pipe_period}]
set scan_sample_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_pipe_in [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_sample_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set scan_pipe_out [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$sample_edge -max $scan_sample_budget $scan_sample_in
set_input_delay {*}$sample_edge -min 0.0 $scan_sample_in
set_input_delay {*}$pipe_edge -max $scan_pipe_budget $scan_pipe_in
set_input_delay {*}$pipe_edge -min 0.0 $scan_pipe_in
set_output_delay {*}$sample_edge -max $scan_sample_budget $scan_sample_out
set_output_delay {*}$sample_edge -min 0.0 $scan_sample_out
set_output_delay {*}$pipe_edge -max $scan_pipe_budget $scan_pipe_out
set_output_delay {*}$pipe_edge -min 0.0 $scan_pipe_out
if {$mode ne "func"} {
    # scan_en reaches both domains, so it carries the test ports' budget against each clock.
    # The flow repairs hold on its tree as sign-off times it in shift mode.
    set_input_delay {*}$sample_edge -max $scan_sample_budget [get_ports scan_en]
    set_input_delay {*}$sample_edge -min 0.0 [get_ports scan_en]
    set_input_delay {*}$pipe_edge -max $scan_pipe_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$pipe_edge -min 0.0 -add_delay [get_ports scan_en]
}
if {$mode eq "flow"} {
    # In the flow scan_en is free and reaches both domains at their functional periods. It must
    # settle within half a shift period, which bounds its paths into either clock.
    set_max_delay 20.0 -from [get_ports scan_en]
}

# RESETS
set reset_pins [get_ports {sample_rst_n pipe_rst_n}]
# The reset pins are asserted without a clock and reach only reset synchronizers, so they get a bound in place of timing.
set_max_delay 2.0 -ignore_clock_latency -from $reset_pins
# Release is synchronized in each domain, so no hold check applies to the pins.
set_false_path -hold -from $reset_pins

# CROSSINGS
# Start points are the registers of the RTL signals named below, whose cells synthesis names
# after the signal, an index and a tag after a dollar sign. The layout's flat netlist joins unit
# and signal with a dot. Synthesis keeps each unit as a module, so there the same cell is found
# with a slash.
proc registers_named {signals} {
    set registers {}
    foreach signal $signals {
        set found [get_cells -quiet "$signal\$*"]
        if {![llength $found]} {
            set found [get_cells -quiet "[string map {. /} $signal]\$*"]
        }
        lappend registers {*}$found
    }
    return $registers
}

# Each start point holds still while a two-flop synchronizer in the other domain samples it,
# or holds data that is read only after such a synchronizer has seen its toggle. The bound
# keeps the skew between bits inside one period of either clock.
set sample_to_pipe [registers_named {
    u_ring_write.write_gray[*]
    u_ring_write.start_toggle
    u_ring_write.start_slot[*]
    u_cfg_sync.acknowledge
    u_status_sync.request
    u_status_sync.hold[*]
}]
set pipe_to_sample [registers_named {
    u_ring_read.release_gray[*]
    u_ring_read.start_ack_toggle
    u_cfg_sync.request
    u_cfg_sync.cfg_addr_s[*]
    u_cfg_sync.cfg_data_s[*]
    u_status_sync.acknowledge
    u_bulk_in.all_acked
}]
# Write pointer, start record, configuration acknowledge and status record into the link domain.
set_max_delay 7.0 -ignore_clock_latency -from $sample_to_pipe -to [get_clocks pipe_clk]
# The same crossings are sampled asynchronously by pipe_clk, so no hold check applies.
set_false_path -hold -from $sample_to_pipe -to [get_clocks pipe_clk]
# Release pointer, start acknowledge, configuration write, status acknowledge and arm permission into the sample domain.
set_max_delay 7.0 -ignore_clock_latency -from $pipe_to_sample -to [get_clocks sample_clk]
# The same crossings are sampled asynchronously by sample_clk, so no hold check applies.
set_false_path -hold -from $pipe_to_sample -to [get_clocks sample_clk]
