# PORT BUDGETS AFTER THE TREE
# The constraints are read again with the tree built, so that every port delay counts from
# the mean clock arrival at the registers of its clock.
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
source [file join [file dirname [info script]] repair_limits.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING AND HOLD
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
