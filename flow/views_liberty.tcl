# LIBRARIES AND LAYOUT
# One corner alone: with several loaded, the fast view would take the slow corner's clock
# tree and clock-to-output delays and hide hold misses at the chip.
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# Functional mode, from a copy of the constraints without the input drivers, whose delay would
# otherwise enter the model's input arcs and count again behind the chip's own drivers.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIBERTY)
