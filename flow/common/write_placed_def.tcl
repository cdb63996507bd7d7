# DEF of the resized placement, for tools that can't read the database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_4_place_resized.odb 2_floorplan.sdc
write_def $::env(RESULTS_DIR)/3_4_place_resized.def
