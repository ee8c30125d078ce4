# The worst setup slack into each clock in functional mode at the slow corner, read from a
# final layout and the parasitics that sign-off extracted, for the run table.
set lef_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_2P_256x32_c2_bm_bist
if {[info exists ::env(SRAM_MACRO)]} {
    set macro $::env(SRAM_MACRO)
}
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $sram/lef/$macro.lef
read_def $::env(SLACK_DEF)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
read_spef $::env(SLACK_SPEF)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# REPORT
# Recovery checks count with setup, as sign-off's slack check reports them apart.
foreach clock {sample_clk pipe_clk} {
    set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { error "no timed path into $clock" }
    set path [lindex $paths 0]
    puts [format "%s worst setup or recovery slack %.3f ns at %s" $clock [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
