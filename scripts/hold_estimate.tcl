# One hold path at the fast corner, timed on a database either with the global routes'
# wire estimate (HOLD_PARASITICS=estimate, as the flow's repair before detailed routing sees
# it) or with an extraction (HOLD_PARASITICS=extracted, HOLD_SPEF_slow and HOLD_SPEF_fast), so
# that the two can be read side by side with their clock arrivals. The path runs from
# HOLD_FROM to HOLD_TO (a register and a macro's input pin).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro $::env(SRAM_MACRO)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/${macro}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/${macro}_fast_1p32V_m55C.lib
read_db $::env(HOLD_DB)

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

switch $::env(HOLD_PARASITICS) {
    estimate {
        source $platform/setRC.tcl
        source $::env(HOLD_ROUTE_SETUP)
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extracted {
        foreach corner {slow fast} { read_spef -corner $corner $::env(HOLD_SPEF_$corner) }
    }
    default { error "HOLD_PARASITICS is estimate or extracted" }
}
set paths [find_timing_paths -path_delay min -corner fast -from [get_cells $::env(HOLD_FROM)] \
    -to [get_pins $::env(HOLD_TO)]]
if {[llength $paths] == 0} { error "no timed path from $::env(HOLD_FROM) to $::env(HOLD_TO)" }
puts [format "hold %s on %s: %.4f ns from %s to %s" $::env(HOLD_PARASITICS) [file tail $::env(HOLD_DB)] [get_property [lindex $paths 0] slack] \
    $::env(HOLD_FROM) $::env(HOLD_TO)]
report_checks -path_delay min -corner fast -from [get_cells $::env(HOLD_FROM)] -to [get_pins $::env(HOLD_TO)] \
    -format full_clock_expanded -fields {cap slew} -digits 4
