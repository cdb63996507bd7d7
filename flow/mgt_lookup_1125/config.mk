# Layout settings of the lookup partition at 1.125 GHz
#
# Release 1.0's settings, with the updated kit (GRADE_KIT, derived by
# scripts/kit_update.py) as the platform from synthesis on, the grade's own
# constraints and release 1.0's outline as fixed numbers.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../mgt_lookup/config.mk)

export PLATFORM_DIR = $(GRADE_KIT)/asap7
export VERILOG_FILES = $(GRADE_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mgt_lookup_1125.sdc
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/mgt_lookup_1125/floorplan.tcl

# Banned cells join the don't-use list of every stage, although the updated
# kit no longer has them at all.
override export DONT_USE_CELLS += $(shell grep -v '^#' $(GRADE_KIT)/dont_use.txt)

# Every filler and decap of the updated kit is an even number of sites wide,
# so a gap of an odd width takes the tap cell with its filler (three sites).
# The placer leaves no gap of one site, since the kit has no filler for it.
export FILL_CELLS = DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* TAPCELL_WITH_FILLER_ASAP7_75t_*

# Placement density
# At release 1.0's 0.35 the placer packed the cells to about 0.9 in the
# middle of the core and left its south and north ends empty, and global
# routing at 888.89 ps overflowed M3 and M5 there (2,305 edges; the router
# left 227 markers between x = 20 and 40 um, y = 35 and 45 um). The cells
# are spread over the whole core instead.
export PLACE_DENSITY_LB_ADDON = 0.20

# Cell padding
# Spread alone left the router 192 markers in the same place, 105 of them
# end-of-line faults on M2 between the pins of abutting cells of the E5
# expand logic, the densest logic of the pipe. A site of padding on each
# side of every cell gives the router room to reach those pins.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Repair margins
# Sign-off read +6.0 ps of setup and +6.8 ps of hold on a layout whose repair
# aimed at 0 and 10 ps. Flat timing across the hierarchy reads hold a few ps
# worse than the partition alone, and the top's crossings need setup margin
# at the partition's pins, so repair aims further.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 15

# Pins: release 1.0's, as placed (pins.tcl)
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/mgt_lookup_1125/pins.tcl
