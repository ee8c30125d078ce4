# After the first repair, which gives every constant input of a macro its own tie cell.
source [file join [file dirname [info script]] sram_ties.tcl]
if {[info exists ::env(SRAM_TIE_MASTERS)] && $::env(SRAM_TIE_MASTERS) ne ""} {
    share_sram_ties $::env(SRAM_TIE_MASTERS) 8 40.0
}
