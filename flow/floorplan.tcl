source $::env(FLOORPLAN_PLAN)
source [file join [file dirname [info script]] bands.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SRAM ROWS
# Ring slots 0 to 3 form the lower row, mirrored so that their pins face up into the middle
# channel; slots 4 to 7 form the upper row, whose pins face down into it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 8} {
    utl::error FLW 901 "expected 8 ring SRAMs, found [llength $srams]"
}
foreach name $srams slot {0 1 2 3 4 5 6 7} {
    set column [expr {$slot % 4}]
    set x [lindex $floorplan(sram_x) $column]
    if {$slot < 4} {
        place_macro -macro_name $name -location [list $x $floorplan(lower_y)] -orientation MX -exact
    } else {
        place_macro -macro_name $name -location [list $x $floorplan(upper_y)] -orientation R0 -exact
    }
    [$block findInst $name] setPlacementStatus LOCKED
}

# KEEP-OUTS
# Hard blockages along each macro: a wide one on the pin edge for pin access and hold
# buffers, and a narrow one elsewhere, which also fills the 5 um slots between neighbours.
proc block_region {block x1 y1 x2 y2} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set x2 [expr {[$box xMax] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    set side $floorplan(side_halo)
    set pin $floorplan(pin_halo)
    if {[[$block findInst $name] getOrient] eq "MX"} {
        block_region $block [expr {$x1 - $side}] [expr {$y1 - $side}] [expr {$x2 + $side}] [expr {$y2 + $pin}]
    } else {
        block_region $block [expr {$x1 - $side}] [expr {$y1 - $pin}] [expr {$x2 + $side}] [expr {$y2 + $side}]
    }
}

# ROUTING CHANNELS
# The centre gap of each row carries every north-south route, so cells are kept out of it.
foreach row {0 4} {
    set left [[$block findInst [lindex $srams [expr {$row + 1}]]] getBBox]
    set right [[$block findInst [lindex $srams [expr {$row + 2}]]] getBBox]
    odb::dbBlockage_create $block [expr {[$left xMax] + round($floorplan(side_halo) * $dbu)}] \
        [$left yMin] [expr {[$right xMin] - round($floorplan(side_halo) * $dbu)}] [$left yMax]
}

# The mouths of the centre gaps, north of the upper row, south of the lower row and on both
# sides of the middle channel, are the layout's tightest areas at global routing: every
# north-south route turns into the gap there, beside the pins of the cells placed at the
# mouth. Soft blockages keep the global placer's cells back from each mouth, by 30 um each
# way, beside the gap and 30 um into the open core or the channel; legalization may still
# use them.
set mouth_reach [expr {round(30.0 * $dbu)}]
set pin [expr {round($floorplan(pin_halo) * $dbu)}]
set halo [expr {round($floorplan(side_halo) * $dbu)}]
foreach row {0 4} {
    set left [[$block findInst [lindex $srams [expr {$row + 1}]]] getBBox]
    set right [[$block findInst [lindex $srams [expr {$row + 2}]]] getBBox]
    set x1 [expr {[$left xMax] - $mouth_reach}]
    set x2 [expr {[$right xMin] + $mouth_reach}]
    if {$row == 0} {
        set outer [expr {[$left yMin] - $halo}]
        set mouths [list [list [expr {$outer - $mouth_reach}] $outer] \
                         [list [expr {[$left yMax] + $pin}] [expr {[$left yMax] + $pin + $mouth_reach}]]]
    } else {
        set outer [expr {[$left yMax] + $halo}]
        set mouths [list [list $outer [expr {$outer + $mouth_reach}]] \
                         [list [expr {[$left yMin] - $pin - $mouth_reach}] [expr {[$left yMin] - $pin}]]]
    }
    foreach mouth $mouths {
        lassign $mouth y1 y2
        [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
    }
}

# The 5 um slots between neighbours hold a few tracks beside the macros' side edges, which
# global routing overfills with nets that belong in the centre gap. They take no signal wires.
set metals [lmap name {Metal2 Metal3 Metal4} {[ord::get_db_tech] findLayer $name}]
foreach pair {{0 1} {2 3} {4 5} {6 7}} {
    lassign $pair west east
    set left [[$block findInst [lindex $srams $west]] getBBox]
    set right [[$block findInst [lindex $srams $east]] getBBox]
    foreach layer $metals {
        odb::dbObstruction_create $block $layer [$left xMax] [$left yMin] [$right xMin] [$left yMax]
    }
}

# BANDS
# Each unit is held to the band that the data flow gives it. Synthesis names every cell after
# its unit, so a cell's band follows from its name: the link units north of the upper SRAM row,
# the sample units south of the lower row, and the ring units between the rows, where the SRAM
# pin faces are. The bands hold through global placement only (global_place_post.tcl).
# cfg_sync and status_sync pass buses from one band to the other. Held in the channel, their
# buses turned east and west at the mouth of the centre gap and overflowed it; left free, they
# went to a row end and overflowed that. They are held instead to a column over the centre
# gaps, north and south of the rows, so that their buses run straight through both gaps.
set bands {
    north_band  {u_usb_link u_bulk_in u_bulk_out u_ep0_bridge u_tx_arbiter u_pipe_reset u_sample_reset_seen}
    middle_band {g_ring u_ring_write u_ring_read}
    south_band  {u_sample_in u_trigger u_packer u_capture_ctrl u_sample_reset u_pipe_reset_seen}
    crossing    {u_cfg_sync u_status_sync}
}
set lower_box [[$block findInst [lindex $srams 0]] getBBox]
set upper_box [[$block findInst [lindex $srams 4]] getBBox]
set core [$block getCoreArea]
set side [expr {round($floorplan(side_halo) * $dbu)}]
set pin [expr {round($floorplan(pin_halo) * $dbu)}]
set column_margin [expr {round(100.0 * $dbu)}]
set column_left [expr {[[[$block findInst [lindex $srams 1]] getBBox] xMax] - $column_margin}]
set column_right [expr {[[[$block findInst [lindex $srams 2]] getBBox] xMin] + $column_margin}]
set north_bottom [expr {[$upper_box yMax] + $side}]
set south_top [expr {[$lower_box yMin] - $side}]
set band_boxes [dict create \
    north_band  [list [list [$core xMin] $north_bottom $column_left [$core yMax]] \
                      [list $column_right $north_bottom [$core xMax] [$core yMax]]] \
    middle_band [list [list [$core xMin] [expr {[$lower_box yMax] + $pin}] [$core xMax] [expr {[$upper_box yMin] - $pin}]]] \
    south_band  [list [list [$core xMin] [$core yMin] $column_left $south_top] \
                      [list $column_right [$core yMin] [$core xMax] $south_top]] \
    crossing    [list [list $column_left $north_bottom $column_right [$core yMax]] \
                      [list $column_left [$core yMin] $column_right $south_top]]]

set band_of [dict create]
dict for {band units} $bands {
    foreach unit $units {
        dict set band_of $unit $band
    }
}
dict for {band units} $bands {
    set region [odb::dbRegion_create $block $band]
    foreach box [dict get $band_boxes $band] {
        odb::dbBox_create $region {*}$box
    }
    $region setRegionType INCLUSIVE
    odb::dbGroup_create $region $band
}

# The unit is the first level of the name; a generate block keeps its index (g_ring[3]).
set free_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
    regsub {\[\d+\]$} $unit {} unit
    if {[dict exists $band_of $unit]} {
        [$block findGroup [dict get $band_of $unit]] addInst $inst
    } else {
        lappend free_cells $inst
    }
}

set left [join_bands $free_cells]
foreach band [dict keys $bands] {
    utl::info FLW 902 "$band holds [llength [[$block findGroup $band] getInsts]] cells"
}
utl::info FLW 903 "[expr {[llength $free_cells] - [llength $left]}] cells outside the named units join the band of their neighbours, [llength $left] the middle band"

source [file join [file dirname [info script]] pins.tcl]

# REPAIR LIMITS
# Set here so that every later stage reads them from the floorplan's constraints.
source [file join [file dirname [info script]] repair_limits.tcl]

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
