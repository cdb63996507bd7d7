# Power of a layout stage in the traffic window, at the typical corner
#   STAGE_ODB   the stage's database (3_4_place_resized, 4_cts or 5_1_grt)
#   STAGE_DIR   holds activity.vcd from scripts/stage_activity.sh; the
#               report goes there as power.txt and power.json
#   STAGE_FROM_PS, STAGE_TO_PS  the window in the dump's time steps
#   STAGE_SDC   the level's SDC
# Wires are estimated from the placement, or from the global routes where
# the stage has them. Activity is read for the partition's own nets (the
# dump holds no deeper level), and a pin whose net is dumped takes the net's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
source $::env(LAYER_PARASITICS_FILE)

set stage [file rootname [file tail $::env(STAGE_ODB)]]
set block [ord::get_db_block]
set tree_built 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        set tree_built 1
        break
    }
}
set ::clock_tree_built $tree_built
read_sdc $::env(STAGE_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

set guides [file join [file dirname $::env(STAGE_ODB)] route.guide]
if {[string match 5_* $stage] && [file exists $guides]} {
    read_guides $guides
    estimate_parasitics -global_routing
    set wires "global routes"
} else {
    estimate_parasitics -placement
    set wires "placement"
}

read_vcd -scope mgt_tb/dut/u_lookup0 -nets -begin_time $::env(STAGE_FROM_PS) -end_time $::env(STAGE_TO_PS) \
    $::env(STAGE_DIR)/activity.vcd

set corner [lindex $::env(CORNERS) 0]
set report [open $::env(STAGE_DIR)/power.txt w]
puts $report "stage $stage, wires from the $wires, clock tree [expr {$tree_built ? {built} : {ideal}}], corner $corner"
close $report
report_power -corner $corner -digits 4 >> $::env(STAGE_DIR)/power.txt
report_power -corner $corner -digits 4 -format json > $::env(STAGE_DIR)/power.json
report_activity_annotation >> $::env(STAGE_DIR)/power.txt
