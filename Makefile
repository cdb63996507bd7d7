# Sacele-MGT build
# `make ci` is the landing test; `make signoff` rebuilds every level from a
# clean checkout and runs the sign-off command and the project's own checks.

ROOT := $(abspath .)
BUILD ?= $(ROOT)/build
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

include tools/flow_eco.mk

LOOKUP_PLACED_DEF = $(mgt_lookup_RESULTS)/3_4_place_resized.def

.PHONY: ci model-test cases-check function-lookup function-top early-lookup early-top \
        floorplan-check floorplan-check-test slvt-check reset-sim

# Reference model and generated cases
model-test:
	cd model && $(PYTHON) -m unittest -q test_model

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Bench, design, coverage and mutants at each level
function-lookup:
	signoff run signoff/mgt_lookup.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_mgt_lookup

function-top:
	signoff run signoff/mgt_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD)/signoff/function_mgt_top

# Constraints and taps before routing
early-lookup: mgt_lookup-picture
	signoff run signoff/mgt_lookup.toml --early $(LOOKUP_PLACED_DEF) \
	    --out $(BUILD)/signoff/early_mgt_lookup

early-top: mgt_top-synth
	signoff run signoff/mgt_top.toml --early $(TOP_SYNTH)/mgt_top.v \
	    --out $(BUILD)/signoff/early_mgt_top

# Floorplan and scan targets of the placed partition
floorplan-check: mgt_lookup-picture
	$(PYTHON) scripts/check_floorplan.py mgt_lookup $(LOOKUP_PLACED_DEF)

floorplan-check-test:
	bash scripts/test_check_floorplan.sh

slvt-check: mgt_lookup-place
	$(PYTHON) scripts/slvt_share.py $(mgt_lookup_SYNTH)/mgt_lookup.v

# Landing steps, in order; .ci/run runs each and counts them
CI_STEPS = model-test cases-check floorplan-check-test slvt-check-test reset-sim \
    function-lookup function-top mgt_lookup-check mgt_lookup-check-test mgt_lookup-report mgt_lookup-equivalence floorplan-check \
    early-lookup early-top macro-reads-test

# Placed partition: unconstrained endpoints, constraints that match nothing,
# illegal macros and unconnected supplies stop the landing
mgt_lookup-check: mgt_lookup-place
	$(mgt_lookup_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_check run
	! grep -E "STA-0(363|366|473)|not found|does nothing" \
	    $(BUILD)/mgt_lookup/logs/asap7/mgt_lookup/base/3_4_check.log

# The same checks on a copy whose constraints name a missing pin and drop the
# output budgets: both must be found.
LOOKUP_BAD = $(BUILD)/mgt_lookup_bad
mgt_lookup-check-test: mgt_lookup-place
	rm -rf $(LOOKUP_BAD)
	mkdir -p $(LOOKUP_BAD)
	cp -r $(BUILD)/mgt_lookup/results $(LOOKUP_BAD)/
	sed -i '/set_output_delay/d' $(LOOKUP_BAD)/results/asap7/mgt_lookup/base/2_floorplan.sdc
	echo 'set_false_path -to [get_pins no_such_cell/D]' \
	    >> $(LOOKUP_BAD)/results/asap7/mgt_lookup/base/2_floorplan.sdc
	! $(mgt_lookup_FLOW) WORK_HOME=$(LOOKUP_BAD) RUN_SCRIPT=$(ROOT)/flow/common/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_check run > $(LOOKUP_BAD)/check.log 2>&1
	grep -q "PLACED CHECK FAIL: unconstrained endpoints" $(LOOKUP_BAD)/check.log
	grep -q "STA-0363" $(LOOKUP_BAD)/check.log

.PHONY: ci ci-steps slvt-check-test mgt_lookup-check mgt_lookup-check-test
ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

slvt-check-test:
	bash scripts/test_slvt_share.sh

reset-sim:
	bash tools/reset_sim.sh
	bash tools/reset_sim.sh --bad

# Flat timing across the hierarchy
# Both levels' netlists and parasitics from their full sign-off runs, the
# partition's read four times, in one session for each mode and corner. The
# ECO'd levels are timed with the updated kit's Liberty.
.PHONY: flat-timing flat-timing-eco
define flat_timing_recipe
	mkdir -p $(1)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/mgt_top.sdc \
	        FLAT_LIB_DIR=$(2) \
	        FLAT_TOP_NETLIST=$(3)/layout/final.v FLAT_TOP_SPEF=$(3)/parasitics/$$spef.spef \
	        FLAT_LOOKUP_NETLIST=$(4)/layout/final.v FLAT_LOOKUP_SPEF=$(4)/parasitics/$$spef.spef \
	            sta -no_splash -exit scripts/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1; \
	        grep -h "^Flat timing .*ps" $(1)/$${mode}_$$corner.log || tail -5 $(1)/$${mode}_$$corner.log; \
	    done; \
	done
	! grep -L "^Flat timing .*: PASS" $(1)/func_slow.log $(1)/func_fast.log \
	    $(1)/shift_slow.log $(1)/shift_fast.log | grep .
endef

flat-timing:
	$(call flat_timing_recipe,$(BUILD)/flat_timing,$(FLOW_HOME)/platforms/asap7/lib/NLDM,$(BUILD)/signoff/mgt_top_full,$(BUILD)/signoff/mgt_lookup_full)

flat-timing-eco:
	$(call flat_timing_recipe,$(BUILD)/flat_timing_eco,$(BUILD)/kit/asap7/lib/NLDM,$(BUILD)/signoff/mgt_top_eco_full,$(BUILD)/signoff/mgt_lookup_eco_full)

# Scan shift through every chain of the routed levels
.PHONY: scan-sim scan-sim-eco
scan-sim:
	bash tools/scan_sim.sh mgt_lookup
	bash tools/scan_sim.sh mgt_lookup --bad
	bash tools/scan_sim.sh mgt_top
	bash tools/scan_sim.sh mgt_top --bad

scan-sim-eco:
	SCAN_VARIANT=eco bash tools/scan_sim.sh mgt_lookup
	SCAN_VARIANT=eco bash tools/scan_sim.sh mgt_lookup --bad
	SCAN_VARIANT=eco bash tools/scan_sim.sh mgt_top
	SCAN_VARIANT=eco bash tools/scan_sim.sh mgt_top --bad

# Targets that sign-off does not measure, on the routed levels
.PHONY: targets-check targets-check-eco
targets-check:
	$(PYTHON) scripts/check_floorplan.py mgt_lookup $(mgt_lookup_RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py mgt_top $(TOP_RESULTS)/6_final.def \
	    LOOKUP_VIEWS=$(BUILD)/mgt_lookup/views
	$(PYTHON) scripts/slvt_share.py $(mgt_lookup_RESULTS)/6_final.def
	$(PYTHON) scripts/slvt_share.py $(TOP_RESULTS)/6_final.def

# After the ECO also: no banned instance in either level's layout and
# netlist, and every macro and partition where the frozen layout put it
targets-check-eco: kit
	$(PYTHON) scripts/check_floorplan.py mgt_lookup $(mgt_lookup_ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/check_floorplan.py mgt_top $(mgt_top_ECO_RESULTS)/6_final.def \
	    LOOKUP_VIEWS=$(mgt_lookup_ECO_VIEWS)
	$(PYTHON) scripts/slvt_share.py $(mgt_lookup_ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/slvt_share.py $(mgt_top_ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/banned_cells.py --banned $(KIT)/banned.txt \
	    $(mgt_lookup_ECO_RESULTS)/6_final.def $(mgt_lookup_ECO_RESULTS)/6_final.v \
	    $(mgt_top_ECO_RESULTS)/6_final.def $(mgt_top_ECO_RESULTS)/6_final.v
	$(PYTHON) scripts/macro_placement.py $(mgt_lookup_RESULTS)/6_final.def $(mgt_lookup_ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/macro_placement.py $(TOP_RESULTS)/6_final.def $(mgt_top_ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory banned-check-test macro-check-test

# Whole sign-off: every level from a clean checkout to GDS, the partition
# first, since the top's levels check reads the partition's own run
.PHONY: signoff signoff-lookup signoff-top
signoff-lookup: mgt_lookup-final mgt_lookup-routed-views
	signoff run signoff/mgt_lookup.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mgt_lookup_full

signoff-top: signoff-lookup mgt_top-final
	signoff run signoff/mgt_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mgt_top_full

# The ECO'd levels on the updated kit, each after its frozen level, the
# partition first again
.PHONY: signoff-lookup-eco signoff-top-eco
signoff-lookup-eco: kit mgt_lookup-final mgt_lookup-eco mgt_lookup-eco-views
	signoff run signoff/mgt_lookup_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mgt_lookup_eco_full

signoff-top-eco: signoff-lookup-eco mgt_top-final mgt_top-eco
	signoff run signoff/mgt_top_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mgt_top_eco_full

signoff:
	$(MAKE) -k signoff-top signoff-top-eco reset-sim scan-sim scan-sim-eco \
	    flat-timing flat-timing-eco targets-check targets-check-eco clock-report handoff

# Hand-off views of the routed levels, frozen and ECO'd, each in a folder of
# its own: GDS, LEF, Liberty at slow, typical and fast, the netlist, SPEF at
# each corner and the SDC of each mode (both as the level's sign-off run read
# them), the source SDC and the pin script that placed the pins.
HANDOFF = $(BUILD)/handoff
.PHONY: handoff

# $(1) level, $(2) folder, $(3) results, $(4) views, $(5) sign-off run
define handoff_level
	mkdir -p $(2)
	cp $(3)/6_final.gds $(2)/$(1).gds
	cp $(3)/6_final.v $(2)/$(1).v
	cp $(4)/$(1).lef $(4)/$(1)_slow.lib $(4)/$(1)_typical.lib $(4)/$(1)_fast.lib $(2)/
	for corner in SS TT FF; do \
	    cp $(5)/parasitics/$$corner.spef $(2)/$(1)_$$corner.spef || exit 1; \
	done
	for mode in func shift; do \
	    cp $(5)/timing/$$mode/SS/effective.sdc $(2)/$(1)_$$mode.sdc || exit 1; \
	done
	cp constraints/$(1).sdc $(2)/$(1).sdc
	cp flow/$(1)/pins.tcl $(2)/pins.tcl
endef

handoff: mgt_lookup-final mgt_lookup-routed-views mgt_top-final mgt_top-routed-views \
    mgt_lookup-eco mgt_lookup-eco-views mgt_top-eco mgt_top-eco-views
	rm -rf $(HANDOFF)
	$(call handoff_level,mgt_lookup,$(HANDOFF)/frozen/mgt_lookup,$(mgt_lookup_RESULTS),$(mgt_lookup_VIEWS),$(BUILD)/signoff/mgt_lookup_full)
	$(call handoff_level,mgt_top,$(HANDOFF)/frozen/mgt_top,$(TOP_RESULTS),$(TOP_VIEWS),$(BUILD)/signoff/mgt_top_full)
	$(call handoff_level,mgt_lookup,$(HANDOFF)/eco/mgt_lookup,$(mgt_lookup_ECO_RESULTS),$(mgt_lookup_ECO_VIEWS),$(BUILD)/signoff/mgt_lookup_eco_full)
	$(call handoff_level,mgt_top,$(HANDOFF)/eco/mgt_top,$(mgt_top_ECO_RESULTS),$(mgt_top_ECO_VIEWS),$(BUILD)/signoff/mgt_top_eco_full)

# Kit update
# Banned cells out of every view, M1 to M5 wire capacitance up by 12%
KIT = $(BUILD)/kit
KIT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
FROZEN_LOOKUP_DEF = $(mgt_lookup_RESULTS)/6_final.def
BANNED_LAYOUTS ?=
.PHONY: kit banned-check banned-check-test macro-check-test

kit: $(KIT)/done

$(eval $(call content_stamp,$(BUILD)/stamps/kit.sha,$(ROOT)/scripts/kit_update.py $(FLOW_HOME)/platforms/asap7/config.mk))

$(KIT)/done: $(BUILD)/stamps/kit.sha
	mkdir -p $(KIT)
	$(KIT_PYTHON) scripts/kit_update.py --out $(KIT) > $(KIT)/kit_update.log
	touch $@

banned-check: $(KIT)/done
	$(PYTHON) scripts/banned_cells.py --banned $(KIT)/banned.txt $(BANNED_LAYOUTS)

# The frozen partition holds FILLERxp5, so the check must fail on it
banned-check-test: $(KIT)/done
	$(PYTHON) scripts/banned_cells.py --banned $(KIT)/banned.txt $(FROZEN_LOOKUP_DEF) \
	    > $(KIT)/banned_frozen.log; test $$? -eq 1
	grep -q "FILLERxp5_ASAP7_75t_" $(KIT)/banned_frozen.log

# One macro moved by a site must fail, the frozen layout against itself must pass
MACRO_MOVED_DEF = $(BUILD)/macro_check/moved.def
macro-check-test:
	$(PYTHON) scripts/macro_placement.py $(FROZEN_LOOKUP_DEF) $(FROZEN_LOOKUP_DEF)
	mkdir -p $(dir $(MACRO_MOVED_DEF))
	$(PYTHON) -c "import re, sys; print(re.sub(r'(fakeregfile_\w+ \+ FIXED \( )(\d+)', \
	    lambda m: m.group(1) + str(int(m.group(2)) + 54), sys.stdin.read(), count=1), end='')" \
	    < $(FROZEN_LOOKUP_DEF) > $(MACRO_MOVED_DEF)
	$(PYTHON) scripts/macro_placement.py $(FROZEN_LOOKUP_DEF) $(MACRO_MOVED_DEF) \
	    > $(MACRO_MOVED_DEF).log; test $$? -eq 1
	grep -q "u_.*FIXED.*->" $(MACRO_MOVED_DEF).log

# Macro-read check
# Each copy of the RTL holds one read enable stuck at 1, as the mutants that
# the sign-off bench cannot see. Its idle run must fail on the read check.
MACRO_READS = $(BUILD)/macro_reads
MACRO_READS_BENCH = BENCH_CFLAGS=-O0 tb/run.sh
.PHONY: macro-reads-test

define stuck_read
	mkdir -p $(MACRO_READS)/$(1)
	cp -r rtl $(MACRO_READS)/$(1)/rtl
	sed -i "$(3)" $(MACRO_READS)/$(1)/rtl/$(2)
	if cmp -s rtl/$(2) $(MACRO_READS)/$(1)/rtl/$(2); then echo "$(1): sed changed nothing in rtl/$(2)"; exit 1; fi
	BENCH_BUILD=$(MACRO_READS)/$(1)/bench BENCH_RTL=$(MACRO_READS)/$(1)/rtl $(MACRO_READS_BENCH) idle; test $$? -eq 1
	grep -q "^BENCH FAIL" $(MACRO_READS)/$(1)/bench/idle.log
	grep -q "^ERROR .*macro read with no lookup that needs it" $(MACRO_READS)/$(1)/bench/idle.log
endef

macro-reads-test:
	rm -rf $(MACRO_READS)
	BENCH_BUILD=$(MACRO_READS)/clean/bench $(MACRO_READS_BENCH) idle
	grep -q "^macro reads checked [1-9]" $(MACRO_READS)/clean/bench/idle.log
	$(call stuck_read,pointer_read0,mgt_lookup_ingress.v,s/pointer_read\[0\] <= .*;/pointer_read[0] <= 1'b1;/)
	$(call stuck_read,pointer_read1,mgt_lookup_ingress.v,s/pointer_read\[1\] <= .*;/pointer_read[1] <= 1'b1;/)
	$(call stuck_read,entry_dense,mgt_lookup_pointer.v,s/wire entry_dense = .*;/wire entry_dense = 1'b1;/)

# Clock insertion delay and skew
# Both levels read flat from their sign-off runs, as for flat timing, one
# corner a session, frozen and ECO'd. Add TT with CLOCK_CORNERS="SS TT FF".
CLOCK_REPORT = $(BUILD)/clock_report
CLOCK_CORNERS ?= SS FF
.PHONY: clock-report clock-report-test

# $(1) variant, $(2) Liberty folder, $(3) top's run, $(4) partition's run
define clock_report_recipe
	mkdir -p $(CLOCK_REPORT)
	for corner in $(CLOCK_CORNERS); do \
	    log=$(CLOCK_REPORT)/$(1)_$$corner.log; \
	    CLOCK_CORNER=$$corner CLOCK_LIB_DIR=$(2) CLOCK_SDC=constraints/mgt_top.sdc \
	    CLOCK_TOP_NETLIST=$(3)/layout/final.v CLOCK_TOP_SPEF=$(3)/parasitics/$$corner.spef \
	    CLOCK_LOOKUP_NETLIST=$(4)/layout/final.v CLOCK_LOOKUP_SPEF=$(4)/parasitics/$$corner.spef \
	        sta -threads 4 -no_splash -exit scripts/clock_report.tcl > $$log 2>&1 \
	        || { tail -3 $$log; exit 1; }; \
	    sed -n '/^Clock arrival/,$$p' $$log; \
	done
endef

clock-report:
	$(call clock_report_recipe,frozen,$(FLOW_HOME)/platforms/asap7/lib/NLDM,$(BUILD)/signoff/mgt_top_full,$(BUILD)/signoff/mgt_lookup_full)
	$(call clock_report_recipe,eco,$(BUILD)/kit/asap7/lib/NLDM,$(BUILD)/signoff/mgt_top_eco_full,$(BUILD)/signoff/mgt_lookup_eco_full)

# A missing netlist must stop the report, and so must a macro clock branch
# cut in one partition
CLOCK_CUT_SDC = $(CLOCK_REPORT)/cut_branch.sdc
clock-report-test:
	mkdir -p $(CLOCK_REPORT)
	! CLOCK_CORNER=SS CLOCK_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM CLOCK_SDC=constraints/mgt_top.sdc \
	    CLOCK_TOP_NETLIST=$(BUILD)/signoff/mgt_top_full/layout/final.v \
	    CLOCK_TOP_SPEF=$(BUILD)/signoff/mgt_top_full/parasitics/SS.spef \
	    CLOCK_LOOKUP_NETLIST=$(CLOCK_REPORT)/no_such_netlist.v \
	    CLOCK_LOOKUP_SPEF=$(BUILD)/signoff/mgt_lookup_full/parasitics/SS.spef \
	    sta -threads 4 -no_splash -exit scripts/clock_report.tcl > $(CLOCK_REPORT)/missing_netlist.log 2>&1
	grep -q "cannot read file .*no_such_netlist.v" $(CLOCK_REPORT)/missing_netlist.log
	! grep -q "^Clock arrival" $(CLOCK_REPORT)/missing_netlist.log
	cp constraints/mgt_top.sdc $(CLOCK_CUT_SDC)
	echo 'set_disable_timing [get_cells u_lookup2/macro_clock_buffer_root]' >> $(CLOCK_CUT_SDC)
	! CLOCK_CORNER=SS CLOCK_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM CLOCK_SDC=$(CLOCK_CUT_SDC) \
	    CLOCK_TOP_NETLIST=$(BUILD)/signoff/mgt_top_full/layout/final.v \
	    CLOCK_TOP_SPEF=$(BUILD)/signoff/mgt_top_full/parasitics/SS.spef \
	    CLOCK_LOOKUP_NETLIST=$(BUILD)/signoff/mgt_lookup_full/layout/final.v \
	    CLOCK_LOOKUP_SPEF=$(BUILD)/signoff/mgt_lookup_full/parasitics/SS.spef \
	    sta -threads 4 -no_splash -exit scripts/clock_report.tcl > $(CLOCK_REPORT)/cut_branch.log 2>&1
	grep -E "clock_report.tcl: no (clock pins in group 'u_lookup2 macros'|core_clk arrival at u_lookup2/)" \
	    $(CLOCK_REPORT)/cut_branch.log
