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
    early-lookup early-top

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
	    flat-timing flat-timing-eco targets-check targets-check-eco handoff

# Hand-off views of the routed levels
HANDOFF = $(BUILD)/handoff
.PHONY: handoff
handoff: mgt_lookup-final mgt_lookup-routed-views mgt_top-final mgt_top-routed-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/mgt_lookup $(HANDOFF)/mgt_top
	cp $(mgt_lookup_RESULTS)/6_final.gds $(HANDOFF)/mgt_lookup/mgt_lookup.gds
	cp $(mgt_lookup_RESULTS)/6_final.v $(HANDOFF)/mgt_lookup/mgt_lookup.v
	cp $(mgt_lookup_RESULTS)/6_final.spef $(HANDOFF)/mgt_lookup/mgt_lookup.spef
	cp $(BUILD)/mgt_lookup/views/mgt_lookup.lef $(BUILD)/mgt_lookup/views/mgt_lookup_*.lib \
	    $(HANDOFF)/mgt_lookup/
	cp constraints/mgt_lookup.sdc $(HANDOFF)/mgt_lookup/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/mgt_top/mgt_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/mgt_top/mgt_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/mgt_top/mgt_top.spef
	cp $(TOP_VIEWS)/mgt_top.lef $(TOP_VIEWS)/mgt_top_*.lib $(HANDOFF)/mgt_top/
	cp constraints/mgt_top.sdc $(HANDOFF)/mgt_top/
	cp flow/mgt_lookup/pins.tcl $(HANDOFF)/mgt_lookup/pins.tcl
	cp flow/mgt_top/pins.tcl $(HANDOFF)/mgt_top/pins.tcl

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
