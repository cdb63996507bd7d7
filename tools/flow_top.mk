# Top-level targets for mgt_top with the team's tools
#
# gatesyn synthesizes the top with the four partitions as black boxes, and
# laypnr lays it out in OpenROAD-flow-scripts with the partitions as hard
# macros, read through the routed partition's views (LEF and one Liberty a
# corner). Views of the partition's resized placement can still be written,
# one corner a laypnr session, for a top that starts before the partition is
# routed: pass LOOKUP_VIEWS=$(LOOKUP_PLACED_VIEWS).

include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

TOP_SYNTH = $(BUILD)/mgt_top/synth
TOP_RESULTS = $(BUILD)/mgt_top/results/asap7/mgt_top/base
LOOKUP_PLACED_VIEWS = $(BUILD)/mgt_top/lookup_views
LOOKUP_VIEWS ?= $(mgt_lookup_VIEWS)
LOOKUP_GDS = $(mgt_lookup_RESULTS)/6_final.gds
LOOKUP_PLACED = $(mgt_lookup_RESULTS)/3_4_place_resized.odb
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/mgt_top/config.mk WORK_HOME=$(BUILD)/mgt_top \
    NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=/usr/local/bin/laypnr \
    SYNTH_NETLIST_FILES=$(TOP_SYNTH)/mgt_top.v LOOKUP_VIEWS=$(LOOKUP_VIEWS) \
    LOOKUP_GDS=$(LOOKUP_GDS) GLOBAL_ROUTE_EXTRA_TCL=$(TOOLS_DIR)/hooks/top_no_noise_cures.tcl \
    POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/hooks/top_routed_repair.tcl \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: mgt_lookup-views mgt_top-synth mgt_top-place mgt_top-report mgt_top-picture \
    mgt_top-cts mgt_top-grt mgt_top-route mgt_top-final mgt_top-routed-picture mgt_top-routed-views

# Routed partition views and GDS
# They are made once, by the partition's own targets, when they are missing.
$(mgt_lookup_VIEWS)/mgt_lookup.lef:
	$(MAKE) --no-print-directory -f $(TOOLS_DIR)/flow.mk mgt_lookup-routed-views

$(LOOKUP_GDS):
	$(MAKE) --no-print-directory -f $(TOOLS_DIR)/flow.mk mgt_lookup-final

# Partition views
# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are written from a copy of the partition's SDC without
# set_driving_cell.
mgt_lookup-views: $(LOOKUP_PLACED_VIEWS)/mgt_lookup.lef

$(LOOKUP_PLACED_VIEWS)/mgt_lookup.lef: $(wildcard $(LOOKUP_PLACED)) $(ROOT)/constraints/mgt_lookup.sdc \
    $(ROOT)/flow/mgt_top/lookup_views.tcl
	mkdir -p $(@D)
	grep -v set_driving_cell $(ROOT)/constraints/mgt_lookup.sdc > $(@D)/mgt_lookup.sdc
	for corner in fast typical slow; do \
	    $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	        DESIGN_CONFIG=$(ROOT)/flow/mgt_lookup/config.mk WORK_HOME=$(@D) \
	        RESULTS_DIR=$(mgt_lookup_RESULTS) NUM_CORES=$(THREADS) \
	        OPENROAD_EXE=/usr/local/bin/laypnr CORNERS=$$corner \
	        'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	        LOOKUP_ODB=$(LOOKUP_PLACED) LOOKUP_VIEW_SDC=$(@D)/mgt_lookup.sdc \
	        LOOKUP_VIEWS=$(@D) RUN_SCRIPT=$(ROOT)/flow/mgt_top/lookup_views.tcl \
	        RUN_LOG_NAME_STEM=lookup_views_$$corner run || exit 1; \
	done

# Synthesis
# The partitions are hardened apart, so synthesis keeps mgt_lookup as a black
# box; the option rides in front of the sources of the shared script.
mgt_top-synth: $(TOP_SYNTH)/mgt_top.v

$(TOP_SYNTH)/mgt_top.v: $(BUILD)/mgt_top/stamps/synth.sha
	mkdir -p $(@D)
	cd $(ROOT) && gatesyn $(TOOLS_DIR)/synth.tcl mgt_top constraints/mgt_top.sdc $(@D) $(THREADS) \
	    -blackbox mgt_lookup $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Layout to the resized placement
$(TOP_RESULTS)/1_2_yosys.v: $(BUILD)/mgt_top/stamps/layout.sha
	mkdir -p $(@D)
	rm -f $(@D)/1_* $(@D)/2_* $(@D)/3_* $(@D)/4_* $(@D)/5_* $(@D)/6_*
	cp $(TOP_SYNTH)/mgt_top.v $@
	cp $(ROOT)/constraints/mgt_top.sdc $(@D)/1_2_yosys.sdc

# Stages are redone when their inputs' content changes, the partition's views
# included, not their dates.
TOP_SYNTH_INPUTS = $(RTL) $(ROOT)/constraints/mgt_top.sdc $(TOOLS_DIR)/synth.tcl
TOP_LAYOUT_INPUTS = $(TOP_SYNTH)/mgt_top.v $(ROOT)/constraints/mgt_top.sdc \
    $(foreach view,lef _fast.lib _typical.lib _slow.lib,$(LOOKUP_VIEWS)/mgt_lookup$(subst lef,.lef,$(view))) \
    $(wildcard $(ROOT)/flow/mgt_top/*) $(wildcard $(ROOT)/flow/common/*) \
    $(TOOLS_DIR)/hooks/top_no_noise_cures.tcl $(TOOLS_DIR)/hooks/top_routed_repair.tcl
$(eval $(call content_stamp,$(BUILD)/mgt_top/stamps/synth.sha,$(TOP_SYNTH_INPUTS)))
$(eval $(call content_stamp,$(BUILD)/mgt_top/stamps/layout.sha,$(TOP_LAYOUT_INPUTS),$(TOP_SYNTH)/mgt_top.v $(LOOKUP_VIEWS)/mgt_lookup.lef))

mgt_top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) $(TOP_RESULTS)/3_4_place_resized.odb

mgt_top-report: mgt_top-place
	$(TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_report run

# openroad can't read laypnr's database, so the pictures go by DEF.
TOP_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
    $(LOOKUP_VIEWS)/mgt_lookup.lef

mgt_top-picture: mgt_top-place
	$(TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/write_placed_def.tcl \
	    RUN_LOG_NAME_STEM=3_4_write_def run
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/3_4_place_resized.def \
	    PICTURE_FILE=$(BUILD)/mgt_top/mgt_top_placed.png \
	    PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl

# Clock tree, routing and the final database
# Each stage goes on from the last one that make finds up to date.
mgt_top-cts: mgt_top-place
	$(TOP_FLOW) $(TOP_RESULTS)/4_cts.odb

mgt_top-grt: mgt_top-cts
	$(TOP_FLOW) $(TOP_RESULTS)/5_1_grt.odb

mgt_top-route: mgt_top-grt
	$(TOP_FLOW) $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc

# 6_final.def and 6_final.v are written by laypnr, the GDS by KLayout with
# the four partition copies merged in.
mgt_top-final: mgt_top-route | $(LOOKUP_GDS)
	$(TOP_FLOW) finish

mgt_top-routed-picture: mgt_top-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	    PICTURE_FILE=$(BUILD)/mgt_top/mgt_top_routed.png PICTURE_RESOLUTION=0.3 \
	    PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl

# Hand-off views of the routed top: LEF, and Liberty written one corner a
# laypnr session from an SDC without set_driving_cell, as for the partition
TOP_VIEWS = $(BUILD)/mgt_top/views

mgt_top-routed-views: mgt_top-final
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(ROOT)/constraints/mgt_top.sdc > $(TOP_VIEWS)/mgt_top.sdc
	for corner in fast typical slow; do \
	    $(TOP_FLOW) CORNERS=$$corner VIEW_SDC=$(TOP_VIEWS)/mgt_top.sdc \
	        'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(LOOKUP_VIEWS)/mgt_lookup_typical.lib' \
	        VIEWS_DIR=$(TOP_VIEWS) RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=6_views_$$corner run || exit 1; \
	done
