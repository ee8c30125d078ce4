# LIBRARIES AND DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_START_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)/eco_apply
file mkdir $reports
set units [$block getDefUnits]

source [file join [file dirname [info script]] spare_procs.tcl]

# EDITS
# The edit file lists the new nets and cells, each pin of a new cell, and each input of an
# existing register or macro that moves to another net. 'old' names the existing nets that
# carry the wanted function (buffered copies included), 'new' a net that the ECO adds.
set new_nets {}
set new_cells {}
set cell_pins [dict create]
set sinks {}
proc eco_net {name} { lappend ::new_nets $name }
proc eco_cell {name master role} { lappend ::new_cells [list $name $master $role] }
proc eco_pin {cell pin kind nets} { dict lappend ::cell_pins $cell [list $pin $kind $nets] }
proc eco_sink {inst pin kind nets} { lappend ::sinks [list $inst $pin $kind $nets] }
source $::env(ECO_EDITS)
puts "ECO: [llength $new_cells] cells, [llength $new_nets] nets and [llength $sinks] moved inputs to apply"

# SPARES
# ECO_SPARES selects how cells are found. "none" adds every cell, "first" wires a free spare
# of the cell's type in its band where one stands within ECO_SPARE_REACH um and adds the rest,
# and "only" wires spares and the gates that the change leaves unused, and stops where a band
# has run out of a type, so that the base layers stay as they are.
set spare_mode $::env(ECO_SPARES)
if {$spare_mode ni {none first only}} { error "ECO: ECO_SPARES is '$spare_mode'" }
set spare_reach [expr {[info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) * $units : 1e30}]

# The router records the changes from here on. Fill stays where no cell is added.
if {$spare_mode ne "only"} { remove_fillers }
global_route -start_incremental

set touched [dict create]
foreach name $new_nets {
    if {[find_net $name] ne "NULL"} { error "ECO: net $name already exists" }
    dict set touched $name [odb::dbNet_create $block $name]
}
set added [dict create]
set added_in_database [dict create]
set masters [dict create]
set registers {}
foreach item $new_cells {
    lassign $item name master_name role
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: no cell $master_name" }
    if {[find_inst $name] ne "NULL"} { error "ECO: instance $name already exists" }
    dict set masters $name $master
    if {$role eq "register"} { lappend registers $name }
}

# A register keeps its netlist name, brackets escaped as the database writes them for the
# base revision's registers, so that parasitics and timing find its pins by the same name.
proc add_cell {name} {
    set inst [odb::dbInst_create $::block [dict get $::masters $name] [string map {[ \\[ ] \\]} $name]]
    dict set ::added $name $inst
    dict set ::added_in_database [$inst getName] 1
    return $inst
}
if {$spare_mode eq "none"} {
    foreach item $new_cells { add_cell [lindex $item 0] }
}

# FIRST PLACES
# Each new cell starts at the mean of the existing registers it feeds and of the new cells
# it joins, and keeps to the band of the registers its logic ends at: the band below the
# SRAM rows, the channel between them or the band above. A cell placed across a row would
# reach its registers only round it. The drivers of existing nets count only for a cell that
# has nothing else to go by.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lower_bottom [$core yMax]
set lower_top [$core yMin]
set upper_bottom [$core yMax]
set upper_top [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
        set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
        set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
        set upper_top [expr {max($upper_top, [$box yMax])}]
    }
}
set halo [expr {10 * $units}]
set bands [dict create \
    south [list [$core yMin] [expr {$lower_bottom - $halo}]] \
    channel [list [expr {$lower_top + $halo}] [expr {$upper_bottom - $halo}]] \
    north [list [expr {$upper_top + $halo}] [$core yMax]]]
dict for {band span} $bands {
    puts [format "ECO: %s band from y %.2f to %.2f um" $band [expr {double([lindex $span 0]) / $units}] \
        [expr {double([lindex $span 1]) / $units}]]
}

# Where the SRAMs end 100 um or more short of the core's east edge, the core east of them is
# open at every height, so a cell there reaches every band without going round a row.
set sram_right [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set sram_right [expr {max($sram_right, [[$inst getBBox] xMax])}] }
}
set east_left [expr {$sram_right + $halo}]
if {[$core xMax] - $east_left < 100 * $units} {
    set east_left [expr {[$core xMax] + 1}]
} else {
    puts [format "ECO: east band from x %.2f um" [expr {double($east_left) / $units}]]
}

proc bands_meet {first second} {
    expr {$first eq $second || $first eq "east" || $second eq "east"}
}

proc band_of {point} {
    if {[lindex $point 0] >= $::east_left} { return east }
    set y [lindex $point 1]
    set best ""
    set best_distance 1e30
    dict for {band span} $::bands {
        lassign $span low high
        set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
        if {$distance < $best_distance} {
            set best $band
            set best_distance $distance
        }
    }
    return $best
}

proc in_band {point band} {
    if {$band eq "east"} { return [list [expr {max([lindex $point 0], $::east_left)}] [lindex $point 1]] }
    lassign [dict get $::bands $band] low high
    list [lindex $point 0] [expr {min(max([lindex $point 1], $low), $high)}]
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set anchors [dict create]
foreach item $sinks {
    lassign $item inst_name pin kind nets
    if {$kind ne "new"} continue
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
    dict lappend anchors [lindex $nets 0] [centre $inst]
}
set readers [dict create]
set drivers [dict create]
set far [dict create]
dict for {name pins} $cell_pins {
    set points {}
    foreach item $pins {
        lassign $item pin kind nets
        if {$kind eq "old"} {
            set place [driver_place [find_net [lindex $nets 0]]]
            if {$place ne ""} { lappend points $place }
        } elseif {$kind eq "new"} {
            set mterm [[dict get $masters $name] findMTerm $pin]
            if {[$mterm getIoType] eq "OUTPUT"} {
                dict set drivers [lindex $nets 0] $name
            } else {
                dict lappend readers [lindex $nets 0] $name
            }
        }
    }
    dict set far $name $points
}

# Each cell's band is that of the registers it feeds, passed back through the new cells.
set home [dict create]
dict for {net points} $anchors {
    if {![dict exists $drivers $net]} continue
    set votes [dict create]
    foreach point $points { dict incr votes [band_of $point] }
    set best ""
    dict for {band count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} { set best $band }
    }
    dict set home [dict get $drivers $net] $best
}
for {set round 0} {$round < 64} {incr round} {
    set progress 0
    foreach item $new_cells {
        set name [lindex $item 0]
        if {[dict exists $home $name]} continue
        foreach pinitem [dict get $cell_pins $name] {
            lassign $pinitem pin kind nets
            set net [lindex $nets 0]
            if {$kind ne "new" || [dict exists $drivers $net] && [dict get $drivers $net] ne $name} continue
            if {![dict exists $readers $net]} continue
            foreach reader [dict get $readers $net] {
                if {[dict exists $home $reader]} {
                    dict set home $name [dict get $home $reader]
                    set progress 1
                    break
                }
            }
            if {[dict exists $home $name]} break
        }
    }
    if {!$progress} break
}
foreach item $new_cells {
    set name [lindex $item 0]
    if {![dict exists $home $name]} { dict set home $name channel }
}

set position [dict create]
foreach item $new_cells {
    set name [lindex $item 0]
    set points [dict get $far $name]
    if {![llength $points]} { set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] $middle]] }
    dict set position $name [in_band [mean $points] [dict get $home $name]]
}
proc ungated {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] || [llength $inputs] != 1} { return 0 }
        set net [lindex $inputs 0]
    }
    return 0
}

# Each cell not yet fixed moves to the mean of its neighbours, forty times over.
set leaf_of [dict create]
set fixed [dict create]
proc settle {} {
    uplevel #0 {
        for {set round 0} {$round < 40} {incr round} {
            foreach item $new_cells {
                set name [lindex $item 0]
                if {[dict exists $leaf_of $name] || [dict exists $fixed $name]} continue
                set points {}
                foreach pinitem [dict get $cell_pins $name] {
                    lassign $pinitem pin kind nets
                    if {$kind ne "new"} continue
                    set net [lindex $nets 0]
                    if {[dict exists $drivers $net] && [dict get $drivers $net] ne $name} {
                        lappend points [dict get $position [dict get $drivers $net]]
                        continue
                    }
                    # The cell's own output: its loads weigh four times its drivers, so that gates sit
                    # by what they drive and the long wires of a cone start at its stronger end.
                    set loads {}
                    if {[dict exists $anchors $net]} { lappend loads {*}[dict get $anchors $net] }
                    if {[dict exists $readers $net]} {
                        foreach reader [dict get $readers $net] {
                            if {$reader ne $name} { lappend loads [dict get $position $reader] }
                        }
                    }
                    foreach point $loads { lappend points $point $point $point $point }
                }
                if {![llength $points]} { set points [dict get $far $name] }
                if {[llength $points]} { dict set position $name [in_band [mean $points] [dict get $home $name]] }
            }
        }
    }
}
settle

# SPARE FLOPS
# A register takes the nearest free spare flop of its type in its band, however far, whose
# clock comes from the port through buffers alone and whose reset is one of the register's
# reset nets. The
# spare keeps its clock leaf, scan enable and chain link, and its output net takes the
# register's loads, so that neither the tree nor the chains change.
# Spares held back by ECO_SPARE_WITHHOLD (band:cell pairs) count as used, which is how a band
# that has run out of a type is tested.
set withheld {}
if {[info exists ::env(ECO_SPARE_WITHHOLD)]} { set withheld $::env(ECO_SPARE_WITHHOLD) }
proc candidates {master_name band} {
    set found {}
    foreach inst [dict get $::free $master_name] {
        if {[dict exists $::used [$inst getName]]} continue
        set here [band_of [centre $inst]]
        if {![bands_meet $here $band] || "$here:$master_name" in $::withheld} continue
        lappend found $inst
    }
    return $found
}

proc nearest_spare {found place} {
    set best ""
    set best_cost 1e30
    foreach inst $found {
        set cost [distance [centre $inst] $place]
        if {$cost < $best_cost} {
            set best $inst
            set best_cost $cost
        }
    }
    list $best $best_cost
}

set used [dict create]
set spare_of [dict create]
set free [dict create]
foreach master_name [lsort -unique [lmap item $new_cells { lindex $item 1 }]] { dict set free $master_name {} }
if {$spare_mode ne "none"} {
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] && [dict exists $free $master_name] && [is_free $inst]} {
            dict lappend free $master_name $inst
        }
    }
    set map [open $::env(RESULTS_DIR)/spare_map.txt w]
    foreach name [lsort $registers] {
        set resets {}
        set q_net ""
        foreach item [dict get $cell_pins $name] {
            lassign $item pin kind nets
            if {$pin eq "RESET_B"} { set resets $nets }
            if {$pin eq "Q"} { set q_net [lindex $nets 0] }
        }
        set found {}
        foreach inst [candidates [[dict get $masters $name] getName] [dict get $home $name]] {
            if {![ungated [[$inst findITerm CLK] getNet] $::env(ECO_CLOCK_PORT)]} continue
            if {[[[$inst findITerm RESET_B] getNet] getName] ni $resets} continue
            lappend found $inst
        }
        lassign [nearest_spare $found [dict get $position $name]] inst cost
        if {$inst eq ""} {
            if {$spare_mode eq "only"} { error "ECO: the [dict get $home $name] band has no free spare flop left for $name" }
            continue
        }
        dict set used [$inst getName] 1
        dict set spare_of $name $inst
        dict set added $name $inst
        dict set fixed $name 1
        dict set position $name [centre $inst]
        set chain_net [[$inst findITerm Q] getNet]
        odb::dbNet_destroy [dict get $touched $q_net]
        dict set touched $q_net $chain_net
        puts $map "[$inst getName] $name"
    }
    close $map
    set registers [lmap name $registers {expr {[dict exists $spare_of $name] ? [continue] : $name}}]
    puts "ECO: [dict size $spare_of] registers on spare flops"
}
if {$spare_mode ne "none"} {
    foreach name $registers { add_cell $name }
}

# CLOCK LEAVES
# New flops join the leaves of the free-running sample clock that clock the named registers,
# nearest first, up to eight sinks a leaf. Each flop stands beside its leaf's driver, as the
# registers on that leaf do, so that the leaf keeps its short wires and sharp edges. Only
# leaves driven at strength 4 or more take them: the tree sizes a weaker leaf driver for the
# few sinks it has, and seven new flops on a buf_1 leaf broke the clock slew limit.
# The leaves are traced back to the clock port through buffers and inverters alone, so that no
# clock gate can stop the new flops.
set leaves [dict create]
foreach inst [$block getInsts] {
    set match 0
    foreach pattern $::env(ECO_CLOCK_REGISTERS) {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { set match 1 }
    }
    if {!$match} continue
    set net [[$inst findITerm CLK] getNet]
    if {![ungated $net $::env(ECO_CLOCK_PORT)]} {
        error "ECO: [$inst getName] is clocked through a gate, so its leaf [$net getName] cannot take the new flops"
    }
    dict set leaves [$net getName] $net
}
if {![dict size $leaves]} { error "ECO: no register matches $::env(ECO_CLOCK_REGISTERS)" }
set leaves [dict values $leaves]
puts "ECO: clock leaves for the new flops: [lmap net $leaves { $net getName }]"
set leaf_load [dict create]
foreach net $leaves { dict set leaf_load [$net getName] [load_count $net] }
set leaf_of [dict create]
foreach name [lsort $registers] {
    set best ""
    set best_cost 1e30
    foreach net $leaves {
        if {[dict get $leaf_load [$net getName]] >= 8} continue
        if {[driver_strength $net] < 4} continue
        set cost [distance [driver_place $net] [dict get $position $name]]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "ECO: the clock leaves have no room for $name" }
    dict set leaf_of $name $best
    dict incr leaf_load [$best getName]
    dict set position $name [in_band [driver_place $best] [dict get $home $name]]
}

settle
set homes [open $reports/bands.txt w]
dict for {name band} $home { puts $homes "$name $band" }
close $homes

# CONNECTIONS
# Of the existing nets that carry a function, the one that already passes nearest is taken,
# so that the new load adds little wire, among those with fewer than eight loads where there
# is one, the kit's fanout limit.
proc net_distance {net place} {
    set best 1e30
    foreach iterm [$net getITerms] {
        set d [distance [centre [$iterm getInst]] $place]
        if {$d < $best} { set best $d }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set d [distance [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $place]
        if {$d < $best} { set best $d }
    }
    return $best
}

proc nearest_net {nets place} {
    set best ""
    set best_cost 1e30
    foreach name $nets {
        set net [find_net $name]
        if {$net eq "NULL"} { error "ECO: no net $name" }
        if {[driver_place $net] eq ""} continue
        set cost [net_distance $net $place]
        if {[load_count $net] >= 8} { set cost [expr {$cost + 1e12}] }
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "ECO: none of $nets has a driver" }
    return $best
}

set rewired [open $reports/connections.txt w]
foreach item $sinks {
    lassign $item inst_name pin kind nets
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$kind eq "new"} {
        set net [dict get $touched [lindex $nets 0]]
    } else {
        set net [nearest_net $nets [centre $inst]]
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts $rewired "[$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# DEAD LOGIC
# Gates whose outputs reach nothing after the rewiring are taken out, repeatedly, since each
# can leave its drivers without loads. Registers, macros, dont_touch cells, physical cells
# and free spares stay. Where the base layers are kept, a dead gate stays in place with its
# output left open and its inputs on the nearest tie net with room under the fanout limit of
# eight, and becomes a spare itself. The nets that the edits name as sources are kept alive
# until the new gates have been wired.
set tie_nets {}
foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]] && [is_tie $net]} { lappend tie_nets $net }
}

proc tie_near {place} {
    set best ""
    set best_cost 1e30
    foreach net $::tie_nets {
        if {[load_count $net] >= 8} continue
        set cost [net_distance $net $place]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "ECO: no tie net has room left" }
    return $best
}

set sources [dict create]
foreach item [concat {*}[dict values $cell_pins]] {
    lassign $item pin kind nets
    if {$kind eq "old"} { foreach name $nets { dict set sources $name 1 } }
}

set removed [open $reports/removed_cells.txt w]
set freed {}
proc sweep_dead {protected} {
    set count 0
    while {1} {
        set dead {}
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} continue
            if {[dict exists $::added_in_database [$inst getName]] || [dict exists $::used [$inst getName]]} continue
            if {[is_free $inst]} continue
            set outputs 0
            set used 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[load_count $net] > 0 || [llength [$net getBTerms]] > 0} { set used 1 }
                if {$protected && [dict exists $::sources [$net getName]]} { set used 1 }
            }
            if {$outputs > 0 && !$used} { lappend dead $inst }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
            }
            puts $::removed "[$inst getName] [[$inst getMaster] getName]"
            incr count
            if {$::spare_mode eq "only"} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    $iterm disconnect
                    if {[$iterm isInputSignal]} {
                        set tie [tie_near [centre $inst]]
                        $iterm connect $tie
                        dict set ::touched [$tie getName] $tie
                    }
                }
                lappend ::freed $inst
            } else {
                odb::dbInst_destroy $inst
            }
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    dict unset ::touched [$net getName]
                    odb::dbNet_destroy $net
                } else {
                    dict set ::touched [$net getName] $net
                }
            }
        }
    }
    return $count
}

set removed_count 0
if {$spare_mode eq "only"} {
    set removed_count [sweep_dead 1]
    foreach inst $freed {
        set master_name [[$inst getMaster] getName]
        if {[dict exists $free $master_name]} { dict lappend free $master_name $inst }
    }
    puts "ECO: $removed_count gates left unused by the change join the spares"
}

# SPARE GATES
# Each gate takes the nearest free spare of its type in its band, the scarcest types first.
# Where the base layers are kept, a band without a free spare of a type stops the stage.
# The first places, by type and band, from which the pool is counted
set demand [open $reports/first_places.txt w]
foreach item $new_cells {
    lassign $item name master_name role
    lassign [dict get $position $name] x y
    puts $demand [format "%s %s %s %.1f %.1f" $name $master_name [dict get $home $name] \
        [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $demand

if {$spare_mode ne "none"} {
    set order {}
    foreach item $new_cells {
        lassign $item name master_name role
        if {$role eq "register"} continue
        lappend order [list $name [llength [candidates $master_name [dict get $home $name]]]]
    }
    set wired 0
    foreach entry [lsort -integer -index 1 $order] {
        set name [lindex $entry 0]
        set master_name [[dict get $masters $name] getName]
        set band [dict get $home $name]
        lassign [nearest_spare [candidates $master_name $band] [dict get $position $name]] inst cost
        if {$inst eq "" || $spare_mode eq "first" && $cost > $spare_reach} {
            if {$spare_mode eq "only"} { error "ECO: the $band band has no free $master_name left for $name" }
            add_cell $name
            continue
        }
        $inst setDoNotTouch 0
        dict set used [$inst getName] 1
        dict set added $name $inst
        dict set fixed $name 1
        dict set position $name [centre $inst]
        incr wired
        puts $rewired [format "%s on spare %s (%.1f um from its first place)" $name [$inst getName] \
            [expr {double($cost) / $units}]]
    }
    puts "ECO: $wired gates on spares, [expr {[llength $order] - $wired}] added"

    # REFINEMENT
    # Each gate on a spare then moves to the free spare of its type nearest the mean of what it
    # now connects to, its loads weighed four times, until no gate moves. Sources on existing
    # nets count at their drivers.
    for {set round 0} {$round < 8} {incr round} {
        set moved 0
        foreach entry $order {
            set name [lindex $entry 0]
            if {![dict exists $added $name] || [dict exists $added_in_database [[dict get $added $name] getName]]} continue
            set current [dict get $added $name]
            set points [dict get $far $name]
            foreach pinitem [dict get $cell_pins $name] {
                lassign $pinitem pin kind nets
                if {$kind ne "new"} continue
                set net [lindex $nets 0]
                if {[dict exists $drivers $net] && [dict get $drivers $net] ne $name} {
                    lappend points [dict get $position [dict get $drivers $net]]
                    continue
                }
                set loads {}
                if {[dict exists $anchors $net]} { lappend loads {*}[dict get $anchors $net] }
                if {[dict exists $readers $net]} {
                    foreach reader [dict get $readers $net] {
                        if {$reader ne $name} { lappend loads [dict get $position $reader] }
                    }
                }
                foreach point $loads { lappend points $point $point $point $point }
            }
            if {![llength $points]} continue
            set target [in_band [mean $points] [dict get $home $name]]
            lassign [nearest_spare [candidates [[$current getMaster] getName] [dict get $home $name]] $target] inst cost
            if {$inst eq "" || $cost >= [distance [centre $current] $target]} continue
            dict unset used [$current getName]
            $current setDoNotTouch 1
            $inst setDoNotTouch 0
            dict set used [$inst getName] 1
            dict set added $name $inst
            dict set position $name [centre $inst]
            incr moved
        }
        puts "ECO: refinement round $round moved $moved gates"
        if {!$moved} break
    }
    set wired_list [open $::env(RESULTS_DIR)/eco_cells.txt w]
    dict for {name inst} $added { puts $wired_list [$inst getName] }
    close $wired_list
    dict for {name inst} $added {
        if {[dict exists $spare_of $name] || [dict exists $added_in_database [$inst getName]]} continue
        puts $rewired [format "%s on spare %s at %.1f %.1f" $name [$inst getName] \
            {*}[lmap value [centre $inst] { expr {double($value) / $units} }]]
    }
}

# A spare's pin leaves its tie net for the new one. A pin already on one of the nets that it
# should take keeps it.
dict for {name pins} $cell_pins {
    set inst [dict get $added $name]
    set place [dict get $position $name]
    foreach item $pins {
        lassign $item pin kind nets
        if {$kind eq "clock"} continue
        set iterm [$inst findITerm $pin]
        set current [$iterm getNet]
        if {$kind eq "new"} {
            set net [dict get $touched [lindex $nets 0]]
            if {$current ne "NULL" && $current eq $net} continue
        } else {
            if {$current ne "NULL" && [$current getName] in $nets} continue
            set net [nearest_net $nets $place]
            dict set touched [$net getName] $net
        }
        if {$current ne "NULL"} {
            $iterm disconnect
            dict set touched [$current getName] $current
        }
        $iterm connect $net
        puts $rewired "$name/$pin [$net getName]"
    }
}

# NEW REGISTERS
# Each new flop joins the clock leaf chosen for it above, takes the scan enable of its nearest
# existing scan flop, and is stitched into the chain after the named register.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![dict exists $added_in_database [$inst getName]]} {
        lappend scan_flops $inst
    }
}
set registers [lsort $registers]
foreach name $registers {
    set inst [dict get $added $name]
    set place [dict get $position $name]
    set best [dict get $leaf_of $name]
    [$inst findITerm CLK] connect $best
    puts $rewired "$name/CLK [$best getName]"

    set best ""
    set best_cost 1e30
    foreach flop $scan_flops {
        set net [[$flop findITerm SCE] getNet]
        if {$net eq "NULL" || [load_count $net] >= 8} continue
        set cost [distance [centre $flop] $place]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "ECO: no scan enable net with room for $name" }
    [$inst findITerm SCE] connect $best
    dict set touched [$best getName] $best
    puts $rewired "$name/SCE [$best getName]"
}

# SCAN CHAINS
# The chain record lists each chain's flops in shift order. Names are split at tabs, since the
# database escapes brackets.
set chain_file [open $::env(ECO_BASE_CHAINS)]
set order [dict create]
foreach line [split [string trim [read $chain_file]] "\n"] {
    lassign [split $line "\t"] line_chain line_position line_name
    dict lappend order $line_chain $line_name
}
close $chain_file

proc q_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

proc place_of {name} { centre [find_inst $name] }

if {[llength $registers]} {
    set after [find_inst $::env(ECO_SCAN_AFTER)]
    if {$after eq "NULL"} { error "ECO: no register $::env(ECO_SCAN_AFTER)" }
    set chain ""
    dict for {key names} $order {
        set index [lsearch -exact $names [$after getName]]
        if {$index >= 0} {
            set chain $key
            break
        }
    }
    if {$chain eq ""} { error "ECO: $::env(ECO_SCAN_AFTER) is on no scan chain" }
    set names [dict get $order $chain]
    if {$index + 1 >= [llength $names]} { error "ECO: $::env(ECO_SCAN_AFTER) ends its chain" }
    set before [find_inst [lindex $names [expr {$index + 1}]]]
    set scan_in [[$before findITerm SCD] getNet]
    [$before findITerm SCD] disconnect
    set inserted {}
    foreach name $registers {
        set inst [dict get $added $name]
        [$inst findITerm SCD] connect $scan_in
        dict set touched [$scan_in getName] $scan_in
        set scan_in [q_net $inst]
        lappend inserted [$inst getName]
    }
    [$before findITerm SCD] connect $scan_in
    dict set touched [$scan_in getName] $scan_in
    dict set order $chain [linsert $names [expr {$index + 1}] {*}$inserted]
    puts $rewired "chain $chain: [llength $inserted] flops after [$after getName]"

    # BALANCE
    # The chains of the same clock stay within two flops of each other. Each step moves one flop
    # from a chain to one at least two flops shorter, where that adds least scan wire: its
    # neighbours are joined and it goes between the two flops of the other chain that it lies
    # nearest. Chains pass flops on to their neighbours this way. No cell moves.
    set peers $::env(ECO_SCAN_PEERS)
    while {1} {
        set lengths [lmap peer $peers { llength [dict get $order $peer] }]
        if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2} break

        set best ""
        foreach longest $peers {
            set from [dict get $order $longest]
            set from_places [lmap name $from { place_of $name }]
            foreach shortest $peers {
                set to [dict get $order $shortest]
                if {[llength $from] - [llength $to] < 2} continue
                set to_places [lmap name $to { place_of $name }]
                for {set j 1} {$j + 1 < [llength $from]} {incr j} {
                    if {[lsearch -exact $inserted [lindex $from $j]] >= 0} continue
                    set here [lindex $from_places $j]
                    set previous [lindex $from_places [expr {$j - 1}]]
                    set next [lindex $from_places [expr {$j + 1}]]
                    set saved [expr {[distance $previous $here] + [distance $here $next] - [distance $previous $next]}]
                    for {set i 0} {$i + 1 < [llength $to]} {incr i} {
                        set a [lindex $to_places $i]
                        set b [lindex $to_places [expr {$i + 1}]]
                        set cost [expr {[distance $a $here] + [distance $here $b] - [distance $a $b] - $saved}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $j $i $longest $shortest]
                        }
                    }
                }
            }
        }
        if {$best eq ""} { error "ECO: no flop can move between the chains $peers" }
        lassign $best cost j i longest shortest
        set from [dict get $order $longest]
        set to [dict get $order $shortest]
        set moved [find_inst [lindex $from $j]]
        set after_moved [find_inst [lindex $from [expr {$j + 1}]]]
        set into [find_inst [lindex $to [expr {$i + 1}]]]

        # Out of its chain: the next flop takes the moved flop's scan input.
        set upstream [[$moved findITerm SCD] getNet]
        [$moved findITerm SCD] disconnect
        [$after_moved findITerm SCD] disconnect
        [$after_moved findITerm SCD] connect $upstream
        # Into the other chain, between positions i and i + 1.
        set link [[$into findITerm SCD] getNet]
        [$into findITerm SCD] disconnect
        [$moved findITerm SCD] connect $link
        [$into findITerm SCD] connect [q_net $moved]
        foreach net [list $upstream $link [q_net $moved]] { dict set touched [$net getName] $net }

        dict set order $longest [lreplace $from $j $j]
        dict set order $shortest [linsert $to [expr {$i + 1}] [$moved getName]]
        puts $rewired [format "chain %s to %s: %s between %s and %s (%.1f um more scan wire)" \
            $longest $shortest [$moved getName] [lindex $to $i] [lindex $to [expr {$i + 1}]] \
            [expr {double($cost) / $units}]]
    }
}

# The chain record of the revision
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $order]] {
    set rank 0
    foreach name [dict get $order $chain] {
        puts $record "$chain\t$rank\t$name"
        incr rank
    }
}
close $record
foreach chain [lsort -integer [dict keys $order]] {
    puts "ECO: chain $chain holds [llength [dict get $order $chain]] flops"
}
close $rewired

# The final sweep, with every source free to go
incr removed_count [sweep_dead 0]
close $removed
puts "ECO: $removed_count dead cells [expr {$spare_mode eq "only" ? "left unused" : "removed"}]"

# PLACEMENT
# Only the added cells may move: every other cell is locked while they are legalized in the
# gaps that the fill left. Without added cells nothing is placed and the fill stays.
set placed [dict create]
dict for {name inst} $added {
    if {[dict exists $added_in_database [$inst getName]]} { dict set placed $name $inst }
}
if {[dict size $placed]} {
    if {$spare_mode eq "only"} { error "ECO: [dict size $placed] cells added where the base layers are kept" }
    dict for {name inst} $placed {
        lassign [dict get $position $name] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $added_in_database [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set moves [open $reports/placed_cells.txt w]
    dict for {name inst} $placed {
        lassign [dict get $position $name] x y
        lassign [$inst getLocation] px py
        puts $moves [format "%s %s %.2f %.2f (%.1f um from its first place)" $name [[$inst getMaster] getName] \
            [expr {double($px) / $units}] [expr {double($py) / $units}] \
            [expr {(abs($px - $x) + abs($py - $y)) / double($units)}]]
    }
    close $moves
}
if {$spare_mode ne "only"} { filler_placement $::env(FILL_CELLS) }
global_connect
check_placement -verbose

# ROUTING OF THE CHANGED NETS
dict for {name net} $touched {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] nets routed again"

source $::env(FASTROUTE_TCL)
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -output_drc $reports/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} { error "ECO: $antennas antenna violations after routing" }
global_connect

# OUTPUT
# The result takes the place of the routed database, so that the timing ECO stage and the
# final stage of the flow run on it unchanged.
write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
