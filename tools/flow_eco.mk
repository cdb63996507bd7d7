# ECO of each frozen level on the updated kit, with the team's tools
#
# The ECO runs in OpenROAD-flow-scripts as the variant "eco" of each level,
# with the derived kit as its platform folder. laypnr reads the frozen final
# database once to take the fill out (flow/eco/unfill.tcl), and again with
# the updated kit alone for the ECO itself (flow/eco/eco.tcl), whose routing
# and repair steps are laypnr's own commands in hooks/eco_route.tcl and
# hooks/eco_repair.tcl. The flow's own final report and GDS merge then write
# the ECO'd views.

include $(dir $(lastword $(MAKEFILE_LIST)))flow_top.mk

ECO_KIT = $(BUILD)/kit
ECO_INPUTS = $(wildcard $(ROOT)/flow/eco/*) $(wildcard $(ROOT)/flow/common/*) \
    $(TOOLS_DIR)/hooks/eco_route.tcl $(TOOLS_DIR)/hooks/eco_repair.tcl \
    $(ROOT)/constraints/$(1).sdc $(ROOT)/scripts/kit_update.py

define eco_rules
$(1)_ECO_RESULTS = $(BUILD)/$(1)/results/asap7/$(1)/eco
$(1)_ECO_VIEWS = $(BUILD)/$(1)/eco_views
$(1)_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/eco/$(1).mk WORK_HOME=$(BUILD)/$(1) ECO_KIT=$(ECO_KIT) \
    NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=/usr/local/bin/laypnr \
    FROZEN_ODB=$(BUILD)/$(1)/results/asap7/$(1)/base/6_final.odb \
    KIT_BANNED=$(ECO_KIT)/banned.txt ECO_ROUTE_TCL=$(TOOLS_DIR)/hooks/eco_route.tcl \
    ECO_REPAIR_TCL=$(TOOLS_DIR)/hooks/eco_repair.tcl $(2)

.PHONY: $(1)-eco $(1)-eco-views $(1)-eco-picture

# The ECO is redone when the frozen layout, the kit or its own scripts change.
$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/eco.sha,\
    $(BUILD)/$(1)/results/asap7/$(1)/base/6_final.def $(call ECO_INPUTS,$(1)) $(3),\
    $(BUILD)/$(1)/results/asap7/$(1)/base/6_final.def $(ECO_KIT)/done $(4)))

$(1)-eco: $$($(1)_ECO_RESULTS)/6_final.gds

$$($(1)_ECO_RESULTS)/6_final.gds: $(BUILD)/$(1)/stamps/eco.sha
	rm -rf $$($(1)_ECO_RESULTS) $(BUILD)/$(1)/logs/asap7/$(1)/eco
	mkdir -p $$($(1)_ECO_RESULTS)
	$$($(1)_ECO_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/unfill.tcl RUN_LOG_NAME_STEM=6_eco_unfill run
	$$($(1)_ECO_FLOW) RUN_SCRIPT=$(ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$$($(1)_ECO_FLOW) do-6_report
	$$($(1)_ECO_FLOW) do-gds

# Views of the ECO'd level, one laypnr session a corner, from an SDC without
# set_driving_cell, as for the frozen level, and written again only when
# their inputs change in content
$(1)-eco-views: $$($(1)_ECO_VIEWS)/views.sha

$$($(1)_ECO_VIEWS)/views.sha: $(BUILD)/$(1)/stamps/eco_views.sha
	rm -f $$@
	mkdir -p $$($(1)_ECO_VIEWS)
	grep -v set_driving_cell $(ROOT)/constraints/$(1).sdc > $$($(1)_ECO_VIEWS)/$(1).sdc
	for corner in fast typical slow; do \
	    $$($(1)_ECO_FLOW) CORNERS=$$$$corner VIEW_SDC=$$($(1)_ECO_VIEWS)/$(1).sdc \
	        VIEWS_DIR=$$($(1)_ECO_VIEWS) RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=6_views_$$$$corner run || exit 1; \
	done
	cp $(BUILD)/$(1)/stamps/eco_views.sha $$@

$$(eval $$(call content_stamp,$(BUILD)/$(1)/stamps/eco_views.sha,$$($(1)_ECO_RESULTS)/6_final.odb $$($(1)_ECO_RESULTS)/6_final.spef $(ROOT)/constraints/$(1).sdc $(ROOT)/flow/common/write_views.tcl,$(1)-eco))

$(1)-eco-picture: $(1)-eco
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)_ECO_RESULTS)/6_final.def \
	    PICTURE_FILE=$(BUILD)/$(1)/$(1)_eco.png PICTURE_RESOLUTION=$(5) \
	    PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	        $(wildcard $(ECO_KIT)/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(6)" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl
endef

$(eval $(call eco_rules,mgt_lookup,,,,0.16,\
    $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef))

# The top reads the ECO'd partition's views and GDS.
LOOKUP_ECO_VIEW_FILES = $(foreach view,.lef _fast.lib _typical.lib _slow.lib,$(mgt_lookup_ECO_VIEWS)/mgt_lookup$(view))
LOOKUP_ECO_GDS = $(mgt_lookup_ECO_RESULTS)/6_final.gds
LOOKUP_ECO_GDS_DIGEST = $(BUILD)/mgt_top/stamps/lookup_eco_gds.sha256
$(eval $(call eco_rules,mgt_top,\
    LOOKUP_VIEWS=$(mgt_lookup_ECO_VIEWS) LOOKUP_GDS=$(LOOKUP_ECO_GDS) \
    'TYPICAL_LIB_FILES=$$$$(TC_NLDM_LIB_FILES) $$$$(SRAM_LIBS) $(mgt_lookup_ECO_VIEWS)/mgt_lookup_typical.lib',\
    $(LOOKUP_ECO_VIEW_FILES) $(LOOKUP_ECO_GDS_DIGEST),\
    $(mgt_lookup_ECO_VIEWS)/mgt_lookup.lef $(LOOKUP_ECO_GDS_DIGEST),0.3,\
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
    $(mgt_lookup_ECO_VIEWS)/mgt_lookup.lef))

$(mgt_lookup_ECO_VIEWS)/mgt_lookup.lef:
	$(MAKE) --no-print-directory -f $(TOOLS_DIR)/flow_eco.mk mgt_lookup-eco-views

# Partition GDS digest
# A rebuilt GDS differs from the last one in its BGNLIB and BGNSTR dates
# alone, so the top's stamp takes a digest that leaves them out. The GDS is
# named in the recipe only, not as a prerequisite, so that the top's ECO
# cannot start the partition's.
PYTHON ?= python3

$(LOOKUP_ECO_GDS_DIGEST): FORCE $(mgt_lookup_ECO_VIEWS)/mgt_lookup.lef
	@mkdir -p $(@D)
	$(PYTHON) $(ROOT)/scripts/gds_digest.py $(LOOKUP_ECO_GDS) > $@.new
	@mv $@.new $@
