# Revision D of the 1.125 GHz grade with the team's tools
#
# Revision D is the block top laid out again, with three repairs of its RTL,
# on revision B's floorplan, pins, spare islands, revision cell and chains,
# over revision C's partition. Its RTL list is revision C's with revision
# D's own files from rtl/revision_d in place of those of the same name,
# wherever those came from (rtl/ or rtl/revision_b).

REVISION_D_RTL_DIR = $(ROOT)/rtl/revision_d
REVISION_D_NAMES = $(notdir $(wildcard $(REVISION_D_RTL_DIR)/*.v))
RTL_1125d = $(sort $(foreach file,$(RTL_1125c),$(if $(filter $(REVISION_D_NAMES),$(notdir $(file))),,$(file))) \
    $(wildcard $(REVISION_D_RTL_DIR)/*.v))
GRADE_FLOW_ARGS_1125d = GRADE_KIT=$(GRADE_KIT) GRADE_RTL="$(RTL_1125d)"

# Constraints
# The grade's SDC followed by the macros' check derates, as one file, since
# synthesis and the flow each read a single SDC. It is written again only
# when either source changes in content.
TOP_1125d_SDC_SOURCES = $(ROOT)/constraints/mgt_top_1125.sdc $(ROOT)/constraints/macro_checks.sdc
TOP_1125d_SDC = $(BUILD)/mgt_top_1125d/constraints/mgt_top.sdc

$(eval $(call content_stamp,$(BUILD)/mgt_top_1125d/stamps/sdc.sha,$(TOP_1125d_SDC_SOURCES)))

$(TOP_1125d_SDC): $(BUILD)/mgt_top_1125d/stamps/sdc.sha
	mkdir -p $(@D)
	cat $(TOP_1125d_SDC_SOURCES) > $@

# Top of revision D
# Synthesis keeps the revision cell's tie cells, as revision B's, and
# laypnr reads revision C's routed partition through its views.
TOP_1125d_SYNTH = $(BUILD)/mgt_top_1125d/synth
TOP_1125d_RESULTS = $(BUILD)/mgt_top_1125d/results/asap7/mgt_top/base
TOP_1125d_VIEWS = $(BUILD)/mgt_top_1125d/views
LOOKUP_1125c_GDS = $(mgt_lookup_1125c_RESULTS)/6_final.gds
TOP_1125d_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/mgt_top_1125d/config.mk WORK_HOME=$(BUILD)/mgt_top_1125d \
    NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=/usr/local/bin/laypnr $(GRADE_FLOW_ARGS_1125d) \
    SYNTH_NETLIST_FILES=$(TOP_1125d_SYNTH)/mgt_top.v JOINED_SDC=$(TOP_1125d_SDC) \
    LOOKUP_VIEWS=$(mgt_lookup_1125c_VIEWS) LOOKUP_GDS=$(LOOKUP_1125c_GDS) \
    GLOBAL_ROUTE_EXTRA_TCL=$(TOOLS_DIR)/hooks/top_no_noise_cures.tcl \
    POST_DETAIL_ROUTE_TCL=$(TOOLS_DIR)/hooks/top_routed_repair.tcl \
    -o $(TOP_1125d_RESULTS)/1_2_yosys.v -o $(TOP_1125d_RESULTS)/1_2_yosys.sdc

.PHONY: mgt_top_1125d-synth mgt_top_1125d-place mgt_top_1125d-report mgt_top_1125d-picture \
    mgt_top_1125d-cts mgt_top_1125d-grt mgt_top_1125d-route mgt_top_1125d-final \
    mgt_top_1125d-routed-picture mgt_top_1125d-routed-views

$(mgt_lookup_1125c_VIEWS)/mgt_lookup.lef:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile mgt_lookup_1125c-routed-views

mgt_top_1125d-synth: $(TOP_1125d_SYNTH)/mgt_top.v

$(TOP_1125d_SYNTH)/mgt_top.v: $(BUILD)/mgt_top_1125d/stamps/synth.sha
	mkdir -p $(@D)
	cd $(ROOT) && $(SYNTH_ENV_1125b) SYNTH_KEEP_CELLS=u_regs.u_revision gatesyn $(TOOLS_DIR)/synth.tcl mgt_top \
	    $(TOP_1125d_SDC) $(@D) $(THREADS) \
	    -blackbox mgt_lookup $(RTL_1125d) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

$(TOP_1125d_RESULTS)/1_2_yosys.v: $(BUILD)/mgt_top_1125d/stamps/layout.sha
	mkdir -p $(@D)
	rm -f $(@D)/1_* $(@D)/2_* $(@D)/3_* $(@D)/4_* $(@D)/5_* $(@D)/6_*
	cp $(TOP_1125d_SYNTH)/mgt_top.v $@
	cp $(TOP_1125d_SDC) $(@D)/1_2_yosys.sdc

# The partition's GDS is merged only at the last stage, but a new one starts
# the layout again, as new views do, so that the stamps tell which partition
# a routed top was made with. A GDS merged again differs from the last in its
# BGNLIB and BGNSTR dates alone, so the stamp takes a digest without them.
LOOKUP_1125c_GDS_DIGEST = $(BUILD)/mgt_top_1125d/stamps/lookup_gds.digest

$(LOOKUP_1125c_GDS_DIGEST): FORCE | $(LOOKUP_1125c_GDS)
	@mkdir -p $(@D)
	@$(PYTHON) $(ROOT)/scripts/gds_digest.py $(LOOKUP_1125c_GDS) > $@.new.$$$$ && mv $@.new.$$$$ $@

TOP_1125d_LAYOUT_INPUTS = $(TOP_1125d_SYNTH)/mgt_top.v $(TOP_1125d_SDC_SOURCES) \
    $(foreach view,.lef _fast.lib _typical.lib _slow.lib,$(mgt_lookup_1125c_VIEWS)/mgt_lookup$(view)) $(LOOKUP_1125c_GDS_DIGEST) \
    $(wildcard $(ROOT)/flow/mgt_top/*) $(wildcard $(ROOT)/flow/mgt_top_1125/*) $(wildcard $(ROOT)/flow/mgt_top_1125b/*) \
    $(wildcard $(ROOT)/flow/mgt_top_1125d/*) $(wildcard $(ROOT)/flow/common/*) $(wildcard $(ROOT)/flow/revision_b/*) \
    $(TOOLS_DIR)/hooks/top_no_noise_cures.tcl $(TOOLS_DIR)/hooks/top_routed_repair.tcl $(GRADE_STAMPS_1125)
$(eval $(call content_stamp,$(BUILD)/mgt_top_1125d/stamps/synth.sha,$(RTL_1125d) $(TOP_1125d_SDC_SOURCES) $(TOOLS_DIR)/synth.tcl $(GRADE_STAMPS_1125),$(GRADE_DEPS_1125) $(TOP_1125d_SDC)))
$(eval $(call content_stamp,$(BUILD)/mgt_top_1125d/stamps/layout.sha,$(TOP_1125d_LAYOUT_INPUTS),$(TOP_1125d_SYNTH)/mgt_top.v $(TOP_1125d_SDC) $(mgt_lookup_1125c_VIEWS)/mgt_lookup.lef $(LOOKUP_1125c_GDS_DIGEST)))

mgt_top_1125d-place: $(TOP_1125d_RESULTS)/1_2_yosys.v
	$(TOP_1125d_FLOW) $(TOP_1125d_RESULTS)/3_4_place_resized.odb

mgt_top_1125d-report: mgt_top_1125d-place
	$(TOP_1125d_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_report run

TOP_1125d_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(wildcard $(GRADE_KIT)/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
    $(mgt_lookup_1125c_VIEWS)/mgt_lookup.lef

mgt_top_1125d-picture: mgt_top_1125d-place
	$(TOP_1125d_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/write_placed_def.tcl \
	    RUN_LOG_NAME_STEM=3_4_write_def run
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_1125d_RESULTS)/3_4_place_resized.def \
	    PICTURE_FILE=$(BUILD)/mgt_top_1125d/mgt_top_placed.png \
	    PICTURE_LEFS="$(TOP_1125d_PICTURE_LEFS)" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl

mgt_top_1125d-cts: mgt_top_1125d-place
	$(TOP_1125d_FLOW) $(TOP_1125d_RESULTS)/4_cts.odb

mgt_top_1125d-grt: mgt_top_1125d-cts
	$(TOP_1125d_FLOW) $(TOP_1125d_RESULTS)/5_1_grt.odb

mgt_top_1125d-route: mgt_top_1125d-grt
	$(TOP_1125d_FLOW) $(TOP_1125d_RESULTS)/5_route.odb $(TOP_1125d_RESULTS)/5_route.sdc

mgt_top_1125d-final: mgt_top_1125d-route
	$(TOP_1125d_FLOW) finish

mgt_top_1125d-routed-picture: mgt_top_1125d-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_1125d_RESULTS)/6_final.def \
	    PICTURE_FILE=$(BUILD)/mgt_top_1125d/mgt_top_routed.png PICTURE_RESOLUTION=0.3 \
	    PICTURE_LEFS="$(TOP_1125d_PICTURE_LEFS)" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl

mgt_top_1125d-routed-views: mgt_top_1125d-final
	mkdir -p $(TOP_1125d_VIEWS)
	grep -v set_driving_cell $(TOP_1125d_SDC) > $(TOP_1125d_VIEWS)/mgt_top.sdc
	for corner in fast typical slow; do \
	    $(TOP_1125d_FLOW) CORNERS=$$corner VIEW_SDC=$(TOP_1125d_VIEWS)/mgt_top.sdc \
	        'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(mgt_lookup_1125c_VIEWS)/mgt_lookup_typical.lib' \
	        VIEWS_DIR=$(TOP_1125d_VIEWS) RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=6_views_$$corner run || exit 1; \
	done
