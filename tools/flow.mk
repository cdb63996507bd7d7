# Synthesis, layout and equivalence with the team's tools
#
# gatesyn synthesizes each level at SS, OpenROAD-flow-scripts lays it out
# with laypnr in OpenROAD's place, and eqcheck proves the placed netlist
# against the RTL. openroad itself only draws the pictures.

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(TOOLS_DIR)/..)
BUILD ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
LAYOUT_THREADS ?= 8
RTL = $(sort $(wildcard $(ROOT)/rtl/*.v))
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
    $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256,\
        $(NLDM)/$(macro).lib)
comma := ,
space := $(subst ,, )

# Release 1.0's grade: the RTL and the installed kit
PICTURE_PLATFORM = $(FLOW_HOME)/platforms/asap7

# Checksum stamp: $(1) the stamp, $(2) the files it stands for, $(3) those
# of them that are built here and must be made first. Releases built side by
# side each check the kit's stamp, so the new sum goes to a file of the
# shell's own before it replaces the stamp.
define content_stamp
$(1): FORCE $(3)
	@mkdir -p $$(@D)
	@cd / && sha256sum $(2) | sed 's|  .*/|  |' > $(1).new.$$$$$$$$ && \
	    if cmp -s $(1).new.$$$$$$$$ $(1); then rm $(1).new.$$$$$$$$; else mv $(1).new.$$$$$$$$ $(1); fi
endef

.PHONY: FORCE
FORCE:

define level_rules
# $(1) the level, $(2) the grade's suffix: empty for release 1.0, _1125 for
# the 1.125 GHz grade. A grade has its own build folder, RTL list, SDC, flow
# folder, kit and synthesis settings (RTL$(2), SLOW_LIBS$(2), SYNTH_ENV$(2),
# GRADE_FLOW_ARGS$(2), GRADE_DEPS$(2) and PICTURE_PLATFORM$(2)).
$(1)$(2)_SYNTH = $(BUILD)/$(1)$(2)/synth
$(1)$(2)_SDC_NAME = $(or $(SDC_NAME$(2)),$(1)$(2))
$(1)$(2)_RESULTS = $(BUILD)/$(1)$(2)/results/asap7/$(1)/base
$(1)$(2)_EQCHECK = $(realpath $(BUILD))/$(1)$(2)/eqcheck
$(1)$(2)_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/$(1)$(2)/config.mk WORK_HOME=$(BUILD)/$(1)$(2) \
    NUM_CORES=$(LAYOUT_THREADS) OPENROAD_EXE=/usr/local/bin/laypnr $(GRADE_FLOW_ARGS$(2)) \
    SYNTH_NETLIST_FILES=$$($(1)$(2)_SYNTH)/$(1).v \
    -o $$($(1)$(2)_RESULTS)/1_2_yosys.v -o $$($(1)$(2)_RESULTS)/1_2_yosys.sdc
$(1)$(2)_VIEWS = $(BUILD)/$(1)$(2)/views
$(1)$(2)_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $$(wildcard $(PICTURE_PLATFORM$(2))/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $$(wildcard $(PICTURE_PLATFORM$(2))/lef/fake*.lef)

.PHONY: $(1)$(2)-synth $(1)$(2)-place $(1)$(2)-report $(1)$(2)-picture $(1)$(2)-equivalence \
    $(1)$(2)-cts $(1)$(2)-grt $(1)$(2)-route $(1)$(2)-final $(1)$(2)-routed-picture $(1)$(2)-routed-views

# Synthesis
$(1)$(2)-synth: $$($(1)$(2)_SYNTH)/$(1).v

$$($(1)$(2)_SYNTH)/$(1).v: $(BUILD)/$(1)$(2)/stamps/synth.sha
	mkdir -p $$(@D)
	cd $(ROOT) && $(SYNTH_ENV$(2)) gatesyn $(TOOLS_DIR)/synth.tcl $(1) constraints/$$($(1)$(2)_SDC_NAME).sdc $$(@D) $(THREADS) \
	    $(RTL$(2)) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $$(@D)/synth.log

# Layout to the resized placement
# Any change of the netlist, settings or hooks starts the layout again. make
# is told to take the copied netlist as given (-o), which also keeps it from
# seeing that netlist change, so the older stages are removed here.
$$($(1)$(2)_RESULTS)/1_2_yosys.v: $(BUILD)/$(1)$(2)/stamps/layout.sha
	mkdir -p $$(@D)
	rm -f $$(@D)/1_* $$(@D)/2_* $$(@D)/3_* $$(@D)/4_* $$(@D)/5_* $$(@D)/6_*
	cp $$($(1)$(2)_SYNTH)/$(1).v $$@
	cp $(ROOT)/constraints/$$($(1)$(2)_SDC_NAME).sdc $$(@D)/1_2_yosys.sdc

# Stages are redone when their inputs' content changes, not their dates: each
# stamp holds the inputs' checksums and is rewritten only when they differ.
$$(eval $$(call content_stamp,$(BUILD)/$(1)$(2)/stamps/synth.sha,$(RTL$(2)) $(ROOT)/constraints/$$($(1)$(2)_SDC_NAME).sdc $(TOOLS_DIR)/synth.tcl $(GRADE_STAMPS$(2)),$(GRADE_DEPS$(2))))
$$(eval $$(call content_stamp,$(BUILD)/$(1)$(2)/stamps/layout.sha,$$($(1)$(2)_SYNTH)/$(1).v $(ROOT)/constraints/$$($(1)$(2)_SDC_NAME).sdc $(wildcard $(ROOT)/flow/$(1)/*) $(wildcard $(ROOT)/flow/common/*) $(if $(2),$(wildcard $(ROOT)/flow/$(1)$(2)/*) $(GRADE_STAMPS$(2))),$$($(1)$(2)_SYNTH)/$(1).v))

$(1)$(2)-place: $$($(1)$(2)_RESULTS)/1_2_yosys.v
	$$($(1)$(2)_FLOW) $$($(1)$(2)_RESULTS)/3_4_place_resized.odb

$(1)$(2)-report: $(1)$(2)-place
	$$($(1)$(2)_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/report_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_report run

# openroad can't read laypnr's database, so the picture goes by DEF.
$(1)$(2)-picture: $(1)$(2)-place
	$$($(1)$(2)_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/write_placed_def.tcl \
	    RUN_LOG_NAME_STEM=3_4_write_def run
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)$(2)_RESULTS)/3_4_place_resized.def \
	    PICTURE_FILE=$(BUILD)/$(1)$(2)/$(1)_placed.png \
	    PICTURE_LEFS="$$($(1)$(2)_PICTURE_LEFS)" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl

# Clock tree, routing and the final database
# Each stage goes on from the last one that make finds up to date.
$(1)$(2)-cts: $(1)$(2)-place
	$$($(1)$(2)_FLOW) $$($(1)$(2)_RESULTS)/4_cts.odb

$(1)$(2)-grt: $(1)$(2)-cts
	$$($(1)$(2)_FLOW) $$($(1)$(2)_RESULTS)/5_1_grt.odb

$(1)$(2)-route: $(1)$(2)-grt
	$$($(1)$(2)_FLOW) $$($(1)$(2)_RESULTS)/5_route.odb

# 6_final.def and 6_final.v are written by laypnr, the GDS by KLayout.
$(1)$(2)-final: $(1)$(2)-route
	$$($(1)$(2)_FLOW) finish

$(1)$(2)-routed-picture: $(1)$(2)-final
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$($(1)$(2)_RESULTS)/6_final.def \
	    PICTURE_FILE=$(BUILD)/$(1)$(2)/$(1)_routed.png PICTURE_RESOLUTION=0.16 \
	    PICTURE_LEFS="$$($(1)$(2)_PICTURE_LEFS)" \
	    openroad -no_splash -exit $(ROOT)/flow/common/picture.tcl

# Views of the routed level for the level above
# One laypnr session a corner, or every view gets the slow clock-to-output.
# write_timing_model counts the clock port's driving cell into every arc, so
# the SDC is read without set_driving_cell. The views are written again only
# when the routed database, its parasitics, the SDC or the script change in
# content, since the level above redoes its layout from newer views.
$(1)$(2)-routed-views: $$($(1)$(2)_VIEWS)/views.sha

$$($(1)$(2)_VIEWS)/views.sha: $(BUILD)/$(1)$(2)/stamps/views.sha
	rm -f $$@
	mkdir -p $$($(1)$(2)_VIEWS)
	grep -v set_driving_cell $(ROOT)/constraints/$$($(1)$(2)_SDC_NAME).sdc > $$($(1)$(2)_VIEWS)/$(1).sdc
	for corner in fast typical slow; do \
	    $$($(1)$(2)_FLOW) CORNERS=$$$$corner VIEW_SDC=$$($(1)$(2)_VIEWS)/$(1).sdc \
	        VIEWS_DIR=$$($(1)$(2)_VIEWS) RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=6_views_$$$$corner run || exit 1; \
	done
	cp $(BUILD)/$(1)$(2)/stamps/views.sha $$@

$$(eval $$(call content_stamp,$(BUILD)/$(1)$(2)/stamps/views.sha,$$($(1)$(2)_RESULTS)/6_final.odb $$($(1)$(2)_RESULTS)/6_final.spef $(ROOT)/constraints/$$($(1)$(2)_SDC_NAME).sdc $(ROOT)/flow/common/write_views.tcl,$(1)$(2)-final))

# Equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. Scan is
# held off and the stitched scan outputs are left out on both sides.
$(1)$(2)-equivalence: $(1)$(2)-place
	$$($(1)$(2)_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/write_placed_netlist.tcl \
	    RUN_LOG_NAME_STEM=3_4_write_netlist run
	rm -rf $$($(1)$(2)_EQCHECK) && mkdir -p $$($(1)$(2)_EQCHECK)/in
	cd $(ROOT) && gatesyn ref --top $(1) $$(foreach lib,$$(SLOW_LIBS$(2)),--lib $$(lib)) \
	    --remove-port scan_out --findings $$($(1)$(2)_EQCHECK)/in/findings.txt \
	    -o $$($(1)$(2)_EQCHECK)/in/ref.v $(RTL$(2))
	cp $$($(1)$(2)_RESULTS)/3_4_place_resized_unscanned.v $$($(1)$(2)_EQCHECK)/in/net.v
	cp -r $$($(1)$(2)_SYNTH)/stages $$($(1)$(2)_EQCHECK)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(1)'" \
	    "verilog_design2_top: '$(1)'" \
	    "liberty_files: [$$(subst $$(space),$$(comma)$$(space),$$(strip $$(SLOW_LIBS$(2))))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" > $$($(1)$(2)_EQCHECK)/job.yaml
	cd $$($(1)$(2)_EQCHECK) && eqcheck --config job.yaml
endef

$(eval $(call level_rules,mgt_lookup))
