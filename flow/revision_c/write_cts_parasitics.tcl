# Netlist and estimated parasitics of the partition after the tree
# Flat timing under the frozen top judges the tree before routing. The clock
# wires are priced as in the flow, on M5.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)

set corner [lindex $::env(CORNERS) 0]
estimate_parasitics -placement -spef_file $::env(CTS_TIMING_DIR)/4_cts_$corner.spef
if {$corner eq "slow"} {
    write_verilog -remove_cells {TAPCELL*} $::env(CTS_TIMING_DIR)/4_cts.v
}
