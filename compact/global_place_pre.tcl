source [file join [file dirname [file dirname [file normalize [info script]]]] flow global_place_pre.tcl]

# READ-DATA REGISTERS
# The 512x32 read leaves about 0.5 ns of the link period for the wire and the clock skew, and
# the macro's 32 output pins are spread over its whole width. Each read-data register is
# therefore put on the first free row beside its own B_DOUT pin, centred on it, and locked
# there, so that the pin drives it with no buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(10.0 * $dbu)}]
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [lindex [$row getOrigin] 1]}]]
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set srams [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {g_ring\\?\[(\d)} [$inst getName] -> macro
        dict set srams $macro $inst
    }
}
set wanted {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_ring\[(\d)\]\.u_sram\.read_data\[(\d+)\]\$_DFF_P_$} $name -> macro bit]} continue
    set sram [dict get $srams $macro]
    set pin [$sram findITerm "B_DOUT\[$bit\]"]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pins_up [expr {[$sram getOrient] eq "MX"}]
    set target {}
    foreach entry [expr {$pins_up ? $rows : [lreverse $rows]}] {
        lassign $entry row y
        set height [[$row getSite] getHeight]
        set span [$row getBBox]
        if {$pin_x < [$span xMin] + $site_width * 20 || $pin_x > [$span xMax] - $site_width * 20} continue
        if {($pins_up && $y >= $pin_y + $halo) || (!$pins_up && $y + $height <= $pin_y - $halo)} {
            set target $row
            break
        }
    }
    set width [[$inst getMaster] getWidth]
    set row_x [lindex [$target getOrigin] 0]
    set x [expr {$row_x + round(($pin_x - $width / 2.0 - $row_x) / double($site_width)) * $site_width}]
    lappend wanted [list $inst $target $x]
}

# Where the pins of two neighbouring macros meet, a register moves east until it clears the
# one before it by a site.
set placed 0
set last_end {}
foreach entry [lsort -integer -index 2 $wanted] {
    lassign $entry inst row x
    set y [lindex [$row getOrigin] 1]
    if {[dict exists $last_end $y]} {
        set x [expr {max($x, [dict get $last_end $y] + $site_width)}]
    }
    dict set last_end $y [expr {$x + [[$inst getMaster] getWidth]}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr placed
}
if {$placed != 128} {
    utl::error FLW 941 "placed $placed read-data registers at their pins, expected 128"
}
utl::info FLW 942 "placed $placed read-data registers at their macros' output pins"
