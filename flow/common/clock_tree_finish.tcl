# After the clock tree: port budgets, macro clocks, repair

# Port budgets
# The SDC is read again with the tree standing, so that every port delay
# counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clocks
source [file join [file dirname [info script]] macro_clock_advance.tcl]

# Setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
