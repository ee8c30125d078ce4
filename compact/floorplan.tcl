source $::env(FLOORPLAN_PLAN)
set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir bands.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# SRAM BLOCK
# Macro m holds ring slots m and m + 4. Macros 0 and 1 form the lower row, mirrored so that
# their pins face up into the channel; macros 2 and 3 form the upper row, whose pins face down.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    utl::error FLW 901 "expected 4 ring SRAMs, found [llength $srams]"
}
foreach name $srams macro {0 1 2 3} {
    set x [lindex $floorplan(sram_x) [expr {$macro % 2}]]
    if {$macro < 2} {
        place_macro -macro_name $name -location [list $x $floorplan(lower_y)] -orientation MX -exact
    } else {
        place_macro -macro_name $name -location [list $x $floorplan(upper_y)] -orientation R0 -exact
    }
    [$block findInst $name] setPlacementStatus LOCKED
}

# KEEP-OUTS
# A wide hard blockage on each pin edge for pin access and hold buffers, a narrow one on the
# other edges, which also fills the 5 um slot between the two macros of a row.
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

# The slot between the two macros of a row takes no signal wires.
set metals [lmap name {Metal2 Metal3 Metal4} {$tech findLayer $name}]
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set left [[$block findInst [lindex $srams $west]] getBBox]
    set right [[$block findInst [lindex $srams $east]] getBBox]
    foreach layer $metals {
        odb::dbObstruction_create $block $layer [$left xMax] [$left yMin] [$right xMin] [$left yMax]
    }
}

# BANDS
# The ring units stand in the channel and its mouth at the east end of the block. The sample
# units take the band under the lower row and the open core east of the block below the
# channel; the link units take the band over the upper row and the open core above it. The
# crossing units stand in the open core beside the mouth, between the two, so that their
# buses run straight from band to band. The bands hold through global placement only.
set bands {
    north_band  {u_usb_link u_bulk_in u_bulk_out u_ep0_bridge u_tx_arbiter u_pipe_reset u_sample_reset_seen}
    middle_band {g_ring u_ring_write u_ring_read}
    south_band  {u_sample_in u_trigger u_packer u_capture_ctrl u_sample_reset u_pipe_reset_seen}
    crossing    {u_cfg_sync u_status_sync}
}
set lower_box [[$block findInst [lindex $srams 0]] getBBox]
set upper_box [[$block findInst [lindex $srams 2]] getBBox]
set east_box [[$block findInst [lindex $srams 3]] getBBox]
set core [$block getCoreArea]
set side [expr {round($floorplan(side_halo) * $dbu)}]
set pin [expr {round($floorplan(pin_halo) * $dbu)}]
set mouth [expr {[$east_box xMax] + round(100.0 * $dbu)}]
set crossing_end [expr {$mouth + round(400.0 * $dbu)}]
set channel_bottom [$lower_box yMax]
set channel_top [$upper_box yMin]
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]
set open_left [expr {[$east_box xMax] + $side}]
set band_boxes [dict create \
    north_band  [list [list [$core xMin] [expr {[$upper_box yMax] + $side}] $open_left [$core yMax]] \
                      [list $open_left $channel_top [$core xMax] [$core yMax]] \
                      [list $crossing_end $channel_middle [$core xMax] $channel_top]] \
    middle_band [list [list [$core xMin] [expr {$channel_bottom + $pin}] $mouth [expr {$channel_top - $pin}]]] \
    south_band  [list [list [$core xMin] [$core yMin] $open_left [expr {[$lower_box yMin] - $side}]] \
                      [list $open_left [$core yMin] [$core xMax] $channel_bottom] \
                      [list $crossing_end $channel_bottom [$core xMax] $channel_middle]] \
    crossing    [list [list $mouth $channel_bottom $crossing_end $channel_top]]]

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

source [file join $flow_dir pins.tcl]

# REPAIR LIMITS
source [file join $flow_dir repair_limits.tcl]

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
