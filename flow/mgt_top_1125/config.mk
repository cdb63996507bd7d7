# Layout settings of the block top at 1.125 GHz
#
# Release 1.0's settings, with the updated kit (GRADE_KIT) as the platform
# from synthesis on, the grade's own constraints and the 1.125 GHz
# partition's views and GDS. The outline comes out of release 1.0's outline
# script, since the partition keeps its size; the grade's floorplan step
# stops if it differs from release 1.0's die and core.

export GRADE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_FLOW_DIR)/../mgt_top/config.mk

export PLATFORM_DIR = $(GRADE_KIT)/asap7
export VERILOG_FILES = $(GRADE_RTL)
export SDC_FILE = $(MGT_ROOT)/constraints/mgt_top_1125.sdc
export PRE_FLOORPLAN_TCL = $(GRADE_FLOW_DIR)/outline.tcl

override export DONT_USE_CELLS += $(shell grep -v '^#' $(GRADE_KIT)/dont_use.txt)

# Every filler and decap of the updated kit is an even number of sites wide,
# so a gap of an odd width takes the tap cell with its filler (three sites).
export FILL_CELLS = DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_*

# Clock tree
# The partition clock pins are balanced after the tree (clock_balance.tcl),
# with the tree's own buffer kinds, before release 1.0's finish repairs.
export POST_CTS_TCL = $(GRADE_FLOW_DIR)/clock_tree_finish.tcl
export CLOCK_BALANCE_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Scan nets across the north strip
# Their repeaters are planned before global placement (strip_repeaters.tcl)
# rather than left to repair.
export PRE_GLOBAL_PLACE_TCL = $(GRADE_FLOW_DIR)/strip_repeaters.tcl
export STRIP_REPEATER_CELL = BUFx12f_ASAP7_75t_SL
export STRIP_REPEATER_SPACING = 40
export STRIP_REPEATER_LEAD = 3

# Repair on extracted wires keeps 20 ps of hold in hand. The top's input
# ports count their zero minimum delay from the mean register arrival, which
# sign-off's extraction puts some 11 ps earlier at FF than the flow's, and
# flat timing across the hierarchy takes in the partitions' registers too.
# With 5 ps kept, link_up into u_link_in was 3.1 ps short at FF flat (run
# flat_timing_1125_try1); with 12 ps, scan_in[19] into u_table was 0.4 ps
# short in sign-off.
export ROUTED_HOLD_MARGIN = 20

# Repair keeps every buffer. At global route it took out cfg_phase's port
# buffer to win setup on the clock gate's enable, and sign-off wants a
# buffer at every port.
export SKIP_BUFFER_REMOVAL = 1

# The cfg_clk gate's clock is delayed by up to three buffers until its
# enable, which comes straight from cfg_phase, keeps this much setup slack
# at SS in the placement estimate (gate_clock_delay.tcl).
export GATE_CLOCK_GATES = u_cfg_gate.u_icg
export GATE_CLOCK_SETUP_AIM = 15
export GATE_CLOCK_MOST_BUFFERS = 3
export GATE_CLOCK_BUFFER = BUFx4_ASAP7_75t_L

# Setup margins of repair. The scrub queue's entry gates, whose enables come
# from the pipes' error-report registers behind gates of their own, read
# -8.6 ps in sign-off where the flow's extraction read +15.3 ps with 5 ps
# kept at the routed repair, so repair keeps 15 ps after the tree and 25 ps
# on extracted wires.
export SETUP_SLACK_MARGIN = 15
export ROUTED_SETUP_MARGIN = 25

# Pins: release 1.0's, as placed (pins.tcl)
export PRE_IO_PLACEMENT_TCL = $(GRADE_FLOW_DIR)/pins.tcl
