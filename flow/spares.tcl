# The flow sources this inside a procedure, and the procedures below read these.
global core lower_bottom upper_bottom slices slice_width bands
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# POOL CONTENTS
# A general cluster serves each slice of a band that holds registers. Write clusters add to it
# beside the registers that decide what happens to a block: the valid sample count and state
# of the capture control, the packer's slot, and the write bus and pointers of the ring. Each
# group's registers are split along the long axis into as many parts as it has clusters. The
# counts and the mix of the write kit follow the trial ECO on a draft pool, at about twice the
# cells that the trial's gates wanted beside each group (specification, ECO readiness).
set general_kit {
    sg13g2_inv_1 3 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1
    sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_a22oi_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1
    sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 1
}
set write_kit {
    sg13g2_inv_1 9 sg13g2_a21oi_1 5 sg13g2_a22oi_1 5 sg13g2_o21ai_1 4 sg13g2_nor2_1 2
    sg13g2_nand2_1 2 sg13g2_nand3_1 2 sg13g2_nor3_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1
    sg13g2_buf_4 3 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 2
    sg13g2_inv_4 1 sg13g2_nand2_2 1 sg13g2_nor2_2 1 sg13g2_a21oi_2 1
}
set write_clusters {
    u_capture_ctrl.valid_pairs* 2
    u_capture_ctrl.state* 1
    u_packer.open_slot* 1
    u_ring_write.g_bus*.bus_data* 4
    u_ring_write.commit_pointer* 1
}
set write_flops 3
set general_flops 1
set flop_cell sg13g2_sdfrbpq_1
set tie_cell sg13g2_tielo
set tie_fanout 7
# With seven in the north band, sign-off's extraction read one routed tie net there as partial,
# so the north band keeps six.
set north_tie_fanout 6
set slices 8

# A design may add clusters of its own before this file is sourced, each a list of a name, the
# register patterns it serves, a kit and a flop count. They stand at the mean place of those
# registers.
if {![info exists ::spare_extra_clusters]} {
    set ::spare_extra_clusters {}
}

# BANDS AND SLICES
# The SRAM rows split the core into the south band, the middle channel and the north band,
# and each band is cut into eight slices along the long axis, as for the clock trees.
set core [$block getCoreArea]
set lower_bottom [$core yMax]
set lower_top [$core yMin]
set upper_bottom [$core yMax]
set upper_top [$core yMin]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $middle} {
        set lower_bottom [expr {min($lower_bottom, [$box yMin])}]
        set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
        set upper_top [expr {max($upper_top, [$box yMax])}]
    }
}
set halo [expr {15 * $dbu}]
set bands [dict create \
    south [list [expr {[$core yMin] + $halo}] [expr {$lower_bottom - $halo}]] \
    channel [list [expr {$lower_top + $halo}] [expr {$upper_bottom - $halo}]] \
    north [list [expr {$upper_top + $halo}] [expr {[$core yMax] - $halo}]]]
set slice_width [expr {double([$core dx]) / $slices}]

proc region_of {x y} {
    set band north
    if {$y < $::lower_bottom} {
        set band south
    } elseif {$y < $::upper_bottom} {
        set band channel
    }
    set slice [expr {max(0, min($::slices - 1, int(($x - [$::core xMin]) / $::slice_width)))}]
    list $band $slice
}

# CLOCK DOMAINS AND RESETS
# The port behind a clock net, through buffers, inverters and clock gates. A spare flop takes
# its domain's port net and the reset net that most of the domain's free flops use.
proc port_behind {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set band_registers [dict create]
set group_registers [dict create]
set reset_votes [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [$inst findITerm CLK] eq "NULL"} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set key [region_of $x $y]
    dict lappend band_registers $key [list $x $y]
    set name [string map {\\ {}} [$inst getName]]
    foreach {pattern count} $write_clusters {
        if {[string match $pattern $name]} { dict lappend group_registers $pattern [list $x $y] }
    }
    foreach extra $::spare_extra_clusters {
        foreach pattern [lindex $extra 1] {
            if {[string match $pattern $name]} { dict lappend group_registers [lindex $extra 0] [list $x $y] }
        }
    }
    set reset [$inst findITerm RESET_B]
    set domain [port_behind $clock_net]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL" && [$clock_net getBTerms] ne ""} {
        dict incr reset_votes [list $domain [[$reset getNet] getName]]
    }
}
set domain_reset [dict create]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $reset_votes] {
    lassign $key domain net
    if {![dict exists $domain_reset $domain]} { dict set domain_reset $domain $net }
}
foreach domain {sample_clk pipe_clk} {
    if {![dict exists $domain_reset $domain]} { utl::error FLW 930 "no free flop of $domain has a reset" }
    utl::info FLW 931 "spare flops of $domain take the reset net [dict get $domain_reset $domain]"
}

# CLUSTERS
# Each cluster stands at the mean place of the registers it serves, kept inside its band.
proc mean_place {points band} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    lassign [dict get $::bands $band] low high
    list [expr {int($x / [llength $points])}] [expr {int(min(max($y / [llength $points], $low), $high))}]
}

set clusters {}
foreach key [lsort [dict keys $band_registers]] {
    lassign $key band slice
    set points [dict get $band_registers $key]
    if {[llength $points] < 16} continue
    set domain [expr {$band eq "north" ? "pipe_clk" : "sample_clk"}]
    lappend clusters [list $band $slice general [mean_place $points $band] $general_kit $general_flops $domain]
}
set group_index 0
foreach {pattern count} $write_clusters {
    if {![dict exists $group_registers $pattern]} { utl::error FLW 934 "no register matches $pattern" }
    set points [lsort -integer -index 0 [dict get $group_registers $pattern]]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $points] / $count}]
        set last [expr {($part + 1) * [llength $points] / $count - 1}]
        set part_points [lrange $points $first $last]
        lassign [region_of {*}[lindex $part_points 0]] band slice
        set place [mean_place $part_points $band]
        lappend clusters [list $band $slice write${group_index}_$part $place $write_kit $write_flops sample_clk]
    }
    incr group_index
}
foreach extra $::spare_extra_clusters {
    lassign $extra kind patterns kit flop_count
    if {![dict exists $group_registers $kind]} { utl::error FLW 935 "no register matches the $kind cluster" }
    set points [dict get $group_registers $kind]
    lassign [region_of {*}[mean_place $points channel]] band slice
    lappend clusters [list $band $slice $kind [mean_place $points $band] $kit $flop_count sample_clk]
}

# SPARE CELLS
# Every input is tied low, at most seven pins a tie cell, which leaves a pin under the fanout
# limit of eight; each spare that an ECO wires frees its own for the gates the ECO leaves unused. The gates are dont_touch, so that repair
# leaves them alone; the flops are left free, because the tree builder stops on a dont_touch
# sink. Flops join their domain's clock, reset and scan enable, and the chains pick them up.
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [expr {int(3.78 * $dbu)}]
set cells 0
set flops 0
set ties 0
set area 0.0
set listing [open $::env(REPORTS_DIR)/spares.txt w]
foreach cluster $clusters {
    lassign $cluster band slice kind place kit flop_count domain
    lassign $place cx cy
    set prefix spare_${band}_${slice}_${kind}
    set members {}
    foreach {master_name count} $kit {
        for {set n 0} {$n < $count} {incr n} { lappend members $master_name }
    }
    for {set n 0} {$n < $flop_count} {incr n} { lappend members $flop_cell }

    set row_x [list 0 0 0 0]
    set tie_net ""
    set tie_load $tie_fanout
    set index 0
    foreach master_name $members {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 932 "no cell $master_name" }
        set flop [expr {$master_name eq $flop_cell}]
        set name [expr {$flop ? "${prefix}_flop_$index" : "${prefix}_$index"}]
        set inst [odb::dbInst_create $block $master $name]
        set row [expr {$index % 4}]
        set x [expr {$cx + [lindex $row_x $row]}]
        lset row_x $row [expr {[lindex $row_x $row] + [$master getWidth]}]
        $inst setLocation $x [expr {$cy + ($row - 2) * $row_height}]
        $inst setPlacementStatus PLACED
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr index

        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            if {$flop && $pin eq "CLK"} {
                $term connect [[$block findBTerm $domain] getNet]
            } elseif {$flop && $pin eq "RESET_B"} {
                $term connect [$block findNet [dict get $domain_reset $domain]]
            } elseif {$flop && $pin eq "SCE"} {
                $term connect $scan_enable
            } elseif {$flop && $pin eq "SCD"} {
                continue
            } else {
                if {$tie_load >= ($band eq "north" ? $north_tie_fanout : $tie_fanout)} {
                    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie_$ties]
                    $tie setLocation $x [expr {$cy + ($row - 2) * $row_height}]
                    $tie setPlacementStatus PLACED
                    set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
                    [$tie findITerm L_LO] connect $tie_net
                    $tie setDoNotTouch 1
                    set tie_load 0
                    incr ties
                }
                $term connect $tie_net
                incr tie_load
            }
        }
        if {$flop} {
            incr flops
        } else {
            $inst setDoNotTouch 1
            incr cells
        }
        puts $listing [format "%s %s %s %d %.1f %.1f" $name $master_name $band $slice \
            [expr {double($x) / $dbu}] [expr {double($cy) / $dbu}]]
    }
}
close $listing
utl::info FLW 933 [format "spare pool: %d clusters, %d gates, %d flops, %d tie cells, %.0f um2" \
    [llength $clusters] $cells $flops $ties $area]
