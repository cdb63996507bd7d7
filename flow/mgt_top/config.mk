export DESIGN_NAME     = mgt_top
export DESIGN_NICKNAME = mgt_top
export PLATFORM        = asap7

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MGT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

# Sources
export VERILOG_FILES = $(sort $(wildcard $(MGT_ROOT)/rtl/*.v))
export SDC_FILE      = $(MGT_ROOT)/constraints/mgt_top.sdc

# Partition views
LOOKUP_VIEWS ?= $(MGT_ROOT)/build/mgt_top/lookup_views
export LOOKUP_LEF ?= $(LOOKUP_VIEWS)/mgt_lookup.lef
LOOKUP_SLOW_LIB   ?= $(LOOKUP_VIEWS)/mgt_lookup_slow.lib
LOOKUP_FAST_LIB   ?= $(LOOKUP_VIEWS)/mgt_lookup_fast.lib

# Macros and corners
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LOOKUP_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(LOOKUP_SLOW_LIB)

export ASAP7_USE_VT = LVT RVT SLVT
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_R H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_R L
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LOOKUP_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(LOOKUP_FAST_LIB)

# The platform sets this list outright. Repair must also leave out flops
# without a scan twin and SLVT flops, as synthesis does.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_SL

# Floorplan
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(MGT_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X   = 2.7
export MACRO_ROWS_HALO_Y   = 0.54
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

# Placement
# The strip is filled to a fixed density. A density from the block's low
# overall use spread the top's logic into the header band.
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_L
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
# The platform gives M8 and M9 no resistance, which stops the flow's own
# drop analysis on a grid that reaches them.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
