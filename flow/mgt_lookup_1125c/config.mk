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

# Port cells as revision B's, from its routed DEF, each within this many
# microns of its pin
export PORT_CELLS_FILE = $(REVISION_C_DIR)/port_cells_b.txt
export PORT_CELL_REACH = 10

# Clock trunk
# Operand isolation took 440 um of wire out of the register tree (3,148
# against 3,589 um) and with it 5 to 7 ps of mean register insertion delay,
# which put revision C 5.2 ps early at SS and 6.7 ps at FF against revision
# B (estimated from the flow's parasitics; the bound is 3 ps at each). The
# tree's own settings move the two corners apart: clusters and slew aims
# delay SS about twice as much as FF. Moving the trunk buffer lengthens the
# wires into and out of it instead, whose delay is nearly the same at both
# corners: 16 um west took the estimate to +1.9 ps at SS and -1.6 ps at FF
# (runs/power_stages_1125c.txt), and sign-off's extraction reads +1.3 and
# -2.7 ps (make insertion-delay-1125c).
export CLOCK_TRUNK_SHIFT ?= -16 0

# Trials of tree settings (make power-trial-1125c) add theirs from the
# environment; the build itself adds none.
export CTS_ARGS += $(CTS_TRIAL_ARGS)
