# Sacele-MGT build
# `make ci` is the landing test; `make signoff` rebuilds every level from a
# clean checkout and runs the sign-off command and the project's own checks.

ROOT := $(abspath .)
BUILD ?= $(ROOT)/build
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

include tools/flow_top.mk

LOOKUP_PLACED_DEF = $(mgt_lookup_RESULTS)/3_4_place_resized.def

.PHONY: ci model-test cases-check function-lookup function-top early-lookup early-top \
        floorplan-check floorplan-check-test slvt-check reset-sim

# Reference model and generated cases
model-test:
	cd model && $(PYTHON) -m unittest -q test_model

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Bench, design and mutants at each level
function-lookup:
	signoff run signoff/mgt_lookup.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
	    --out $(BUILD)/signoff/function_mgt_lookup

function-top:
	signoff run signoff/mgt_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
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
    function-lookup function-top mgt_lookup-check mgt_lookup-check-test mgt_lookup-report mgt_lookup-eqcheck floorplan-check \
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
