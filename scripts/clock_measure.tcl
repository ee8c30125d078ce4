# LAYOUT AND CORNER
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# CONSTRAINTS
# The mode's case analysis comes from SIGNOFF_MODE, and the port delays follow the built tree.
set ::env(SIGNOFF_MODE) $::env(CLOCK_MODE)
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}

# REGISTER CLOCK PINS
# One line per clock pin of a flop or SRAM: its clock, late arrival of the rising edge and slew.
set out [open $::env(CLOCK_OUT) w]
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
if {[info exists ::env(SRAM_MACRO)]} {
    set sram $::env(SRAM_MACRO)
}
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [get_cells -hierarchical *] {
    if {[get_property [get_lib_cells -of_objects $inst] name] eq $sram} {
        lappend sinks {*}[get_pins -of_objects $inst -filter "name == A_CLK || name == B_CLK"]
    }
}
foreach pin [lsort -unique $sinks] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    puts $out [format "sink %s %s %s %.4f %.4f" [get_full_name $pin] $cell [get_name [lindex $clocks 0]] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# CLOCK TREE PINS
# Every pin that carries a clock: ports, buffers, gates and the sinks above.
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} continue
    puts $out [format "tree %s %.4f" [get_full_name $pin] [get_property $pin slew_max]]
}
close $out
