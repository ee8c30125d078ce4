# LIBRARIES AND LAYOUT
# All three corners, so that the register that the port budgets refer to is the one nearest
# the mean clock arrival at each of them.
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(VIEWS_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_db $::env(VIEWS_ODB)
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF_STEM)_$corner.spef
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]

# OUTPUT
# The input drivers are written without their library, which would tie the file to the
# slow corner.
write_sdc -digits 6 $::env(VIEWS_OUT)
set file [open $::env(VIEWS_OUT)]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set file [open $::env(VIEWS_OUT) w]
puts -nonewline $file $text
close $file
