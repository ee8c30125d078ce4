# LAYOUT
read_db $::env(VIEWS_ODB)

# NETLIST
# Fill cells are left out. The antenna diodes stay, because the extraction and the GDS hold
# them, so the netlist is written here rather than taken from the flow, which drops them.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
    }
}
write_verilog -remove_cells $spacers $::env(VIEWS_NETLIST_OUT)

# ABSTRACT
# Every layer that the block uses is blocked over its whole outline, so the chip routes over
# it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# PARASITICS
# The kit's rules hold one nominal model, which serves the typical corner. Sign-off takes every
# capacitance 12% above it at the slow corner and 12% below it at the fast corner, with the
# resistance unchanged, so the nominal file's capacitance unit is scaled for those two.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
set stem $::env(VIEWS_SPEF_STEM)
write_spef ${stem}_typ.spef

set spef [open ${stem}_typ.spef]
set nominal [read $spef]
close $spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
        error "views: the extraction does not give its capacitance in plain pF"
    }
    set spef [open ${stem}_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
}
