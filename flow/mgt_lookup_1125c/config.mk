# Layout settings of the lookup partition, revision C
#
# Revision B's settings, with each macro clock pin behind its own clock gate.
# The gates come from the RTL. They stay off the clock net while the tree is
# built and then take the place of the buffer beside each macro in the
# macros' own branch, so the register tree is built as in revision B.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../mgt_lookup_1125b/config.mk)

export REVISION_C_DIR = $(FLOW_DIR)/revision_c

# Clock tree
# The tree is built on revision B's root cell, which with the macros' own
# root is all that the clock port drives.
export CLOCK_ROOT_CELL = BUFx8_ASAP7_75t_L
export CTS_ARGS += -root_buf $(CLOCK_ROOT_CELL)
export SPARE_PRE_CTS_TCL = $(REVISION_C_DIR)/macro_gates_detach.tcl
export SPARE_POST_CTS_TCL = $(REVISION_C_DIR)/clock_tree_finish.tcl

# Macro clock gates
export MACRO_CLOCK_GATE_MASTERS = ICGx*_ASAP7_75t_*
export MACRO_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L

# Port cells as revision B's, from its routed DEF
export PORT_CELLS_FILE = $(REVISION_C_DIR)/port_cells_b.txt
