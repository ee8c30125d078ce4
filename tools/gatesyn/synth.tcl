set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(SYNTH_OUT)
file mkdir $out
set sram [expr {[info exists ::env(SYNTH_SRAM)] ? $::env(SYNTH_SRAM) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
set ring [expr {[info exists ::env(SYNTH_RING)] ? $::env(SYNTH_RING) : "ring_sram"}]

# LIBRARIES
# The standard cells come first because the first Liberty file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/$sram.lef
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}
set_thread_count 8

# SOURCES
# Units stay modules while logic is optimized across their borders, so that the flat netlist
# names every cell after its unit (u_ring_read._123_) and the floorplan can find it. The ring
# units keep their borders as written: logic that crossed them would move between the middle
# channel and the bands, and widen the buses that pass the SRAM rows.
set_flatten_separator .
set_keep_hierarchy -all -across
set_keep_hierarchy [list $ring ring_write ring_read cfg_sync status_sync]
set parameters {}
foreach assignment [split [string trim [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}]]] {
    if {$assignment ne ""} { lappend parameters -parameter $assignment }
}
foreach define [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] {
    lappend parameters -define $define
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_FILES)

# REGISTERS
# Sign-off pairs registers with the RTL by name, so none may be merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Inferred gates get their test enable tied low here; the scan step joins it to scan_en.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
report_cell_usage
report_checks -path_count 20 -group_path_count 5
