# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(RESULTS_DIR)/5_route.odb

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)/eco_timing
file mkdir $reports

# CONSTRAINTS
# The flow's view, with scan_en free. Repair here works to the Liberty limits that sign-off
# holds, which the base layout meets everywhere, so that it touches the ECO's nets alone.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# One extraction with the kit's rules, its capacitance scaled 12% up for the slow corner and
# 12% down for the fast one, as sign-off's corners take it.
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
report_state before

# REPAIR
# The copied logic hangs new loads on existing nets and runs new nets along the channel.
# Repair buffers and sizes what misses its slew, capacitance, fanout, setup or hold. Setup
# keeps 0.2 ns in hand, because sign-off read one copied path 0.13 ns worse than this timing.
# The base layout meets all of these with more in hand, so only the ECO's paths change.
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

# FAR LOADS
# The change's gates stand beside the registers that their logic ends at, so a gate that reads
# a base net from another band hangs a long wire on it. On the released design (ECO_REPAIR_BASE)
# a base net with such gates more than 150 um from its driver and other loads within 60 um of it
# hands the far gates to a new buffer beside the driver, as the metal-only repair does, so that
# the base paths through the near loads do not wait on the long wire.
proc far_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[info exists ::env(ECO_REPAIR_BASE)] && $::env(ECO_REPAIR_BASE) eq "1"} {
    set units [$block getDbUnitsPerMicron]
    set change [dict create]
    set listing [open $::env(RESULTS_DIR)/eco_cells.txt]
    foreach name [split [string trim [read $listing]] \n] { dict set change $name 1 }
    close $listing
    set far_master [[ord::get_db] findMaster sg13g2_buf_4]
    set far_count 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [dict exists $change [[$driver getInst] getName]]} continue
        lassign [far_centre [$driver getInst]] x y
        set near 0
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [far_centre [$iterm getInst]] load_x load_y
            set gap [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {[dict exists $change [[$iterm getInst] getName]] && $gap > 150 * $units} {
                lappend far $iterm
            } elseif {$gap <= 60 * $units} {
                incr near
            }
        }
        if {!$near || ![llength $far]} continue
        incr far_count
        set buffer [odb::dbInst_create $block $far_master eco_far_$far_count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set far_net [odb::dbNet_create $block eco_far_net_$far_count]
        foreach load $far {
            set inst [$load getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $load disconnect
            $load connect $far_net
            $inst setDoNotTouch $kept
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $far_net
        puts "ECO: [llength $far] far gates of the change on [$net getName] behind eco_far_$far_count"
    }
    puts "ECO: $far_count base nets hand far gates of the change to a buffer"
}

repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_cell_moves -skip_placing_again

# Hold is repaired only where it misses. Ends that meet it narrowly are base paths, which
# sign-off has passed, and padding them would only add cells.
if {[worst_slack fast min] < 0} {
    repair_timing -hold -hold_margin 0.02 -hold_missed_only -skip_pin_swap -skip_cell_moves -skip_placing_again
}
report_state repaired

# Cells that repair added or resized, and the nets on their pins
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        dict set changed $name $inst
    }
}
set listing [open $reports/changed_cells.txt w]
dict for {name inst} $changed {
    puts $listing "$name [expr {[dict exists $before $name] ? [dict get $before $name] : "new"}] [[$inst getMaster] getName]"
}
close $listing
puts "ECO: repair added or resized [dict size $changed] cells"

# PLACEMENT
# Only the changed cells may move.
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
dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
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
global_connect

# OUTPUT
write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
