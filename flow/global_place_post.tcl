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

# VALID SAMPLE COUNT KIT
# The metal-only ECO ends its change to the valid sample count on NAND2 gates beside those
# registers, more of them than the write clusters' kit holds there, so the released design adds
# a cluster of NAND2 gates at the registers' mean place. The derivative sets its own clusters
# before it sources this file, and keeps them.
if {![info exists ::spare_extra_clusters]} {
    set ::spare_extra_clusters {
        {valid_nand {u_capture_ctrl.valid_pairs*} {sg13g2_nand2_1 4 sg13g2_nand2_2 2} 0}
    }
}

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
