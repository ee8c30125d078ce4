# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/5_route.odb

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
set reports $::env(REPORTS_DIR)/eco_timing
file mkdir $reports
source [file join [file dirname [info script]] spare_procs.tcl]

# CONSTRAINTS
# The flow's view, with scan_en free.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction with the kit's rules, its capacitance scaled 12% up for the slow corner and
# 12% down for the fast one, as sign-off's corners take it. Repeated after every round.
define_process_corner -ext_model_index 0 X
proc read_parasitics {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::reports/routed.spef
    set spef [open $::reports/routed.spef]
    set nominal [read $spef]
    close $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
            error "ECO: the extraction does not give its capacitance in plain pF"
        }
        set spef [open $::reports/routed_$corner.spef w]
        puts -nonewline $spef $scaled
        close $spef
        read_spef -corner $corner $::reports/routed_$corner.spef
    }
}

proc worst_slack {corner delay} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { return 1e30 }
    expr {[get_property [lindex $ends 0] slack]}
}

proc report_state {when} {
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
        -fields {capacitance slew fanout} -digits 4 > $::reports/setup_$when.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
        -fields {capacitance slew} -digits 4 > $::reports/hold_$when.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/electrical_$when.rpt
    puts [format "ECO: %s, worst setup slack at the slow corner %.4f ns, hold at the fast corner %.4f ns" \
        $when [worst_slack slow max] [worst_slack fast min]]
}

# SPARES FOR REPAIR
# Repair uses the pool's buffers and delay cells alone, so that no cell is added or moved.
set repair_buffers {sg13g2_buf_8 sg13g2_buf_4}
set hold_cell sg13g2_dlygate4sd3_1
set stronger {
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nor2_1 sg13g2_nor2_2
    sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4
}
set swap_reach [expr {40 * $units}]
set move_gain [expr {20 * $units}]
set free [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match spare_* [$inst getName]] || ![is_free $inst]} continue
    if {![[$inst getMaster] isSequential] && ![string match sg13g2_tie* $master_name]} {
        dict lappend free $master_name $inst
    }
}
foreach master_name [concat $repair_buffers $hold_cell [dict values $stronger]] {
    if {![dict exists $free $master_name]} { dict set free $master_name {} }
    puts "ECO: [llength [dict get $free $master_name]] free $master_name spares"
}

# A spare of the given types in the same band as the place, nearest first. The SRAM rows
# split the core into bands, and a spare across a row would reach its place only round it.
set core [$block getCoreArea]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax] }
}
set row_bottom [tcl::mathfunc::min {*}$rows]
set row_top [tcl::mathfunc::max {*}$rows]
set row_middle [expr {($row_bottom + $row_top) / 2}]
# The core east of the SRAMs is one band of its own that meets every other, as in the ECO stage.
set sram_right [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { set sram_right [expr {max($sram_right, [[$inst getBBox] xMax])}] }
}
set east_left [expr {$sram_right + 10 * $units}]
if {[$core xMax] - $east_left < 100 * $units} { set east_left [expr {[$core xMax] + 1}] }
proc bands_meet {first second} {
    expr {$first eq $second || $first eq "east" || $second eq "east"}
}
proc band_at {place} {
    if {[lindex $place 0] >= $::east_left} { return east }
    set y [lindex $place 1]
    expr {$y < $::row_middle - ($::row_top - $::row_bottom) / 4 ? "south" : ($y > $::row_middle + ($::row_top - $::row_bottom) / 4 ? "north" : "channel")}
}

proc take_spare {types place} {
    set best ""
    set best_cost 1e30
    foreach master_name $types {
        foreach inst [dict get $::free $master_name] {
            if {![bands_meet [band_at [centre $inst]] [band_at $place]]} continue
            set cost [distance [centre $inst] $place]
            if {$cost < $best_cost} {
                set best $inst
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { return "" }
    dict set ::free [[$best getMaster] getName] \
        [lsearch -all -inline -not -exact [dict get $::free [[$best getMaster] getName]] $best]
    $best setDoNotTouch 0
    return $best
}

# A spare's inputs leave their tie nets, which are routed again with it.
proc wire_spare {inst input output in_net out_net} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $iterm disconnect
            dict set ::changed [$net getName] $net
        }
    }
    [$inst findITerm $input] connect $in_net
    [$inst findITerm $output] connect $out_net
    dict set ::changed [$in_net getName] $in_net
    dict set ::changed [$out_net getName] $out_net
}

# BUFFERING
# Only nets spanning more than buffer_span um get a buffer, since on a shorter wire the buffer
# costs more than the weak driver, and a buffer never drives another, which only adds delay.
# With ECO_REPAIR_BASE set to 1, a drive-1 gate with four loads or more gets one on a shorter
# net too, where the loads' pins, not the wire, make the stage slow.
# Nor does a buffer follow any driver of drive 4 or more: the pool's buffers drive no harder,
# so the stage only adds its own delay (on the compact derivative a buf_4 behind an inv_4 cost
# its path 0.08 ns).
set buffer_span [expr {80 * $units}]
set buffer_reach [expr {60 * $units}]
proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} { return 0 }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
# A buffer beside the driver takes over every load of a slow net, so that the weak gates of
# the spare types drive a short stub alone.
set repair_count 0
proc buffer_net {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set place [centre [$driver getInst]]
    if {[net_span $net] < $::buffer_span && !($::repair_base && [driver_strength $net] == 1 && [load_count $net] >= 4)} { return 0 }
    if {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return 0 }
    if {[driver_strength $net] >= 4} { return 0 }
    set buffer [take_spare $::repair_buffers $place]
    if {$buffer eq ""} {
        puts "ECO: no free buffer in the [band_at $place] band for [$net getName]"
        return 0
    }
    if {[distance [centre $buffer] $place] > $::buffer_reach} {
        dict lappend ::free [[$buffer getMaster] getName] $buffer
        $buffer setDoNotTouch 1
        return 0
    }
    incr ::repair_count
    set load_net [odb::dbNet_create $::block eco_repair_$::repair_count]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $load_net
    }
    wire_spare $buffer A X $net $load_net
    puts $::log [format "buffer %s (%s) on %s, %.1f um from its driver" [$buffer getName] \
        [[$buffer getMaster] getName] [$net getName] [expr {double([distance [centre $buffer] $place]) / $::units}]]
    return 1
}

# MOVES AND SWAPS
# A gate on a slow stage hands its function to a free spare of its type or of a larger drive in
# its band, where that shortens the wires on its pins by 20 um or more, a larger drive counting
# 40 um in its favour. The gate is left with its inputs tied and its output open.
proc wire_cost {inst place} {
    set cost 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isInputSignal]} {
            set source [driver_place $net]
            if {$source ne ""} { incr cost [distance $place $source] }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} { incr cost [distance $place [centre [$load getInst]]] }
            }
        }
    }
    return $cost
}

proc swap_driver {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[$inst isDoNotTouch]} { return 0 }
    if {[[$inst getMaster] isSequential] || ![dict exists $::free $master_name] && ![dict exists $::stronger $master_name]} { return 0 }
    set place [centre $inst]
    set types [list $master_name]
    if {[dict exists $::stronger $master_name]} { lappend types [dict get $::stronger $master_name] }
    set best ""
    set best_cost [expr {[wire_cost $inst $place] - $::move_gain}]
    foreach type $types {
        if {![dict exists $::free $type]} continue
        set bonus [expr {$type eq $master_name ? 0 : $::swap_reach}]
        foreach candidate [dict get $::free $type] {
            if {![bands_meet [band_at [centre $candidate]] [band_at $place]]} continue
            set cost [expr {[wire_cost $inst [centre $candidate]] - $bonus}]
            if {$cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} { return 0 }
    set bigger $best
    dict set ::free [[$bigger getMaster] getName] \
        [lsearch -all -inline -not -exact [dict get $::free [[$bigger getMaster] getName]] $bigger]
    $bigger setDoNotTouch 0
    foreach iterm [$bigger getITerms] {
        set old [$iterm getNet]
        if {$old ne "NULL" && ![$old isSpecial]} {
            $iterm disconnect
            dict set ::changed [$old getName] $old
        }
    }
    foreach iterm [$inst getITerms] {
        set signal [$iterm getNet]
        if {$signal eq "NULL" || [$signal isSpecial]} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$bigger findITerm $pin] connect $signal
        dict set ::changed [$signal getName] $signal
        if {[$iterm isInputSignal]} {
            set tie [tie_near $place]
            $iterm connect $tie
            dict set ::changed [$tie getName] $tie
        }
    }
    dict set ::eco_cells [$bigger getName] 1
    puts $::log [format "move %s (%s) to %s (%s), %.1f um away" [$inst getName] $master_name \
        [$bigger getName] [[$bigger getMaster] getName] [expr {double([distance [centre $bigger] $place]) / $::units}]]
    return 1
}

proc tie_near {place} {
    set best ""
    set best_cost 1e30
    foreach net [$::block getNets] {
        if {![string match spare_*_low_* [$net getName]] || [load_count $net] >= 8} continue
        set cost [distance [driver_place $net] $place]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "ECO: no tie net has room left" }
    return $best
}

# A delay cell ahead of a register input that misses hold.
proc delay_pin {iterm} {
    set net [$iterm getNet]
    set place [centre [$iterm getInst]]
    set delay [take_spare [list $::hold_cell] $place]
    if {$delay eq ""} {
        puts "ECO: no free delay cell in the [band_at $place] band for [[$iterm getInst] getName]"
        return 0
    }
    incr ::repair_count
    set load_net [odb::dbNet_create $::block eco_repair_$::repair_count]
    $iterm disconnect
    $iterm connect $load_net
    wire_spare $delay A X $net $load_net
    puts $::log [format "delay %s before %s/%s" [$delay getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    return 1
}

# The nets of a path that the ECO drew, with the delay from each driver's input to the next
# cell's input: the driver's own delay and its wire. The ECO's cells are the spares in use and
# the gates it wired again, as the ECO stage lists them.
set eco_cells [dict create]
set listing [open $::env(RESULTS_DIR)/eco_cells.txt]
foreach name [split [string trim [read $listing]] "\n"] { dict set eco_cells $name 1 }
close $listing
if {![dict size $eco_cells]} { error "ECO: the ECO stage listed no cell" }
proc eco_net {net} {
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[string match spare_* $name] || [dict exists $::eco_cells $name]} { return 1 }
    }
    return 0
}

# With ECO_REPAIR_BASE set to 1, the base revision's gates and nets on such a path are mended
# like the ECO's: a path that the change makes late also runs through base gates sized for
# the slack that they had before it.
set repair_base [expr {[info exists ::env(ECO_REPAIR_BASE)] && $::env(ECO_REPAIR_BASE) eq "1"}]
proc slow_nets {path_end} {
    set points [get_property $path_end points]
    set found {}
    for {set i 1} {$i + 1 < [llength $points]} {incr i} {
        set pin [sta::sta_to_db_pin [get_property [lindex $points $i] pin]]
        if {$pin eq "NULL" || ![$pin isOutputSignal]} continue
        set net [$pin getNet]
        if {$net eq "NULL" || !($::repair_base || [eco_net $net])} continue
        set stage [expr {[get_property [lindex $points [expr {$i + 1}]] arrival] \
            - [get_property [lindex $points [expr {$i - 1}]] arrival]}]
        set load [sta::sta_to_db_pin [get_property [lindex $points [expr {$i + 1}]] pin]]
        lappend found [list $net $stage $load]
    }
    lsort -real -decreasing -index 1 $found
}

# FANOUT
# A net that the change left with more loads than the kit's fanout limit keeps its nearest
# loads and hands the rest to a free spare buffer among them, one split in each round.
set fanout_limit 8
proc split_net {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $::fanout_limit} { return 0 }
    set place [centre [$driver getInst]]
    set ranked {}
    foreach load $loads { lappend ranked [list $load [distance [centre [$load getInst]] $place]] }
    set moved [lrange [lsort -integer -index 1 $ranked] [expr {$::fanout_limit - 1}] end]
    set x 0
    set y 0
    foreach entry $moved {
        lassign [centre [[lindex $entry 0] getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set among [list [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]]
    set buffer [take_spare $::repair_buffers $among]
    if {$buffer eq ""} {
        puts "ECO: no free buffer in the [band_at $among] band to split [$net getName]"
        return 0
    }
    incr ::repair_count
    set load_net [odb::dbNet_create $::block eco_repair_$::repair_count]
    foreach entry $moved {
        set load [lindex $entry 0]
        $load disconnect
        $load connect $load_net
    }
    wire_spare $buffer A X $net $load_net
    puts $::log [format "split %s: %d loads to %s (%s)" [$net getName] [llength $moved] [$buffer getName] \
        [[$buffer getMaster] getName]]
    return 1
}

# FAR LOADS
# With ECO_REPAIR_BASE set to 1, a slow net with loads beside its driver and others more than
# far_reach um away, across a row of SRAMs or along a band, hands the far loads to a free
# spare buffer beside the driver, so that the near loads no longer wait on the long wire. It
# does so only when the late path's own load is one of the near loads: a late path through a
# far load would gain a stage.
set far_reach [expr {150 * $units}]
set near_reach [expr {60 * $units}]
proc isolate_far {net path_load} {
    set driver ""
    set near {}
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set place [centre [$driver getInst]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set gap [distance [centre [$iterm getInst]] $place]
        if {$gap > $::far_reach} {
            lappend far $iterm
        } elseif {$gap <= $::near_reach} {
            lappend near $iterm
        }
    }
    if {![llength $far] || ![llength $near] || $path_load ni $near} { return 0 }
    set buffer [take_spare $::repair_buffers $place]
    if {$buffer eq ""} { return 0 }
    if {[distance [centre $buffer] $place] > $::buffer_reach} {
        dict lappend ::free [[$buffer getMaster] getName] $buffer
        $buffer setDoNotTouch 1
        return 0
    }
    incr ::repair_count
    set load_net [odb::dbNet_create $::block eco_repair_$::repair_count]
    foreach load $far {
        set inst [$load getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $load disconnect
        $load connect $load_net
        $inst setDoNotTouch $kept
    }
    wire_spare $buffer A X $net $load_net
    puts $::log [format "isolate %s: %d far loads to %s (%s), %.1f um from its driver" [$net getName] \
        [llength $far] [$buffer getName] [[$buffer getMaster] getName] \
        [expr {double([distance [centre $buffer] $place]) / $::units}]]
    return 1
}

# REPAIR ROUNDS
# Each round reads the routed wires, mends the slowest ECO stage of every path that misses
# setup by less than the margin at the slow corner if it takes 0.4 ns or more (then 0.25 and
# 0.15 ns, each once no longer stage is left while setup is short of 0.1 ns), and puts a delay cell ahead of every
# register input that misses hold at the fast corner. The changed nets are then routed again.
set setup_margin 0.15
set setup_goal 0.1
set stage_floor 0.4
set log [open $reports/repairs.txt w]
read_parasitics
report_state before
for {set round 1} {$round <= 10} {incr round} {
    set changed [dict create]
    set done [dict create]
    global_route -start_incremental
    foreach net [$block getNets] {
        if {![$net isSpecial] && [eco_net $net]} { split_net $net }
    }
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
        -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
    foreach path_end $ends {
        foreach entry [slow_nets $path_end] {
            set net [lindex $entry 0]
            if {[dict exists $done [$net getName]]} break
            if {[lindex $entry 1] < $stage_floor} break
            dict set done [$net getName] 1
            if {($repair_base && [isolate_far $net [lindex $entry 2]]) || [swap_driver $net]
                || [buffer_net $net]} break
        }
    }
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 400 \
        -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    foreach path_end $ends {
        set pin [sta::sta_to_db_pin [get_property $path_end pin]]
        if {$pin ne "NULL"} { delay_pin $pin }
    }
    puts "ECO: round $round changed [dict size $changed] nets"
    puts $log "round $round: [dict size $changed] nets"
    if {![dict size $changed]} {
        global_route -end_incremental
        if {$stage_floor <= 0.15 || [worst_slack slow max] >= $setup_goal} break
        set stage_floor [expr {$stage_floor > 0.25 ? 0.25 : 0.15}]
        continue
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    source $::env(FASTROUTE_TCL)
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/route_drc_$round.rpt -verbose 1
    read_parasitics
    report_state round_$round
}
close $log
report_state repaired

set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} { error "ECO: $antennas antenna violations after routing" }
global_connect

# OUTPUT
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
