# Timing of the resized placement
# Setup is judged at the slow corner, which gives the worst slack of the two.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_4_place_resized.odb 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_4_placed_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -digits 1 > $report
report_checks -corner slow -path_delay max -group_path_count 400 -endpoint_path_count 1 \
    -format end >> $report
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "Paths in $report"
