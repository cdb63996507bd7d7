# Layout settings of the lookup partition

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = mgt_lookup
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mgt_lookup.sdc

# Libraries
# The netlist mixes three Vts. LVT comes first, so taps and clock buffers
# are LVT. The tie cells are those that synthesis uses, so that the
# floorplan gives each tied pin its own.
export ASAP7_USE_VT = LVT RVT SLVT
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export CORNER = WC
export CORNERS = slow fast
TABLE_MACROS = fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(TABLE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TABLE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets this list outright, so it is overridden here. Repair may
# size the scan flops that replace the synthesized ones, but never brings
# in flops without a scan twin, nor SLVT flops, which synthesis also leaves
# out.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/mgt_lookup/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/mgt_lookup/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# The macro placer leaves soft blockages of this halo round every macro,
# even when it places none, and the platform's 10 um took half the rows.
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(FLOW_DIR)/mgt_lookup/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/mgt_lookup/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_chains.tcl
export PLACE_DENSITY_LB_ADDON = 0.35
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L

# Clock tree
# Clock wires are priced on M5 from here on. The tree is built of LVT
# buffers with its skew bounded, then POST_CTS_TCL reads the SDC again, so
# that the port budgets count from the tree's mean arrival, and repairs.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/mgt_lookup/layer_rc.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export CTS_ARGS = -max_skew 20 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/common/macro_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_DIR)/common/clock_tree_finish.tcl

# The table macros are clocked ahead of the registers, at least 40 ps at FF,
# so that their 50 ps input hold needs few buffers.
export MACRO_CLOCK_MASTERS = fakeregfile_*
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_FEED_TRIES = 12
export MACRO_CLOCK_ADVANCE = 50
export MACRO_CLOCK_LEAST_ADVANCE = 40

# Hold is repaired at both corners with ordinary buffers, since the kit's
# hold cells are barred with the other fractional drives.
export HOLD_SLACK_MARGIN = 10

# Finishing
# The table macros have no layout of their own in the kit.
export GDS_ALLOW_EMPTY = fake.*
