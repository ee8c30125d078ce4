# SRAM TIE CELLS
# The first repair gives every constant input its own tie cell, so each SRAM's bit masks,
# test-port inputs and delay selects took about 250 tie cells. Here the tie cells of one
# macro's pins are shared: along the pin edge, up to $limit pins of the same constant within
# $span um of the group's first pin take the first pin's tie cell, and the other tie cells
# are removed. The limit keeps each tie within the cells' fanout limit of 8. The kept tie cells
# are marked do-not-touch, so that later repairs leave them as they are.
proc share_sram_ties {masters limit span} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set kept 0
    set removed 0
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $masters ? $inst : [continue]}}]
    foreach inst $macros {
        set pins [dict create]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getBTerms] ne ""} continue
            set terms [$net getITerms]
            if {[llength $terms] != 2} continue
            set driver [lindex [lmap other $terms {expr {[$other getInst] ne $inst ? $other : [continue]}}] 0]
            set tie [[$driver getInst] getMaster]
            if {![string match sg13g2_tie* [$tie getName]]} continue
            set box [$term getBBox]
            dict lappend pins [$tie getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] $term $driver]
        }
        dict for {tie entries} $pins {
            set group_x ""
            set group_net ""
            set count 0
            foreach entry [lsort -integer -index 0 $entries] {
                lassign $entry x term driver
                if {$group_x eq "" || $count >= $limit || $x - $group_x > round($span * $dbu)} {
                    set group_x $x
                    set group_net [$term getNet]
                    [$driver getInst] setDoNotTouch 1
                    set count 1
                    incr kept
                    continue
                }
                set net [$term getNet]
                $term disconnect
                $term connect $group_net
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $net
                incr count
                incr removed
            }
        }
    }
    utl::info FLW 905 "SRAM constant pins: $kept tie cells kept, $removed removed"
}
