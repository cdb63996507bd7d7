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
