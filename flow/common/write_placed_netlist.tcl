# Netlist of the resized placement for the equivalence check
# The stitched scan outputs have no counterpart in the RTL, where they are
# tied low, so they are taken off this copy. Taps have no function.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_4_place_resized.odb 2_floorplan.sdc

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_4_place_resized_unscanned.v
