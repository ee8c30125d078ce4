# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_procs.tcl]

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_START_SPEF)

# EDITS
# Only the existing nets that the new logic reads and the pins that it drives matter here.
set sources [dict create]
set sinks {}
proc eco_net {name} {}
proc eco_cell {name master role} {}
proc eco_pin {cell pin kind nets} {
    if {$kind eq "old"} { foreach net $nets { dict set ::sources $net 1 } }
}
proc eco_sink {inst pin kind nets} { lappend ::sinks [list $inst $pin] }
source $::env(ECO_EDITS)

# ARRIVALS AND REQUIRED TIMES
# Latest arrival at the slow corner on each source's driver, and the earliest required time at
# each sink, both from the launching clock edge with the tree's latency in. A register of the
# change stands where the ring_write pointers do.
proc pin_time {pin property} {
    set found [get_pins -quiet $pin]
    if {$found eq ""} { error "ECO: no pin $pin" }
    set value [get_property $found $property]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} { return "" }
    return $value
}

set out [open $::env(ECO_CONE_TIMING) w]
dict for {name value} $sources {
    set net [find_net $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    set arrival ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set arrival [pin_time "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" arrival_max]
        }
    }
    if {$arrival eq ""} { set arrival 0.0 }
    puts $out "net $name $arrival"
}
foreach sink $sinks {
    lassign $sink inst_name pin
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
    set required [pin_time "[$inst getName]/$pin" required_max]
    if {$required eq ""} { error "ECO: no required time at $inst_name/$pin" }
    puts $out "pin $inst_name/$pin $required"
}
set pointer [find_inst {u_ring_write.commit_pointer[0]$_DFF_PN0_}]
if {$pointer eq "NULL"} { error "ECO: no ring_write pointer register" }
puts $out "register_q [pin_time "[$pointer getName]/Q" arrival_max]"
puts $out "register_d [pin_time "[$pointer getName]/D" required_max]"
close $out
