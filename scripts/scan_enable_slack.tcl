# The slack of the scan enable's paths in shift mode, read from the final layout and the
# parasitics that sign-off extracted for each corner.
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

# CORNERS
# One corner is loaded at a time, as sign-off times them.
set corner $::env(SLACK_CORNER)
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
# The SRAM's fast view is characterised at -55 C, the cells' at -40 C.
read_liberty [lindex [glob $sram/lib/${macro}_[join [lrange [split $corner _] 0 1] _]_*.lib] 0]
read_spef $::env(SLACK_SPEF)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# REPORT
foreach delay {max min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { error "no timed path from scan_en ($delay)" }
    set path [lindex $paths 0]
    puts [format "scan_en %s %s: slack %.3f ns at %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
