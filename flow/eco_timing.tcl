# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/5_route.odb

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)/5_4_eco
file mkdir $reports

# CONSTRAINTS
# The flow's view of the constraints, with scan_en free, so that shift paths are timed too.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The kit's rules hold one nominal model. Sign-off takes every capacitance 12% above it at the
# slow corner (max RC) and 12% below it at the fast corner (min RC), so the extraction is
# written once and its capacitance unit scaled for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/routed.spef
set spef [open $reports/routed.spef]
set nominal [read $spef]
close $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
        error "ECO: the extraction does not give its capacitance in plain pF"
    }
    set spef [open $reports/routed_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
    read_spef -corner $corner $reports/routed_$corner.spef
}
unset nominal scaled

# TIMING BEFORE
proc worst_slack {corner delay args} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} { return 1e30 }
    expr {[get_property [lindex $ends 0] slack]}
}

# Ends within 0.1 ns of failing are repaired too, because the rerouted nets and their
# neighbours move a little.
set setup_margin 0.1
report_checks -path_delay max -corner slow -slack_max $setup_margin -group_path_count 20 \
    -endpoint_path_count 1 -fields {capacitance slew fanout} -digits 4 > $reports/setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {capacitance slew} \
    -digits 4 > $reports/hold_before.rpt
puts [format "ECO: before, worst setup slack at the slow corner %.4f ns" [worst_slack slow max]]
puts [format "ECO: before, worst hold slack at the fast corner %.4f ns" [worst_slack fast min]]

# SETUP REPAIR BY SIZING
# Each round takes the worst end under the margin, tries every combinational driver on its
# path one size up, and keeps the one that gains most. Registers, the clock trees and cells
# under dont_touch stay as they are.
set registers [dict create]
foreach inst [get_cells [all_registers]] { dict set registers [get_full_name $inst] 1 }

proc larger_master {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> base drive]} { return "" }
    set best ""
    set best_drive 0
    foreach candidate [[ord::get_db] getLibs] {
        foreach other [$candidate getMasters] {
            if {[regexp "^[string map {. \\.} $base]_(\\d+)\$" [$other getName] -> size]
                && $size > $drive && ($best eq "" || $size < $best_drive)
                && [llength [get_lib_cells */[$other getName]]] > 0} {
                set best $other
                set best_drive $size
            }
        }
    }
    return $best
}

set changed [dict create]

# CLOCK BALANCE
# The trees were balanced on estimates from placement, and the routed wires leave some
# branches up to 0.3 ns from the rest of their clock at the slow corner. Each branch buffer
# and then each leaf whose registers lie more than 0.05 ns from the arrival that seven tenths
# of its clock's cells reach takes the size that brings them nearest, leaves from a delay
# cell up to buf_16, with the slew at its loads within 0.15 ns. A target above the middle
# makes more cells smaller than larger.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ladders [dict create branch $buffer_sizes leaf [concat sg13g2_dlygate4sd1_1 $buffer_sizes] eco [lrange $buffer_sizes 2 end]]

# Mean register arrival behind a tree cell and the slowest edge at its loads.
proc arrival_behind {inst} {
    set sum 0.0
    set count 0
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set cell [get_cells -of_objects $pin]
        if {[string match clock_* [get_full_name $cell]]} {
            set arrival [lindex [arrival_behind $cell] 0]
        } else {
            set arrival [get_property $pin arrival_max_rise]
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [list [expr {$sum / max($count, 1)}] $slew]
}

set balanced 0
foreach role {branch leaf eco} {
    set ladder [dict get $ladders $role]
    foreach clock {sample_clk pipe_clk} {
        set cells {}
        foreach inst [get_cells clock_*_${role}_*] {
            set clock_pin [get_pins -of_objects $inst -filter "direction == input"]
            if {[lsearch [lmap c [get_property $clock_pin clocks] {get_name $c}] $clock] < 0} continue
            lappend cells [list $inst [lindex [arrival_behind $inst] 0]]
        }
        if {![llength $cells]} continue
        set arrivals [lsort -real [lmap cell $cells {lindex $cell 1}]]
        set middle [lindex $arrivals [expr {[llength $arrivals] * 7 / 10}]]
        foreach cell $cells {
            lassign $cell inst arrival
            if {abs($arrival - $middle) <= 0.05} continue
            set name [get_full_name $inst]
            set now [get_property $inst ref_name]
            if {[lsearch $ladder $now] < 0} continue
            set best $now
            set best_error [expr {abs($arrival - $middle)}]
            foreach size $ladder {
                replace_cell $name $size
                lassign [arrival_behind $inst] new_arrival slew
                if {$slew <= 0.15 && abs($new_arrival - $middle) < $best_error - 0.005} {
                    set best $size
                    set best_error [expr {abs($new_arrival - $middle)}]
                }
            }
            replace_cell $name $best
            if {$best ne $now} {
                if {![dict exists $changed $name]} { dict set changed $name $now }
                incr balanced
            }
        }
        puts [format "ECO: %s %s cells towards %.3f ns at the slow corner" $clock $role $middle]
    }
}
puts "ECO: $balanced clock tree cells resized"

for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} break
    set end [lindex $ends 0]
    set endpoint [get_property $end endpoint]
    set start_slack [get_property $end slack]

    set best_slack $start_slack
    set best_inst ""
    set best_master ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[get_property $pin is_port]} continue
        set inst_name [get_full_name [get_property $pin instance]]
        if {[dict exists $registers $inst_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed]} continue
        set old_master [$inst getMaster]
        set new_master [larger_master $old_master]
        if {$new_master eq ""} continue

        replace_cell $inst_name [$new_master getName]
        set slack [worst_slack slow max -to $endpoint]
        replace_cell $inst_name [$old_master getName]
        if {$slack > $best_slack} {
            set best_slack $slack
            set best_inst $inst_name
            set best_master [$new_master getName]
        }
    }
    if {$best_inst eq ""} {
        puts "ECO: no driver on the path to [get_full_name $endpoint] gains by a larger size"
        break
    }
    set inst [$block findInst $best_inst]
    if {![dict exists $changed $best_inst]} { dict set changed $best_inst [[$inst getMaster] getName] }
    replace_cell $best_inst $best_master
    puts [format "ECO: round %d, %s to %s, %s from %.4f to %.4f ns" $round $best_inst $best_master \
        [get_full_name $endpoint] $start_slack $best_slack]
}

# DATA SLEW AT REGISTERS
# A flop's setup time grows with the slew at its data pin, to 0.5 ns at 0.6 ns of slew. Repair
# leaves such a driver alone while its slew is within the flow's 0.75 ns and its path meets
# timing, so the drivers of data pins slower than 0.3 ns at the slow corner are sized up here.
set data_slew 0.3
set sharpened 0
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_port]} continue
    set inst_name [get_full_name [get_property $driver instance]]
    if {[dict exists $registers $inst_name]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed]} continue
    while {[get_property $pin slew_max] > $data_slew} {
        set new_master [larger_master [$inst getMaster]]
        if {$new_master eq ""} break
        if {![dict exists $changed $inst_name]} { dict set changed $inst_name [[$inst getMaster] getName] }
        replace_cell $inst_name [$new_master getName]
        incr sharpened
    }
}
puts "ECO: $sharpened size steps on drivers of data pins slower than $data_slew ns"

set changes [open $reports/changed_cells.txt w]
set sizes [dict create]
dict for {name master} $changed {
    set sized [[[$block findInst $name] getMaster] getName]
    puts $changes "$name $master $sized"
    dict set sizes $name $sized
}
close $changes
if {[dict size $changed] == 0} { puts "ECO: no end within the margin" }

# TIMING AFTER SIZING
# The changed nets keep their old wires here, and the new pins add their own load. Larger
# drivers only shorten paths, so hold is checked rather than repaired.
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $setup_margin -fields {capacitance slew fanout} -digits 4 > $reports/setup_after.rpt
foreach name [dict keys $changed] {
    report_checks -path_delay max -corner slow -through [get_cells $name] -fields {capacitance slew fanout} \
        -digits 4 >> $reports/setup_after.rpt
}
report_checks -path_delay min -corner fast -group_path_count 5 -fields {capacitance slew} \
    -digits 4 > $reports/hold_after.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_after.rpt
puts [format "ECO: after, worst setup slack at the slow corner %.4f ns" [worst_slack slow max]]
set hold_slack [worst_slack fast min]
puts [format "ECO: after, worst hold slack at the fast corner %.4f ns" $hold_slack]
if {$hold_slack < -0.02} { error "ECO: sizing broke hold at the fast corner" }

# PLACEMENT
# Only the resized cells may move: every other cell is locked while the gaps, freed of fill,
# are legalized, and then gets its old status back. The trials above marked many nets, so the cells go back to their old sizes while the
# router starts its record of changes, and the new sizes are then set again.
dict for {name master} $changed { replace_cell $name $master }
remove_fillers
global_route -start_incremental
dict for {name master} $sizes { replace_cell $name $master }

# HOLD REPAIR
# The routed wires can leave an SRAM input a few picoseconds short of hold at the fast corner,
# which the estimates before routing did not show. Only ends that miss by the extraction get
# a hold buffer, with 0.03 ns in hand. A design whose configuration sets ECO_HOLD_MARGIN
# instead repairs every end under that slack, to that slack: the global routes' wire estimate
# at the fast corner can stand far above the extraction (twice the capacitance on an SRAM's
# data net in the compact derivative), so the repair before routing pads too little there.
set hold_floor 0
set hold_margin 0.03
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set hold_floor $::env(ECO_HOLD_MARGIN)
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[worst_slack fast min] < $hold_floor} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_pin_swap -skip_cell_moves -skip_placing_again
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict set changed [$inst getName] [[$inst getMaster] getName]
            puts "ECO: hold buffer [$inst getName] ([[$inst getMaster] getName])"
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $changed [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set nets [dict create]
dict for {name master} $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $nets] nets routed again"

source $::env(FASTROUTE_TCL)
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} { error "ECO: $antennas antenna violations after routing" }

# HOLD AFTER ROUTING
# Resized clock leaves move the fast corner's arrivals too, so hold is read again on the new
# wires, with the same scaled extraction as above.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/rerouted.spef
set spef [open $reports/rerouted.spef]
set nominal [read $spef]
close $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled
    set spef [open $reports/rerouted_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
    read_spef -corner $corner $reports/rerouted_$corner.spef
}
unset nominal scaled
report_checks -path_delay min -corner fast -group_path_count 5 -fields {capacitance slew} \
    -digits 4 > $reports/hold_routed.rpt
set hold_slack [worst_slack fast min]
puts [format "ECO: routed, worst setup slack at the slow corner %.4f ns, hold at the fast corner %.4f ns" \
    [worst_slack slow max] $hold_slack]
if {$hold_slack < 0} { error "ECO: hold fails at the fast corner after routing" }
global_connect

# OUTPUT
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
