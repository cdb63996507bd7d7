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

ci: model-test cases-check function-lookup function-top mgt_lookup-report mgt_lookup-eqcheck \
    early-lookup early-top floorplan-check floorplan-check-test
