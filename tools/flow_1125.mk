# The 1.125 GHz grade with the team's tools
#
# Both levels are implemented in full on the updated kit (scripts/kit_update.py,
# `make kit`): gatesyn reads the derived Liberty with the banned cells on its
# don't-use list (SYNTH_KIT), and laypnr runs in OpenROAD-flow-scripts with
# the derived platform folder (GRADE_KIT). Each level has its own build
# folder, build/<level>_1125, its own SDC and flow folder, and its own RTL
# list: release 1.0's sources with the grade's own files from rtl/grade_1125
# in place of those of the same name.

include $(dir $(lastword $(MAKEFILE_LIST)))flow_eco.mk

GRADE_KIT = $(BUILD)/kit
GRADE_RTL_DIR = $(ROOT)/rtl/grade_1125
RTL_1125 = $(sort $(filter-out $(addprefix $(ROOT)/rtl/,$(notdir $(wildcard $(GRADE_RTL_DIR)/*.v))),$(RTL)) \
    $(wildcard $(GRADE_RTL_DIR)/*.v))
SLOW_LIBS_1125 = $(foreach vt,LVT RVT SLVT,$(wildcard $(GRADE_KIT)/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib)) \
    $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256,\
        $(GRADE_KIT)/asap7/lib/NLDM/$(macro).lib)
SYNTH_ENV_1125 = SYNTH_KIT=$(GRADE_KIT)
GRADE_FLOW_ARGS_1125 = GRADE_KIT=$(GRADE_KIT) GRADE_RTL="$(RTL_1125)"
GRADE_DEPS_1125 = $(GRADE_KIT)/done
GRADE_STAMPS_1125 = $(BUILD)/stamps/kit.sha
PICTURE_PLATFORM_1125 = $(GRADE_KIT)/asap7

$(eval $(call level_rules,mgt_lookup,_1125))

# Top of the 1.125 GHz grade
# gatesyn keeps mgt_lookup as a black box, and laypnr reads the grade's
# routed partition through its views (LEF and one Liberty a corner) and
# merges its GDS.
TOP_1125_SYNTH = $(BUILD)/mgt_top_1125/synth
TOP_1125_RESULTS = $(BUILD)/mgt_top_1125/results/asap7/mgt_top/base
TOP_1125_VIEWS = $(BUILD)/mgt_top_1125/views
LOOKUP_1125_GDS = $(mgt_lookup_1125_RESULTS)/6_final.gds
TOP_1125_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/mgt_top_1125/config.mk WORK_HOME=$(BUILD)/mgt_top_1125 \
    NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=/usr/local/bin/laypnr $(GRADE_FLOW_ARGS_1125) \
    SYNTH_NETLIST_FILES=$(TOP_1125_SYNTH)/mgt_top.v LOOKUP_VIEWS=$(mgt_lookup_1125_VIEWS) \
    LOOKUP_GDS=$(LOOKUP_1125_GDS) GLOBAL_ROUTE_EXTRA_TCL=$(TOOLS_DIR)/hooks/top_no_noise_cures.tcl \
    POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/hooks/top_routed_repair.tcl \
    -o $(TOP_1125_RESULTS)/1_2_yosys.v -o $(TOP_1125_RESULTS)/1_2_yosys.sdc

.PHONY: mgt_top_1125-synth mgt_top_1125-place mgt_top_1125-report mgt_top_1125-picture \
    mgt_top_1125-cts mgt_top_1125-grt mgt_top_1125-route mgt_top_1125-final \
    mgt_top_1125-routed-picture mgt_top_1125-routed-views

$(mgt_lookup_1125_VIEWS)/mgt_lookup.lef:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile mgt_lookup_1125-routed-views

mgt_top_1125-synth: $(TOP_1125_SYNTH)/mgt_top.v

$(TOP_1125_SYNTH)/mgt_top.v: $(BUILD)/mgt_top_1125/stamps/synth.sha
	mkdir -p $(@D)
	cd $(ROOT) && $(SYNTH_ENV_1125) gatesyn $(TOOLS_DIR)/synth.tcl mgt_top constraints/mgt_top_1125.sdc $(@D) $(THREADS) \
	    -blackbox mgt_lookup $(RTL_1125) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

$(TOP_1125_RESULTS)/1_2_yosys.v: $(BUILD)/mgt_top_1125/stamps/layout.sha
	mkdir -p $(@D)
	rm -f $(@D)/1_* $(@D)/2_* $(@D)/3_* $(@D)/4_* $(@D)/5_* $(@D)/6_*
	cp $(TOP_1125_SYNTH)/mgt_top.v $@
	cp $(ROOT)/constraints/mgt_top_1125.sdc $(@D)/1_2_yosys.sdc

TOP_1125_LAYOUT_INPUTS = $(TOP_1125_SYNTH)/mgt_top.v $(ROOT)/constraints/mgt_top_1125.sdc \
    $(foreach view,.lef _fast.lib _typical.lib _slow.lib,$(mgt_lookup_1125_VIEWS)/mgt_lookup$(view)) \
    $(wildcard $(ROOT)/flow/mgt_top/*) $(wildcard $(ROOT)/flow/mgt_top_1125/*) $(wildcard $(ROOT)/flow/common/*) \
    $(TOOLS_DIR)/hooks/top_no_noise_cures.tcl $(TOOLS_DIR)/hooks/top_routed_repair.tcl $(GRADE_STAMPS_1125)
$(eval $(call content_stamp,$(BUILD)/mgt_top_1125/stamps/synth.sha,$(RTL_1125) $(ROOT)/constraints/mgt_top_1125.sdc $(TOOLS_DIR)/synth.tcl $(GRADE_STAMPS_1125),$(GRADE_DEPS_1125)))
$(eval $(call content_stamp,$(BUILD)/mgt_top_1125/stamps/layout.sha,$(TOP_1125_LAYOUT_INPUTS),$(TOP_1125_SYNTH)/mgt_top.v $(mgt_lookup_1125_VIEWS)/mgt_lookup.lef))

mgt_top_1125-place: $(TOP_1125_RESULTS)/1_2_yosys.v
	$(TOP_1125_FLOW) $(TOP_1125_RESULTS)/3_4_place_resized.odb

mgt_top_1125-report: mgt_top_1125-place
	$(TOP_1125_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_report run

TOP_1125_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(wildcard $(GRADE_KIT)/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
    $(mgt_lookup_1125_VIEWS)/mgt_lookup.lef

mgt_top_1125-picture: mgt_top_1125-place
	$(TOP_1125_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/write_placed_def.tcl \
	    RUN_LOG_NAME_STEM=3_4_write_def run
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_1125_RESULTS)/3_4_place_resized.def \
	    PICTURE_FILE=$(BUILD)/mgt_top_1125/mgt_top_placed.png \
	    PICTURE_LEFS="$(TOP_1125_PICTURE_LEFS)" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl

mgt_top_1125-cts: mgt_top_1125-place
	$(TOP_1125_FLOW) $(TOP_1125_RESULTS)/4_cts.odb

mgt_top_1125-grt: mgt_top_1125-cts
	$(TOP_1125_FLOW) $(TOP_1125_RESULTS)/5_1_grt.odb

mgt_top_1125-route: mgt_top_1125-grt
	$(TOP_1125_FLOW) $(TOP_1125_RESULTS)/5_route.odb $(TOP_1125_RESULTS)/5_route.sdc

mgt_top_1125-final: mgt_top_1125-route | $(LOOKUP_1125_GDS)
	$(TOP_1125_FLOW) finish

mgt_top_1125-routed-picture: mgt_top_1125-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_1125_RESULTS)/6_final.def \
	    PICTURE_FILE=$(BUILD)/mgt_top_1125/mgt_top_routed.png PICTURE_RESOLUTION=0.3 \
	    PICTURE_LEFS="$(TOP_1125_PICTURE_LEFS)" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl

mgt_top_1125-routed-views: mgt_top_1125-final
	mkdir -p $(TOP_1125_VIEWS)
	grep -v set_driving_cell $(ROOT)/constraints/mgt_top_1125.sdc > $(TOP_1125_VIEWS)/mgt_top.sdc
	for corner in fast typical slow; do \
	    $(TOP_1125_FLOW) CORNERS=$$corner VIEW_SDC=$(TOP_1125_VIEWS)/mgt_top.sdc \
	        'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(mgt_lookup_1125_VIEWS)/mgt_lookup_typical.lib' \
	        VIEWS_DIR=$(TOP_1125_VIEWS) RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=6_views_$$corner run || exit 1; \
	done

$(LOOKUP_1125_GDS):
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile mgt_lookup_1125-final
