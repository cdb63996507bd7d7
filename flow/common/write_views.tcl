# Abstract and timing views of a routed level, for the corner of this session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# The SDC is read with the tree built, so its port delays count from the
# mean register arrival. A load set after the SPEF is timed wrongly until the
# SPEF is read again, hence the second read.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The model carries the tree's own latency, not the source latency.
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::env(VIEWS_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
}
