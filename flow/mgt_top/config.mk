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

# The platform sets this list outright. Repair may size the scan flops, but
# never brings in flops without a scan twin, nor SLVT flops, which synthesis
# also leaves out.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
    DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL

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

# Scan
# The top stitches only its own six chains. scan_in[15:0] already run into
# the partitions. The reset synchronizers stay out of every chain, because a
# chain through their first stage would feed a register into it.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(MGT_ROOT)/flow/common/scan_chains.tcl
export SCAN_CHAIN_PORTS   = 16 17 18 19 20 21
export SCAN_CHAIN_EXCLUDE = u_core_rst_sync.* u_cfg_rst_sync.*

# Clock tree
# Clock wires are priced on M5. The partitions' clock pins are sinks whose
# models carry their own tree's latency, which the builder balances against.
# The master SRAMs are taken off the clock before the tree and hung on the
# register tree after it, at least 40 ps ahead of their registers at FF.
# The tree's nets keep the default width. With the doubled rule, the global
# router dropped it on crowded nets, and the registers were clocked some
# 30 ps later than the tree had been built for.
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
export CTS_ARGS = -max_skew 20 -apply_ndr none \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL  = $(MGT_ROOT)/flow/common/macro_clock_detach.tcl
export POST_CTS_TCL = $(MGT_ROOT)/flow/common/clock_tree_finish.tcl

export MACRO_CLOCK_MASTERS       = fakeram*
export MACRO_CLOCK_BUFFER        = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_FEED_TRIES    = 12
export MACRO_CLOCK_ADVANCE       = 50
export MACRO_CLOCK_LEAST_ADVANCE = 40
# core_clk enters about 200 um west of the master macros, farther than the
# port's driver can reach within the slew limit.
export MACRO_CLOCK_FEED_PORT     = 0

# Hold is repaired at both corners with ordinary buffers, since the kit's
# hold cells are barred with the other fractional drives. The global-route
# stage keeps no margin (global_route.tcl), and the routed repair keeps 5 ps.
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export FASTROUTE_TCL        = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl

# Finishing
# The partitions' GDS is merged in. The master SRAMs have no layout in the kit.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
LOOKUP_GDS ?= $(MGT_ROOT)/build/mgt_lookup/results/asap7/mgt_lookup/base/6_final.gds
export ADDITIONAL_GDS  = $(LOOKUP_GDS)
export GDS_ALLOW_EMPTY = fake.*
