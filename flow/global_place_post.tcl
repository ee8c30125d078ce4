# BANDS
# The bands have done their work once global placement has put each unit in its own. Repair,
# the clock trees and hold buffers add cells of no band, which the placer would keep out of
# every band, so the regions go here and every cell keeps its place.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
