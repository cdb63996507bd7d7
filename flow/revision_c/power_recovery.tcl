# Power recovery in repair, after the tree (POWER_RECOVERY_PERCENT)
# Setup slack beyond the repair's margin goes to smaller cells and higher
# threshold voltages. Hold is repaired again after it, since a slower cell
# can only help hold, but a smaller one can move an arrival earlier. The
# port cells, spares, clock gates and the tree are dont_touch or clock
# cells and stay as they are.
utl::info FLW 965 "power recovery: [llength [get_cells *]] cells before"
repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) \
    -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose \
    {*}[expr {[info exists ::env(POWER_RECOVERY_ARGS)] ? $::env(POWER_RECOVERY_ARGS) : {}}]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
utl::info FLW 966 "power recovery: [llength [get_cells *]] cells after"
