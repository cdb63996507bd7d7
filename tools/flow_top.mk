# Top-level targets for mgt_top with the team's tools
#
# gatesyn synthesizes the top with the four partitions as black boxes, and
# laypnr places it in OpenROAD-flow-scripts with the partitions as hard
# macros. Their abstract and timing views are written here, one corner a
# laypnr session at SS, TT and FF, from the partition's resized placement.

include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

TOP_SYNTH = $(BUILD)/mgt_top/synth
TOP_RESULTS = $(BUILD)/mgt_top/results/asap7/mgt_top/base
LOOKUP_VIEWS = $(BUILD)/mgt_top/lookup_views
LOOKUP_PLACED = $(mgt_lookup_RESULTS)/3_4_place_resized.odb
TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/mgt_top/config.mk WORK_HOME=$(BUILD)/mgt_top \
    NUM_CORES=$(THREADS) OPENROAD_EXE=/usr/local/bin/laypnr \
    SYNTH_NETLIST_FILES=$(TOP_SYNTH)/mgt_top.v LOOKUP_VIEWS=$(LOOKUP_VIEWS) \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: mgt_lookup-views mgt_top-synth mgt_top-place mgt_top-report mgt_top-picture

# Partition views
# write_timing_model counts the driving cell of the clock port into every
# arc, so the views are written from a copy of the partition's SDC without
# set_driving_cell.
mgt_lookup-views: $(LOOKUP_VIEWS)/mgt_lookup.lef

$(LOOKUP_VIEWS)/mgt_lookup.lef: $(wildcard $(LOOKUP_PLACED)) $(ROOT)/constraints/mgt_lookup.sdc \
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

$(TOP_SYNTH)/mgt_top.v: $(RTL) $(ROOT)/constraints/mgt_top.sdc $(TOOLS_DIR)/synth.tcl
	mkdir -p $(@D)
	cd $(ROOT) && gatesyn $(TOOLS_DIR)/synth.tcl mgt_top constraints/mgt_top.sdc $(@D) $(THREADS) \
	    -blackbox mgt_lookup $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# Layout to the resized placement
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)/mgt_top.v $(ROOT)/constraints/mgt_top.sdc \
    $(LOOKUP_VIEWS)/mgt_lookup.lef $(wildcard $(ROOT)/flow/mgt_top/*) $(wildcard $(ROOT)/flow/common/*)
	mkdir -p $(@D)
	rm -f $(@D)/1_* $(@D)/2_* $(@D)/3_* $(@D)/4_* $(@D)/5_* $(@D)/6_*
	cp $(TOP_SYNTH)/mgt_top.v $@
	cp $(ROOT)/constraints/mgt_top.sdc $(@D)/1_2_yosys.sdc

mgt_top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) $(TOP_RESULTS)/3_4_place_resized.odb

mgt_top-report: mgt_top-place
	$(TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_report run

# openroad can't read laypnr's database, so the picture goes by DEF.
mgt_top-picture: mgt_top-place
	$(TOP_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/write_placed_def.tcl \
	    RUN_LOG_NAME_STEM=3_4_write_def run
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_RESULTS)/3_4_place_resized.def \
	    PICTURE_FILE=$(BUILD)/mgt_top/mgt_top_placed.png \
	    PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	        $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	        $(LOOKUP_VIEWS)/mgt_lookup.lef" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl
