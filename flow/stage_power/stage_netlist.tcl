# Netlist of a layout stage for the power estimate's simulation
#   STAGE_ODB  the stage's database
#   STAGE_DIR  where netlist.v is written
# Taps, fill and decaps have no function and are left out.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
file mkdir $::env(STAGE_DIR)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_DIR)/netlist.v
