# Sacele-MGT build
# `make ci` is the landing test; `make signoff` rebuilds every level from a
# clean checkout and runs the sign-off command and the project's own checks.

ROOT := $(abspath .)
BUILD ?= $(ROOT)/build
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

include tools/flow_1125.mk
include tools/flow_1125b.mk
include tools/flow_1125c.mk
include tools/flow_1125d.mk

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
    early-lookup early-top macro-reads-test \
    mgt_lookup_1125-check mgt_lookup_1125-report mgt_lookup_1125-equivalence floorplan-check-1125 early-lookup-1125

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

# The 1.125 GHz grade's partition, through the same checks
LOOKUP_1125_PLACED_DEF = $(mgt_lookup_1125_RESULTS)/3_4_place_resized.def
.PHONY: mgt_lookup_1125-check floorplan-check-1125 early-lookup-1125
mgt_lookup_1125-check: mgt_lookup_1125-place
	$(mgt_lookup_1125_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_check run
	! grep -E "STA-0(363|366|473)|not found|does nothing" \
	    $(BUILD)/mgt_lookup_1125/logs/asap7/mgt_lookup/base/3_4_check.log

floorplan-check-1125: kit mgt_lookup_1125-picture
	$(PYTHON) scripts/check_floorplan.py --flow mgt_lookup_1125 --outline $(LOOKUP_OUTLINE_1125) \
	    mgt_lookup $(LOOKUP_1125_PLACED_DEF) GRADE_KIT=$(GRADE_KIT)
	$(PYTHON) scripts/pin_script.py $(LOOKUP_1125_PLACED_DEF) --check flow/mgt_lookup_1125/pins_1_0.tcl

early-lookup-1125: mgt_lookup_1125-picture
	signoff run signoff/mgt_lookup_1125.toml --early $(LOOKUP_1125_PLACED_DEF) \
	    --out $(BUILD)/signoff/early_mgt_lookup_1125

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
	$(SIGNOFF_TOP_LOCK_A) signoff run signoff/mgt_top.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mgt_top_full

# The ECO'd levels on the updated kit, each after its frozen level, the
# partition first again
.PHONY: signoff-lookup-eco signoff-top-eco
signoff-lookup-eco: kit mgt_lookup-final mgt_lookup-eco mgt_lookup-eco-views
	signoff run signoff/mgt_lookup_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mgt_lookup_eco_full

signoff-top-eco: signoff-lookup-eco mgt_top-final mgt_top-eco
	$(SIGNOFF_TOP_LOCK_A) signoff run signoff/mgt_top_eco.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mgt_top_eco_full

# The 1.125 GHz grade on the updated kit, the partition first again
.PHONY: signoff-lookup-1125 signoff-top-1125
signoff-lookup-1125: kit mgt_lookup_1125-final mgt_lookup_1125-routed-views
	signoff run signoff/mgt_lookup_1125.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mgt_lookup_1125_full

signoff-top-1125: signoff-lookup-1125 mgt_top_1125-final
	$(SIGNOFF_TOP_LOCK_A) signoff run signoff/mgt_top_1125.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mgt_top_1125_full

# The releases are built side by side, each in its own build folders and
# with its own log in build/signoff_logs: release 1.0, release 1.1, release
# 1.2 and revision C's partition, then revision C's block, then the checks
# that read several releases and the hand-off. At most two sign-off runs of
# a top go at once, one for releases 1.0 and 1.1 and one for releases 1.2
# and 1.3, since each takes up to 9 GB in one process and eight processes.
SIGNOFF_LOGS = $(BUILD)/signoff_logs
SIGNOFF_TOP_LOCK_A = flock $(BUILD)/.signoff_top_a.lock
SIGNOFF_TOP_LOCK_B = flock $(BUILD)/.signoff_top_b.lock
SIGNOFF_1_0 = signoff-top signoff-top-eco reset-sim scan-sim scan-sim-eco flat-timing flat-timing-eco \
    targets-check targets-check-eco
SIGNOFF_1_1 = signoff-top-1125 reset-sim-1125 scan-sim-1125 flat-timing-1125 targets-check-1125
SIGNOFF_1_2 = signoff-top-1125b-eco reset-sim-1125b scan-sim-1125b flat-timing-1125b targets-check-1125b \
    bench-1125b bench-1125b-eco eco-irq-trial clock-report-1125b bench-1125c-reads-test \
    power-1125b power-profile-1125b traffic-window
SIGNOFF_1_3_LOOKUP = signoff-lookup-1125c bench-1125c bench-1125c-mutants-test power-profile-1125c \
    stage-activity-test power-stages-test
SIGNOFF_1_3 = signoff-top-1125c bench-1125c-block reset-sim-1125c scan-sim-1125c flat-timing-1125c-cts \
    flat-timing-1125c targets-check-1125c clock-report-1125c power-1125b-block \
    lef-compare-1125c port-cells-check view-arcs-1125c insertion-delay-1125c
SIGNOFF_1_4 = signoff-top-1125d bench-1125d-block reset-sim-1125d scan-sim-1125d flat-timing-1125d \
    targets-check-1125d clock-report-1125d top-repairs-test
SIGNOFF_LAST = clock-report macro-slack handoff
.PHONY: signoff
signoff:
	mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory kit
	status=0; \
	$(MAKE) -k $(SIGNOFF_1_0) > $(SIGNOFF_LOGS)/release_1_0.log 2>&1 & r10=$$!; \
	$(MAKE) -k $(SIGNOFF_1_1) > $(SIGNOFF_LOGS)/release_1_1.log 2>&1 & r11=$$!; \
	$(MAKE) -k $(SIGNOFF_1_2) > $(SIGNOFF_LOGS)/release_1_2.log 2>&1 & r12=$$!; \
	$(MAKE) -k $(SIGNOFF_1_3_LOOKUP) > $(SIGNOFF_LOGS)/release_1_3_lookup.log 2>&1 & r13=$$!; \
	wait $$r12 || status=1; \
	wait $$r13 || status=1; \
	$(MAKE) -k $(SIGNOFF_1_3) > $(SIGNOFF_LOGS)/release_1_3.log 2>&1 || status=1; \
	$(MAKE) -k $(SIGNOFF_1_4) > $(SIGNOFF_LOGS)/revision_d.log 2>&1 || status=1; \
	wait $$r10 || status=1; \
	wait $$r11 || status=1; \
	$(MAKE) -k $(SIGNOFF_LAST) > $(SIGNOFF_LOGS)/last.log 2>&1 || status=1; \
	for log in release_1_0 release_1_1 release_1_2 release_1_3_lookup release_1_3 revision_d last; do \
	    echo "== $$log"; grep -h "^SIGNOFF \|^make.*Error\|^Flat timing .*: \|^SCAN \|^LEF \|^Insertion" $(SIGNOFF_LOGS)/$$log.log; \
	done; \
	exit $$status

# Hand-off views of the routed levels, frozen, ECO'd, of the 1.125 GHz grade,
# of its revision B and of revision B's ECO'd top, each in a folder of its
# own: GDS, LEF, Liberty at slow, typical and fast, the netlist, SPEF at each
# corner and the SDC of each mode (both as the level's sign-off run read
# them), the source SDC and the pin script that placed the pins: release
# 1.0's pin constraints, and for the grade and revision B the place_pin
# script written from release 1.0's layout.
HANDOFF = $(BUILD)/handoff
.PHONY: handoff

# $(1) level, $(2) folder, $(3) results, $(4) views, $(5) sign-off run,
# $(6) the grade's suffix of the source SDC, empty for release 1.0,
# $(7) the script that placed the pins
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
	cp constraints/$(1)$(6).sdc $(2)/$(1).sdc
	cp $(7) $(2)/pins.tcl
endef

handoff: mgt_lookup-final mgt_lookup-routed-views mgt_top-final mgt_top-routed-views \
    mgt_lookup-eco mgt_lookup-eco-views mgt_top-eco mgt_top-eco-views \
    mgt_lookup_1125-final mgt_lookup_1125-routed-views mgt_top_1125-final mgt_top_1125-routed-views \
    mgt_lookup_1125b-final mgt_lookup_1125b-routed-views mgt_top_1125b-final mgt_top_1125b-routed-views \
    mgt_top_1125b-eco mgt_top_1125b-eco-views \
    mgt_lookup_1125c-final mgt_lookup_1125c-routed-views mgt_top_1125c-gds mgt_top_1125c-views \
    mgt_top_1125d-final mgt_top_1125d-routed-views
	rm -rf $(HANDOFF)
	$(call handoff_level,mgt_lookup,$(HANDOFF)/frozen/mgt_lookup,$(mgt_lookup_RESULTS),$(mgt_lookup_VIEWS),$(BUILD)/signoff/mgt_lookup_full,,flow/mgt_lookup/pins.tcl)
	$(call handoff_level,mgt_top,$(HANDOFF)/frozen/mgt_top,$(TOP_RESULTS),$(TOP_VIEWS),$(BUILD)/signoff/mgt_top_full,,flow/mgt_top/pins.tcl)
	$(call handoff_level,mgt_lookup,$(HANDOFF)/eco/mgt_lookup,$(mgt_lookup_ECO_RESULTS),$(mgt_lookup_ECO_VIEWS),$(BUILD)/signoff/mgt_lookup_eco_full,,flow/mgt_lookup/pins.tcl)
	$(call handoff_level,mgt_top,$(HANDOFF)/eco/mgt_top,$(mgt_top_ECO_RESULTS),$(mgt_top_ECO_VIEWS),$(BUILD)/signoff/mgt_top_eco_full,,flow/mgt_top/pins.tcl)
	$(call handoff_level,mgt_lookup,$(HANDOFF)/1125/mgt_lookup,$(mgt_lookup_1125_RESULTS),$(mgt_lookup_1125_VIEWS),$(SIGNOFF_LOOKUP_1125),_1125,flow/mgt_lookup_1125/pins_1_0.tcl)
	$(call handoff_level,mgt_top,$(HANDOFF)/1125/mgt_top,$(TOP_1125_RESULTS),$(TOP_1125_VIEWS),$(SIGNOFF_TOP_1125),_1125,flow/mgt_top_1125/pins_1_0.tcl)
	$(call handoff_level,mgt_lookup,$(HANDOFF)/1125b/mgt_lookup,$(mgt_lookup_1125b_RESULTS),$(mgt_lookup_1125b_VIEWS),$(SIGNOFF_LOOKUP_1125B),_1125,flow/mgt_lookup_1125/pins_1_0.tcl)
	$(call handoff_level,mgt_top,$(HANDOFF)/1125b/mgt_top,$(TOP_1125b_RESULTS),$(TOP_1125b_VIEWS),$(SIGNOFF_TOP_1125B),_1125,flow/mgt_top_1125/pins_1_0.tcl)
	$(call handoff_level,mgt_top,$(HANDOFF)/1125b_eco/mgt_top,$(ECO_IRQ_RESULTS),$(BUILD)/mgt_top_1125b/eco_irq_views,$(SIGNOFF_TOP_1125B_ECO),_1125,flow/mgt_top_1125/pins_1_0.tcl)
	$(call handoff_level,mgt_lookup,$(HANDOFF)/1125c/mgt_lookup,$(mgt_lookup_1125c_RESULTS),$(mgt_lookup_1125c_VIEWS),$(SIGNOFF_LOOKUP_1125C),_1125,flow/mgt_lookup_1125/pins_1_0.tcl)
	$(call handoff_level,mgt_top,$(HANDOFF)/1125c/mgt_top,$(TOP_1125C_RESULTS),$(TOP_1125C_VIEWS),$(SIGNOFF_TOP_1125C),_1125,flow/mgt_top_1125/pins_1_0.tcl)
	$(call handoff_level,mgt_top,$(HANDOFF)/1125d/mgt_top,$(TOP_1125d_RESULTS),$(TOP_1125d_VIEWS),$(SIGNOFF_TOP_1125D),_1125,flow/mgt_top_1125/pins_1_0.tcl)
	cp $(TOP_1125d_SDC) $(HANDOFF)/1125d/mgt_top/mgt_top.sdc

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
# corner a session, frozen, ECO'd and the 1.125 GHz grade. Add TT with
# CLOCK_CORNERS="SS TT FF".
CLOCK_REPORT = $(BUILD)/clock_report
CLOCK_CORNERS ?= SS FF
.PHONY: clock-report clock-report-test

# $(1) variant, $(2) Liberty folder, $(3) top's run, $(4) partition's run,
# $(5) the top's SDC
define clock_report_recipe
	mkdir -p $(CLOCK_REPORT)
	for corner in $(CLOCK_CORNERS); do \
	    log=$(CLOCK_REPORT)/$(1)_$$corner.log; \
	    CLOCK_CORNER=$$corner CLOCK_LIB_DIR=$(2) CLOCK_SDC=$(5) \
	    CLOCK_TOP_NETLIST=$(3)/layout/final.v CLOCK_TOP_SPEF=$(3)/parasitics/$$corner.spef \
	    CLOCK_LOOKUP_NETLIST=$(4)/layout/final.v CLOCK_LOOKUP_SPEF=$(4)/parasitics/$$corner.spef \
	        sta -threads 4 -no_splash -exit scripts/clock_report.tcl > $$log 2>&1 \
	        || { tail -3 $$log; exit 1; }; \
	    echo "$(1):"; \
	    sed -n '/^Clock arrival/,$$p' $$log; \
	done
endef

clock-report:
	$(call clock_report_recipe,frozen,$(FLOW_HOME)/platforms/asap7/lib/NLDM,$(BUILD)/signoff/mgt_top_full,$(BUILD)/signoff/mgt_lookup_full,constraints/mgt_top.sdc)
	$(call clock_report_recipe,eco,$(BUILD)/kit/asap7/lib/NLDM,$(BUILD)/signoff/mgt_top_eco_full,$(BUILD)/signoff/mgt_lookup_eco_full,constraints/mgt_top.sdc)
	$(call clock_report_recipe,1125,$(GRADE_KIT)/asap7/lib/NLDM,$(SIGNOFF_TOP_1125),$(SIGNOFF_LOOKUP_1125),constraints/mgt_top_1125.sdc)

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

# Worst paths of the four sign-off runs: func setup at SS and hold at FF as
# sign-off reported them, and the worst register-to-register and crossing
# setup at SS from a timing session of each run, with the flat figures at
# the top
WORST_PATHS = $(BUILD)/worst_paths
.PHONY: worst-paths worst-paths-test

# $(1) sign-off run, $(2) excerpt, $(3) flat timing log, if any
define worst_paths_recipe
	$(PYTHON) scripts/worst_paths.py $(BUILD)/signoff/$(1) $(if $(3),--flat $(3)) > $(WORST_PATHS)/paths_$(2).txt
	cp $(WORST_PATHS)/paths_$(2).txt runs/
endef

worst-paths:
	mkdir -p $(WORST_PATHS)
	$(call worst_paths_recipe,mgt_lookup_full,mgt_lookup_frozen)
	$(call worst_paths_recipe,mgt_lookup_eco_full,mgt_lookup_eco)
	$(call worst_paths_recipe,mgt_top_full,mgt_top_frozen,$(BUILD)/flat_timing/func_slow.log)
	$(call worst_paths_recipe,mgt_top_eco_full,mgt_top_eco,$(BUILD)/flat_timing_eco/func_slow.log)
	$(call worst_paths_recipe,mgt_lookup_1125_full,mgt_lookup_1125)
	$(call worst_paths_recipe,mgt_top_1125_full,mgt_top_1125,$(BUILD)/flat_timing_1125/func_slow.log)
	$(call worst_paths_recipe,mgt_lookup_1125b_full,mgt_lookup_1125b)
	$(call worst_paths_recipe,mgt_top_1125b_full,mgt_top_1125b,$(BUILD)/flat_timing_1125b/func_slow.log)
	$(call worst_paths_recipe,mgt_top_1125b_eco_full,mgt_top_1125b_eco,$(BUILD)/flat_timing_1125b_eco/func_slow.log)

# A missing setup report must stop the excerpt, and so must one that the
# timing session does not reproduce (its first slack changed)
WORST_BAD = $(WORST_PATHS)/bad_run
worst-paths-test:
	rm -rf $(WORST_BAD)
	mkdir -p $(WORST_BAD)/timing/func/SS $(WORST_BAD)/timing/func/FF
	for item in report.json layout parasitics liberty; do \
	    ln -s $(BUILD)/signoff/mgt_lookup_full/$$item $(WORST_BAD)/$$item || exit 1; \
	done
	cp $(BUILD)/signoff/mgt_lookup_full/timing/func/FF/hold.rpt $(WORST_BAD)/timing/func/FF/
	! $(PYTHON) scripts/worst_paths.py $(WORST_BAD) > $(WORST_PATHS)/missing_report.log 2>&1
	grep "^worst_paths: missing .*/SS/setup.rpt" $(WORST_PATHS)/missing_report.log
	sed '0,/slack (MET)/s/ [0-9.]*   slack (MET)/ 0.0400   slack (MET)/' \
	    $(BUILD)/signoff/mgt_lookup_full/timing/func/SS/setup.rpt > $(WORST_BAD)/timing/func/SS/setup.rpt
	! $(PYTHON) scripts/worst_paths.py $(WORST_BAD) > $(WORST_PATHS)/changed_slack.log 2>&1
	grep "^worst_paths: .*differ from" $(WORST_PATHS)/changed_slack.log

# Project checks of the 1.125 GHz grade
# The grade's own runs, built folders and SDC through release 1.0's scripts.
# A test may point the two sign-off runs elsewhere on the command line.
SIGNOFF_LOOKUP_1125 = $(BUILD)/signoff/mgt_lookup_1125_full
SIGNOFF_TOP_1125 = $(BUILD)/signoff/mgt_top_1125_full
.PHONY: flat-timing-1125 scan-sim-1125 targets-check-1125 rtl-1125 reset-sim-1125 bench-1125

# Flat timing on the updated kit at 888.89 ps
FLAT_TIMING_1125 = $(BUILD)/flat_timing_1125
flat-timing-1125:
	mkdir -p $(FLAT_TIMING_1125)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	        log=$(FLAT_TIMING_1125)/$${mode}_$$corner.log; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/mgt_top_1125.sdc \
	        FLAT_LIB_DIR=$(GRADE_KIT)/asap7/lib/NLDM \
	        FLAT_TOP_NETLIST=$(SIGNOFF_TOP_1125)/layout/final.v \
	        FLAT_TOP_SPEF=$(SIGNOFF_TOP_1125)/parasitics/$$spef.spef \
	        FLAT_LOOKUP_NETLIST=$(SIGNOFF_LOOKUP_1125)/layout/final.v \
	        FLAT_LOOKUP_SPEF=$(SIGNOFF_LOOKUP_1125)/parasitics/$$spef.spef \
	            sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	        grep -h "^Flat timing .*ps" $$log || tail -5 $$log; \
	    done; \
	done
	! grep -L "^Flat timing .*: PASS" $(FLAT_TIMING_1125)/func_slow.log $(FLAT_TIMING_1125)/func_fast.log \
	    $(FLAT_TIMING_1125)/shift_slow.log $(FLAT_TIMING_1125)/shift_fast.log | grep .

# Scan shift through every chain, 4 in the partition and 22 at the block pins
SCAN_1125 = $(ROOT)/build/checks/scan/base_1125
scan-sim-1125:
	SCAN_GRADE=1125 bash tools/scan_sim.sh mgt_lookup
	grep -q "^SCAN PASS: 4 chains" $(SCAN_1125)/mgt_lookup/sim.log
	SCAN_GRADE=1125 bash tools/scan_sim.sh mgt_lookup --bad
	SCAN_GRADE=1125 bash tools/scan_sim.sh mgt_top
	grep -q "^SCAN PASS: 22 chains" $(SCAN_1125)/mgt_top/sim.log
	SCAN_GRADE=1125 bash tools/scan_sim.sh mgt_top --bad

# Floorplan, SLVT share and banned cells of the routed levels
# Both outlines are release 1.0's, fixed, so the floorplan check holds the
# die and core to those numbers and only reports the partition's
# utilization. A run with the fixed core one site wider must fail on the
# outline.
LOOKUP_OUTLINE_1125 = 62.478 123.120 60.318 120.960
TOP_OUTLINE_1125 = 269.298 188.190 264.978 183.870
FLOORPLAN_1125 = $(BUILD)/checks/floorplan_1125
targets-check-1125: kit
	$(PYTHON) scripts/check_floorplan.py --flow mgt_lookup_1125 --outline $(LOOKUP_OUTLINE_1125) \
	    mgt_lookup $(mgt_lookup_1125_RESULTS)/6_final.def GRADE_KIT=$(GRADE_KIT)
	$(PYTHON) scripts/check_floorplan.py --flow mgt_top_1125 --outline $(TOP_OUTLINE_1125) \
	    mgt_top $(TOP_1125_RESULTS)/6_final.def LOOKUP_VIEWS=$(mgt_lookup_1125_VIEWS) GRADE_KIT=$(GRADE_KIT)
	$(PYTHON) scripts/slvt_share.py $(mgt_lookup_1125_RESULTS)/6_final.def
	$(PYTHON) scripts/slvt_share.py $(TOP_1125_RESULTS)/6_final.def
	$(PYTHON) scripts/banned_cells.py --banned $(KIT)/banned.txt \
	    $(mgt_lookup_1125_RESULTS)/6_final.def $(mgt_lookup_1125_RESULTS)/6_final.v \
	    $(TOP_1125_RESULTS)/6_final.def $(TOP_1125_RESULTS)/6_final.v
	mkdir -p $(FLOORPLAN_1125)
	! $(PYTHON) scripts/check_floorplan.py --flow mgt_lookup_1125 --outline 62.478 123.120 60.372 120.960 \
	    mgt_lookup $(mgt_lookup_1125_RESULTS)/6_final.def GRADE_KIT=$(GRADE_KIT) > $(FLOORPLAN_1125)/wide_core.log
	grep -q "^FAIL outline_fixed: .*(fixed 60.372 x 120.960)" $(FLOORPLAN_1125)/wide_core.log
	$(MAKE) --no-print-directory banned-check-test
	$(PYTHON) scripts/pin_script.py $(mgt_lookup_1125_RESULTS)/6_final.def --check flow/mgt_lookup_1125/pins_1_0.tcl
	$(PYTHON) scripts/pin_script.py $(TOP_1125_RESULTS)/6_final.def --check flow/mgt_top_1125/pins_1_0.tcl
	$(MAKE) --no-print-directory pins-check-test

# Release 1.0's pins: the grade's pin scripts are written from them, and a
# layout with one pin moved by a track must fail the comparison.
PINS_MOVED_DEF = $(BUILD)/checks/pins_1125/moved.def
.PHONY: pins-check-test
pins-check-test:
	mkdir -p $(dir $(PINS_MOVED_DEF))
	$(PYTHON) -c "import re, sys; print(re.sub(r'(- scan_in\[0\] \+ NET .*?(?:PLACED|FIXED) \( )(\d+)', \
	    lambda m: m.group(1) + str(int(m.group(2)) + 48), sys.stdin.read(), count=1, flags=re.S), end='')" \
	    < $(mgt_lookup_1125_RESULTS)/6_final.def > $(PINS_MOVED_DEF)
	! $(PYTHON) scripts/pin_script.py $(PINS_MOVED_DEF) --check flow/mgt_lookup_1125/pins_1_0.tcl \
	    > $(PINS_MOVED_DEF).log
	grep -q "^FAIL pins: 1 of 338 pins" $(PINS_MOVED_DEF).log

# The grade's RTL list in a folder laid out as rtl/
RTL_1125_COPY = $(BUILD)/rtl_1125
rtl-1125:
	rm -rf $(RTL_1125_COPY)
	mkdir -p $(RTL_1125_COPY)/rtl
	cp $(RTL_1125) $(RTL_1125_COPY)/rtl/
	cp -r rtl/macros $(RTL_1125_COPY)/rtl/macros

reset-sim-1125: rtl-1125
	RESET_RTL=$(RTL_1125_COPY)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125 bash tools/reset_sim.sh
	RESET_RTL=$(RTL_1125_COPY)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125 bash tools/reset_sim.sh --bad

# The locked testbench at 888.89 ps
# It compiles design.json's file list, so a grade file of a new name would
# be left out; the run stops on one instead.
bench-1125: rtl-1125
	for file in $(notdir $(RTL_1125)); do \
	    grep -q "\"rtl/$$file\"" design.json || { echo "bench-1125: rtl/$$file is not in design.json"; exit 1; }; \
	done
	BENCH_BUILD=$(BUILD)/bench_1125 BENCH_RTL=$(RTL_1125_COPY)/rtl PERIOD_NS=0.88889 tb/run.sh

# Slack by pipe stage of the grade: the partition at placement and at global
# route, the top at global route (its placement is timed before repair)
STAGE_SLACK_1125 = $(BUILD)/stage_slack_1125
.PHONY: stage-slack-1125
stage-slack-1125: mgt_lookup_1125-grt mgt_top_1125-grt
	mkdir -p $(STAGE_SLACK_1125)
	$(mgt_lookup_1125_FLOW) RUN_SCRIPT=$(ROOT)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=3_4_stage_slack run
	cp $(mgt_lookup_1125_RESULTS)/../../../../reports/asap7/mgt_lookup/base/stage_slack_3_4_place_resized.rpt \
	    $(STAGE_SLACK_1125)/mgt_lookup_placed.rpt
	STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=global_route \
	    $(mgt_lookup_1125_FLOW) RUN_SCRIPT=$(ROOT)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=5_1_stage_slack run
	cp $(mgt_lookup_1125_RESULTS)/../../../../reports/asap7/mgt_lookup/base/stage_slack_5_1_grt.rpt \
	    $(STAGE_SLACK_1125)/mgt_lookup_global_route.rpt
	STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=global_route \
	    $(TOP_1125_FLOW) RUN_SCRIPT=$(ROOT)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=5_1_stage_slack run
	cp $(TOP_1125_RESULTS)/../../../../reports/asap7/mgt_top/base/stage_slack_5_1_grt.rpt \
	    $(STAGE_SLACK_1125)/mgt_top_global_route.rpt

# Lookup-error interrupt
# The functional change of the metal-only ECO is a patch of revision B's RTL,
# of the testbench and of the reference model. make applies it to copies,
# laid out as the repository is (rtl/, tb/, model/, tests/cases), so the
# repository's own files stay as released.
ECO_IRQ = eco/lookup_error_irq
.PHONY: eco-irq-sources
eco-irq-sources: $(ECO_IRQ_SRC)/done

$(eval $(call content_stamp,$(BUILD)/eco_lookup_error_irq/sources.sha,$(RTL_1125b) $(wildcard $(ROOT)/rtl/macros/*.v) \
    $(wildcard $(ROOT)/tb/*) $(wildcard $(ROOT)/model/*.py) $(wildcard $(ROOT)/tests/cases/*.hex) $(wildcard $(ROOT)/$(ECO_IRQ)/*.patch)))

$(ECO_IRQ_SRC)/done: $(BUILD)/eco_lookup_error_irq/sources.sha
	rm -rf $(ECO_IRQ_SRC)
	mkdir -p $(ECO_IRQ_SRC)/rtl $(ECO_IRQ_SRC)/tests
	cp $(RTL_1125b) $(ECO_IRQ_SRC)/rtl/
	cp -r rtl/macros $(ECO_IRQ_SRC)/rtl/macros
	cp -r tb model $(ECO_IRQ_SRC)/
	cp -r tests/cases $(ECO_IRQ_SRC)/tests/cases
	for patch in $(sort $(wildcard $(ECO_IRQ)/*.patch)); do \
	    patch -d $(ECO_IRQ_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	touch $@

# Release 1.2: revision B of the 1.125 GHz grade and its metal-only ECO
# Revision B's partition in the landing test, as the grade's: placement
# checks, report, equivalence, floorplan and scan targets, early sign-off.
LOOKUP_1125B_PLACED_DEF = $(mgt_lookup_1125b_RESULTS)/3_4_place_resized.def
.PHONY: mgt_lookup_1125b-check floorplan-check-1125b early-lookup-1125b
mgt_lookup_1125b-check: mgt_lookup_1125b-place
	$(mgt_lookup_1125b_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_check run
	! grep -E "STA-0(363|366|473)|not found|does nothing" \
	    $(BUILD)/mgt_lookup_1125b/logs/asap7/mgt_lookup/base/3_4_check.log

floorplan-check-1125b: kit mgt_lookup_1125b-picture
	$(PYTHON) scripts/check_floorplan.py --flow mgt_lookup_1125b --outline $(LOOKUP_OUTLINE_1125) --chain-ends 10 \
	    mgt_lookup $(LOOKUP_1125B_PLACED_DEF) GRADE_KIT=$(GRADE_KIT)
	$(PYTHON) scripts/pin_script.py $(LOOKUP_1125B_PLACED_DEF) --check flow/mgt_lookup_1125/pins_1_0.tcl
	$(PYTHON) scripts/spare_report.py mgt_lookup $(LOOKUP_1125B_PLACED_DEF) > $(BUILD)/mgt_lookup_1125b/spares_placed.txt \
	    || { tail -12 $(BUILD)/mgt_lookup_1125b/spares_placed.txt; exit 1; }
	tail -1 $(BUILD)/mgt_lookup_1125b/spares_placed.txt

early-lookup-1125b: mgt_lookup_1125b-picture
	signoff run signoff/mgt_lookup_1125b.toml --early $(LOOKUP_1125B_PLACED_DEF) \
	    --out $(BUILD)/signoff/early_mgt_lookup_1125b

CI_STEPS += mgt_lookup_1125b-check mgt_lookup_1125b-report mgt_lookup_1125b-equivalence \
    floorplan-check-1125b early-lookup-1125b

# Sign-off, the partition first, then the top, then the ECO'd top
SIGNOFF_LOOKUP_1125B = $(BUILD)/signoff/mgt_lookup_1125b_full
SIGNOFF_TOP_1125B = $(BUILD)/signoff/mgt_top_1125b_full
SIGNOFF_TOP_1125B_ECO = $(BUILD)/signoff/mgt_top_1125b_eco_full
.PHONY: signoff-lookup-1125b signoff-top-1125b signoff-top-1125b-eco
signoff-lookup-1125b: kit mgt_lookup_1125b-final mgt_lookup_1125b-routed-views
	signoff run signoff/mgt_lookup_1125b.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LOOKUP_1125B)

signoff-top-1125b: signoff-lookup-1125b mgt_top_1125b-final
	$(SIGNOFF_TOP_LOCK_B) signoff run signoff/mgt_top_1125b.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_TOP_1125B)

signoff-top-1125b-eco: signoff-top-1125b eco-irq-sources mgt_top_1125b_eco-synth mgt_top_1125b-eco
	$(SIGNOFF_TOP_LOCK_B) signoff run signoff/mgt_top_1125b_eco.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_TOP_1125B_ECO)

# Revision B's RTL list in a folder laid out as rtl/
RTL_1125B_COPY = $(BUILD)/rtl_1125b
.PHONY: rtl-1125b reset-sim-1125b bench-1125b bench-1125b-eco
rtl-1125b:
	rm -rf $(RTL_1125B_COPY)
	mkdir -p $(RTL_1125B_COPY)/rtl
	cp $(RTL_1125b) $(RTL_1125B_COPY)/rtl/
	cp -r rtl/macros $(RTL_1125B_COPY)/rtl/macros

# Reset simulation of revision B's RTL and of the patched RTL
reset-sim-1125b: rtl-1125b eco-irq-sources
	RESET_RTL=$(RTL_1125B_COPY)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125b bash tools/reset_sim.sh
	RESET_RTL=$(RTL_1125B_COPY)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125b bash tools/reset_sim.sh --bad
	RESET_RTL=$(ECO_IRQ_SRC)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125b_eco bash tools/reset_sim.sh
	RESET_RTL=$(ECO_IRQ_SRC)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125b_eco bash tools/reset_sim.sh --bad

# The testbench at 888.89 ps on revision B's RTL, and the patched testbench
# on the patched RTL, where the check of the error-report registers against
# mask<p>_err at every core edge runs too; the patched model's own tests
bench-1125b: rtl-1125b
	BENCH_BUILD=$(BUILD)/bench_1125b BENCH_RTL_DIR=$(RTL_1125B_COPY)/rtl PERIOD_NS=0.88889 bash scripts/bench_copy.sh

bench-1125b-eco: eco-irq-sources
	cd $(ECO_IRQ_SRC)/model && $(PYTHON) -m unittest -q test_model
	BENCH_BUILD=$(BUILD)/bench_1125b_eco BENCH_TB=$(ECO_IRQ_SRC)/tb BENCH_RTL_DIR=$(ECO_IRQ_SRC)/rtl \
	    BENCH_CASES=$(ECO_IRQ_SRC)/tests/cases PERIOD_NS=0.88889 bash scripts/bench_copy.sh

# Scan shift through every chain: 4 in the partition, 22 at the block pins,
# on revision B and on the ECO'd top with revision B's partition
SCAN_1125B = $(ROOT)/build/checks/scan
.PHONY: scan-sim-1125b
scan-sim-1125b:
	SCAN_GRADE=1125b bash tools/scan_sim.sh mgt_lookup
	grep -q "^SCAN PASS: 4 chains" $(SCAN_1125B)/base_1125b/mgt_lookup/sim.log
	SCAN_GRADE=1125b bash tools/scan_sim.sh mgt_lookup --bad
	SCAN_GRADE=1125b bash tools/scan_sim.sh mgt_top
	grep -q "^SCAN PASS: 22 chains" $(SCAN_1125B)/base_1125b/mgt_top/sim.log
	SCAN_GRADE=1125b bash tools/scan_sim.sh mgt_top --bad
	SCAN_GRADE=1125b SCAN_VARIANT=eco_irq SCAN_LOOKUP_VARIANT=base bash tools/scan_sim.sh mgt_top
	grep -q "^SCAN PASS: 22 chains" $(SCAN_1125B)/eco_irq_1125b/mgt_top/sim.log
	SCAN_GRADE=1125b SCAN_VARIANT=eco_irq SCAN_LOOKUP_VARIANT=base bash tools/scan_sim.sh mgt_top --bad

# Flat timing across the hierarchy, revision B and the ECO'd top
.PHONY: flat-timing-1125b
define flat_timing_1125_recipe
	mkdir -p $(1)
	for mode in func shift; do \
	    for corner in slow fast; do \
	        spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	        log=$(1)/$${mode}_$$corner.log; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/mgt_top_1125.sdc \
	        FLAT_LIB_DIR=$(GRADE_KIT)/asap7/lib/NLDM \
	        FLAT_TOP_NETLIST=$(2)/layout/final.v FLAT_TOP_SPEF=$(2)/parasitics/$$spef.spef \
	        FLAT_LOOKUP_NETLIST=$(3)/layout/final.v FLAT_LOOKUP_SPEF=$(3)/parasitics/$$spef.spef \
	            sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	        grep -h "^Flat timing .*ps" $$log || tail -5 $$log; \
	    done; \
	done
	! grep -L "^Flat timing .*: PASS" $(1)/func_slow.log $(1)/func_fast.log \
	    $(1)/shift_slow.log $(1)/shift_fast.log | grep .
endef

flat-timing-1125b:
	$(call flat_timing_1125_recipe,$(BUILD)/flat_timing_1125b,$(SIGNOFF_TOP_1125B),$(SIGNOFF_LOOKUP_1125B))
	$(call flat_timing_1125_recipe,$(BUILD)/flat_timing_1125b_eco,$(SIGNOFF_TOP_1125B_ECO),$(SIGNOFF_LOOKUP_1125B))

# Floorplan, scan, pins, SLVT, banned cells and spares of the routed levels.
# Every chain ends within 10 um of its pins, and every register lies within
# 20 um of a spare island; the top's region west holds at least 60 spare
# gates, two AO22 among them, and 4 spare flops on cfg_clk. The spare report
# must fail on release 1.1's layouts, which have no spares.
TOP_1125B_ECO_DEF = $(ECO_IRQ_RESULTS)/6_final.def
TOP_1125B_REGIONS = --regions-log $(BUILD)/mgt_top_1125b/logs/asap7/mgt_top/base/2_2_floorplan_macro.log
SPARES_1125B = $(BUILD)/checks/spares_1125b
.PHONY: targets-check-1125b spare-report-1125b spare-report-test
targets-check-1125b: kit
	$(PYTHON) scripts/check_floorplan.py --flow mgt_lookup_1125b --outline $(LOOKUP_OUTLINE_1125) --chain-ends 10 \
	    mgt_lookup $(mgt_lookup_1125b_RESULTS)/6_final.def GRADE_KIT=$(GRADE_KIT)
	for def in $(TOP_1125b_RESULTS)/6_final.def $(TOP_1125B_ECO_DEF); do \
	    $(PYTHON) scripts/check_floorplan.py --flow mgt_top_1125b --outline $(TOP_OUTLINE_1125) --chain-ends 10 \
	        mgt_top $$def LOOKUP_VIEWS=$(mgt_lookup_1125b_VIEWS) GRADE_KIT=$(GRADE_KIT) || exit 1; \
	done
	for def in $(mgt_lookup_1125b_RESULTS)/6_final.def $(TOP_1125b_RESULTS)/6_final.def $(TOP_1125B_ECO_DEF); do \
	    $(PYTHON) scripts/slvt_share.py $$def || exit 1; \
	done
	$(PYTHON) scripts/banned_cells.py --banned $(KIT)/banned.txt \
	    $(mgt_lookup_1125b_RESULTS)/6_final.def $(mgt_lookup_1125b_RESULTS)/6_final.v \
	    $(TOP_1125b_RESULTS)/6_final.def $(TOP_1125b_RESULTS)/6_final.v \
	    $(TOP_1125B_ECO_DEF) $(ECO_IRQ_RESULTS)/6_final.v
	$(PYTHON) scripts/pin_script.py $(mgt_lookup_1125b_RESULTS)/6_final.def --check flow/mgt_lookup_1125/pins_1_0.tcl
	$(PYTHON) scripts/pin_script.py $(TOP_1125b_RESULTS)/6_final.def --check flow/mgt_top_1125/pins_1_0.tcl
	$(PYTHON) scripts/pin_script.py $(TOP_1125B_ECO_DEF) --check flow/mgt_top_1125/pins_1_0.tcl
	$(PYTHON) scripts/macro_placement.py $(TOP_1125b_RESULTS)/6_final.def $(TOP_1125B_ECO_DEF)
	$(MAKE) --no-print-directory spare-report-1125b spare-report-test

spare-report-1125b:
	mkdir -p $(SPARES_1125B)
	$(PYTHON) scripts/spare_report.py mgt_lookup $(mgt_lookup_1125b_RESULTS)/6_final.def \
	    > $(SPARES_1125B)/mgt_lookup.txt || { tail -12 $(SPARES_1125B)/mgt_lookup.txt; exit 1; }
	$(PYTHON) scripts/spare_report.py mgt_top $(TOP_1125b_RESULTS)/6_final.def $(TOP_1125B_REGIONS) \
	    --west-gates 60 --west-ao22 2 --west-cfg-flops 4 \
	    > $(SPARES_1125B)/mgt_top.txt || { tail -12 $(SPARES_1125B)/mgt_top.txt; exit 1; }
	$(PYTHON) scripts/spare_report.py mgt_top $(TOP_1125B_ECO_DEF) $(TOP_1125B_REGIONS) --eco \
	    > $(SPARES_1125B)/mgt_top_eco.txt || { tail -12 $(SPARES_1125B)/mgt_top_eco.txt; exit 1; }
	tail -n 1 $(SPARES_1125B)/mgt_lookup.txt $(SPARES_1125B)/mgt_top.txt $(SPARES_1125B)/mgt_top_eco.txt

spare-report-test:
	bash tests/cases/spares/run_test.sh
	mkdir -p $(SPARES_1125B)
	! $(PYTHON) scripts/spare_report.py mgt_top $(TOP_1125_RESULTS)/6_final.def > $(SPARES_1125B)/release_1_1.txt
	grep -q "^FAIL spares_present: no spare cell" $(SPARES_1125B)/release_1_1.txt

# Clock report of revision B and of the ECO'd top
.PHONY: clock-report-1125b
clock-report-1125b:
	$(call clock_report_recipe,1125b,$(GRADE_KIT)/asap7/lib/NLDM,$(SIGNOFF_TOP_1125B),$(SIGNOFF_LOOKUP_1125B),constraints/mgt_top_1125.sdc)
	$(call clock_report_recipe,1125b_eco,$(GRADE_KIT)/asap7/lib/NLDM,$(SIGNOFF_TOP_1125B_ECO),$(SIGNOFF_LOOKUP_1125B),constraints/mgt_top_1125.sdc)

# Pictures of revision B's routed levels with the spare islands marked
.PHONY: spare-pictures-1125b
spare-pictures-1125b:
	$(KIT_PYTHON) scripts/spare_picture.py $(mgt_lookup_1125b_RESULTS)/6_final.def $(BUILD)/mgt_lookup_1125b/spares.png --width 400
	$(KIT_PYTHON) scripts/spare_picture.py $(TOP_1125b_RESULTS)/6_final.def $(BUILD)/mgt_top_1125b/spares.png \
	    --lef $(mgt_lookup_1125b_VIEWS)/mgt_lookup.lef --width 1100

# Slack of the paths into the registers that the metal-only ECO drives, flat
# at SS and FF in func
ECO_IRQ_PATHS = $(BUILD)/eco_lookup_error_irq/paths
.PHONY: eco-irq-paths
eco-irq-paths:
	mkdir -p $(ECO_IRQ_PATHS)
	$(ECO_IRQ_MAP) map --def-file $(TOP_1125b_RESULTS)/6_final.def --lef $(mgt_lookup_1125b_VIEWS)/mgt_lookup.lef \
	    --revision 0x02 --avoid eco/lookup_error_irq/avoid.txt --out-tcl $(ECO_IRQ_PATHS)/edits.tcl \
	    --out-nets $(ECO_IRQ_PATHS)/nets.txt --out-branches $(ECO_IRQ_PATHS)/branches.txt \
	    --out-report $(ECO_IRQ_PATHS)/map.txt --out-endpoints $(ECO_IRQ_PATHS)/endpoints.txt > $(ECO_IRQ_PATHS)/map.log
	cmp $(ECO_IRQ_PATHS)/edits.tcl $(ECO_IRQ_RESULTS)/eco_edits.tcl
	for corner in slow fast; do \
	    spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	    FLAT_ENDPOINTS=$(ECO_IRQ_PATHS)/endpoints.txt FLAT_MODE=func FLAT_CORNER=$$corner \
	    FLAT_SDC=constraints/mgt_top_1125.sdc FLAT_LIB_DIR=$(GRADE_KIT)/asap7/lib/NLDM \
	    FLAT_TOP_NETLIST=$(SIGNOFF_TOP_1125B_ECO)/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_TOP_1125B_ECO)/parasitics/$$spef.spef \
	    FLAT_LOOKUP_NETLIST=$(SIGNOFF_LOOKUP_1125B)/layout/final.v FLAT_LOOKUP_SPEF=$(SIGNOFF_LOOKUP_1125B)/parasitics/$$spef.spef \
	        sta -no_splash -exit scripts/flat_timing.tcl > $(ECO_IRQ_PATHS)/$$corner.log 2>&1 || exit 1; \
	    echo "$$corner:"; grep -h "^Changed endpoint" $(ECO_IRQ_PATHS)/$$corner.log; \
	done

# Release 1.3: revision C of the 1.125 GHz grade
# Revision C's partition in the landing test: placement checks, report,
# equivalence, floorplan, pins and spares, early sign-off, and the testbench
# on its RTL with the gated-clock probes.
LOOKUP_1125C_PLACED_DEF = $(mgt_lookup_1125c_RESULTS)/3_4_place_resized.def
.PHONY: mgt_lookup_1125c-check floorplan-check-1125c early-lookup-1125c
mgt_lookup_1125c-check: mgt_lookup_1125c-place
	$(mgt_lookup_1125c_FLOW) RUN_SCRIPT=$(ROOT)/flow/common/check_placed.tcl \
	    RUN_LOG_NAME_STEM=3_4_check run
	! grep -E "STA-0(363|366|473)|not found|does nothing" \
	    $(BUILD)/mgt_lookup_1125c/logs/asap7/mgt_lookup/base/3_4_check.log

floorplan-check-1125c: kit mgt_lookup_1125c-picture
	$(PYTHON) scripts/check_floorplan.py --flow mgt_lookup_1125c --outline $(LOOKUP_OUTLINE_1125) --chain-ends 10 \
	    mgt_lookup $(LOOKUP_1125C_PLACED_DEF) GRADE_KIT=$(GRADE_KIT)
	$(PYTHON) scripts/pin_script.py $(LOOKUP_1125C_PLACED_DEF) --check flow/mgt_lookup_1125/pins_1_0.tcl
	$(PYTHON) scripts/spare_report.py mgt_lookup $(LOOKUP_1125C_PLACED_DEF) > $(BUILD)/mgt_lookup_1125c/spares_placed.txt \
	    || { tail -12 $(BUILD)/mgt_lookup_1125c/spares_placed.txt; exit 1; }
	tail -1 $(BUILD)/mgt_lookup_1125c/spares_placed.txt

early-lookup-1125c: mgt_lookup_1125c-picture
	signoff run signoff/mgt_lookup_1125c.toml --early $(LOOKUP_1125C_PLACED_DEF) \
	    --out $(BUILD)/signoff/early_mgt_lookup_1125c

CI_STEPS += mgt_lookup_1125c-check mgt_lookup_1125c-report mgt_lookup_1125c-equivalence \
    floorplan-check-1125c early-lookup-1125c bench-1125c bench-1125c-reads-test \
    lef-compare-test power-profile-test traffic-window-test power-stages-test sync-order-test

# Revision C's RTL list in a folder laid out as rtl/, and the block's
# sources: the patched RTL, testbench and model of the lookup-error
# interrupt with revision C's partition files in place
RTL_1125C_COPY = $(BUILD)/rtl_1125c
REVISION_C_BLOCK_SRC = $(BUILD)/revision_c_block/src
GATED_READS = tests/revision_c/mgt_tb_reads_gated.sv
ISOLATION_CHECK = tests/revision_c/mgt_tb_isolation.sv
SYNC_ORDER_CHECK = tests/revision_c/mgt_tb_sync_order.sv
.PHONY: rtl-1125c revision-c-block-sources bench-1125c bench-1125c-reads-test bench-1125c-block reset-sim-1125c
rtl-1125c:
	rm -rf $(RTL_1125C_COPY)
	mkdir -p $(RTL_1125C_COPY)/rtl
	cp $(RTL_1125c) $(RTL_1125C_COPY)/rtl/
	cp -r rtl/macros $(RTL_1125C_COPY)/rtl/macros

revision-c-block-sources: eco-irq-sources
	rm -rf $(REVISION_C_BLOCK_SRC)
	mkdir -p $(dir $(REVISION_C_BLOCK_SRC))
	cp -r $(ECO_IRQ_SRC) $(REVISION_C_BLOCK_SRC)
	rm -f $(REVISION_C_BLOCK_SRC)/done
	cp $(wildcard $(REVISION_C_RTL_DIR)/*.v) $(REVISION_C_BLOCK_SRC)/rtl/

# The testbench at 888.89 ps on revision C's RTL, with the macro-read probes
# on the core clock and the check that every gated macro clock rises in
# exactly the cycles that its enable asks for. On revision B's RTL, whose
# macro clocks run every cycle, that check must fail.
bench-1125c: rtl-1125c
	BENCH_BUILD=$(BUILD)/bench_1125c BENCH_RTL_DIR=$(RTL_1125C_COPY)/rtl BENCH_READS=$(GATED_READS) \
	    BENCH_EXTRA=$(ISOLATION_CHECK) PERIOD_NS=0.88889 bash scripts/bench_copy.sh

bench-1125c-reads-test: rtl-1125b
	! BENCH_BUILD=$(BUILD)/bench_1125c_reads_test BENCH_RTL_DIR=$(RTL_1125B_COPY)/rtl BENCH_READS=$(GATED_READS) \
	    PERIOD_NS=0.88889 bash scripts/bench_copy.sh workload
	grep -q "read clock rose 1 times with the read enable 0" $(BUILD)/bench_1125c_reads_test/workload.log

# The table controller's rule for sync words, by a directed bench of its
# own: a sync word right behind a walk step or a repair must wait until that
# read has left the pipe. Sign-off's mutants of revision C's block left the
# first stage's term of that rule stuck at 0 alive, since the testbench never
# offers a sync word there; the bench must fail on that mutant.
SYNC_ORDER = $(BUILD)/checks/sync_order
SYNC_ORDER_FILES = tests/revision_c/mgt_table_ctrl_sync_tb.sv $(SYNC_ORDER_CHECK) rtl/mgt_word_step.v \
    rtl/mgt_clock_gate.v rtl/mgt_sram_sp_256x64.v rtl/mgt_sram_sp_64x256.v rtl/macros/fakeram_256x64.v \
    rtl/macros/fakeram7_64x256.v -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: sync-order-test
sync-order-test:
	rm -rf $(SYNC_ORDER) && mkdir -p $(SYNC_ORDER)/mutant $(SYNC_ORDER)/design
	sed "s/assign pipe_other = (read1_valid \&\& (read1_kind != KIND_SYNC)) ||/assign pipe_other = 1'b0 ||/" \
	    rtl/mgt_table_ctrl.v > $(SYNC_ORDER)/mutant/mgt_table_ctrl.v
	! cmp -s rtl/mgt_table_ctrl.v $(SYNC_ORDER)/mutant/mgt_table_ctrl.v
	for case in design mutant; do \
	    controller=$$(case $$case in design) echo rtl/mgt_table_ctrl.v;; mutant) echo $(SYNC_ORDER)/mutant/mgt_table_ctrl.v;; esac); \
	    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --quiet-exit --timescale 1ns/1ps \
	        --top-module mgt_table_ctrl_sync_tb -Mdir $(SYNC_ORDER)/$$case/obj -o Vsync \
	        $$controller $(SYNC_ORDER_FILES) > $(SYNC_ORDER)/$$case.build.log 2>&1 \
	        || { tail -20 $(SYNC_ORDER)/$$case.build.log; exit 1; }; \
	    $(SYNC_ORDER)/$$case/obj/Vsync > $(SYNC_ORDER)/$$case.log 2>&1; \
	    echo "$$case:"; grep -v '^- ' $(SYNC_ORDER)/$$case.log; \
	done
	grep -q '^SYNC ORDER PASS$$' $(SYNC_ORDER)/design.log
	! grep -q '^SYNC ORDER PASS$$' $(SYNC_ORDER)/mutant.log
	grep -q 'sync word granted with another read in the pipe' $(SYNC_ORDER)/mutant.log

# The patched testbench on the block's sources, and the reset simulation
bench-1125c-block: revision-c-block-sources
	BENCH_BUILD=$(BUILD)/bench_1125c_block BENCH_TB=$(REVISION_C_BLOCK_SRC)/tb BENCH_RTL_DIR=$(REVISION_C_BLOCK_SRC)/rtl \
	    BENCH_CASES=$(REVISION_C_BLOCK_SRC)/tests/cases BENCH_READS=$(GATED_READS) \
	    BENCH_EXTRA="$(ISOLATION_CHECK) $(SYNC_ORDER_CHECK)" PERIOD_NS=0.88889 bash scripts/bench_copy.sh

reset-sim-1125c: revision-c-block-sources
	RESET_RTL=$(REVISION_C_BLOCK_SRC)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125c bash tools/reset_sim.sh
	RESET_RTL=$(REVISION_C_BLOCK_SRC)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125c bash tools/reset_sim.sh --bad

# Revision C's block: the ECO'd top of revision B, its DEF unchanged, with
# revision C's partition GDS merged in
TOP_1125C_RESULTS = $(BUILD)/mgt_top_1125b/results/asap7/mgt_top/revision_c
TOP_1125C_LOGS = $(BUILD)/mgt_top_1125b/logs/asap7/mgt_top/revision_c
LOOKUP_1125C_GDS = $(mgt_lookup_1125c_RESULTS)/6_final.gds
.PHONY: mgt_top_1125c-gds
mgt_top_1125c-gds: $(TOP_1125C_RESULTS)/6_final.gds

$(eval $(call content_stamp,$(BUILD)/mgt_top_1125b/stamps/revision_c.sha,$(ECO_IRQ_RESULTS)/6_final.def $(LOOKUP_1125C_GDS),$(ECO_IRQ_RESULTS)/6_final.gds $(LOOKUP_1125C_GDS)))

$(TOP_1125C_RESULTS)/6_final.gds: $(BUILD)/mgt_top_1125b/stamps/revision_c.sha
	rm -rf $(TOP_1125C_RESULTS) $(TOP_1125C_LOGS)
	mkdir -p $(TOP_1125C_RESULTS) $(TOP_1125C_LOGS)
	cp $(ECO_IRQ_RESULTS)/6_final.def $(ECO_IRQ_RESULTS)/6_final.sdc $(ECO_IRQ_RESULTS)/6_final.v $(TOP_1125C_RESULTS)/
	$(TOP_1125b_FLOW) FLOW_VARIANT=revision_c LOOKUP_GDS=$(LOOKUP_1125C_GDS) do-gds
	cmp $(ECO_IRQ_RESULTS)/6_final.def $(TOP_1125C_RESULTS)/6_final.def

$(LOOKUP_1125C_GDS):
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile mgt_lookup_1125c-final

# Sign-off of revision C's partition, then of its block
SIGNOFF_LOOKUP_1125C = $(BUILD)/signoff/mgt_lookup_1125c_full
SIGNOFF_TOP_1125C = $(BUILD)/signoff/mgt_top_1125c_full
.PHONY: signoff-lookup-1125c signoff-top-1125c
signoff-lookup-1125c: kit mgt_lookup_1125c-final mgt_lookup_1125c-routed-views
	signoff run signoff/mgt_lookup_1125c.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_LOOKUP_1125C)

# The block reads the partition's sign-off report. make signoff runs the
# partition's sign-off in a chain of its own before the block's, so the
# block's run starts it only when no report is there.
signoff-top-1125c: $(SIGNOFF_LOOKUP_1125C)/report.json revision-c-block-sources mgt_top_1125b_eco-synth \
    mgt_top_1125b-eco mgt_top_1125c-gds
	$(SIGNOFF_TOP_LOCK_B) signoff run signoff/mgt_top_1125c.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_TOP_1125C)

$(SIGNOFF_LOOKUP_1125C)/report.json:
	$(MAKE) --no-print-directory -f $(ROOT)/Makefile signoff-lookup-1125c

# Flat timing of revision C's partition after the tree, before routing, under
# the ECO'd top (its routed netlist and parasitics), in func and shift at SS
# and FF. A tree setting is kept only when this passes.
CTS_TIMING_1125C = $(BUILD)/mgt_lookup_1125c/cts_timing
.PHONY: flat-timing-1125c-cts
flat-timing-1125c-cts: mgt_lookup_1125c-cts
	mkdir -p $(CTS_TIMING_1125C)
	for corner in slow fast; do \
	    $(mgt_lookup_1125c_FLOW) CORNERS=$$corner CTS_TIMING_DIR=$(CTS_TIMING_1125C) \
	        RUN_SCRIPT=$(ROOT)/flow/revision_c/write_cts_parasitics.tcl \
	        RUN_LOG_NAME_STEM=4_cts_parasitics_$$corner run || exit 1; \
	done
	for mode in func shift; do \
	    for corner in slow fast; do \
	        spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
	        log=$(CTS_TIMING_1125C)/$${mode}_$$corner.log; \
	        FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/mgt_top_1125.sdc \
	        FLAT_LIB_DIR=$(GRADE_KIT)/asap7/lib/NLDM \
	        FLAT_TOP_NETLIST=$(SIGNOFF_TOP_1125B_ECO)/layout/final.v FLAT_TOP_SPEF=$(SIGNOFF_TOP_1125B_ECO)/parasitics/$$spef.spef \
	        FLAT_LOOKUP_NETLIST=$(CTS_TIMING_1125C)/4_cts.v FLAT_LOOKUP_SPEF=$(CTS_TIMING_1125C)/4_cts_$$corner.spef \
	            sta -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	        grep -h "^Flat timing .*ps" $$log || tail -5 $$log; \
	    done; \
	done
	! grep -L "^Flat timing .*: PASS" $(CTS_TIMING_1125C)/func_slow.log $(CTS_TIMING_1125C)/func_fast.log \
	    $(CTS_TIMING_1125C)/shift_slow.log $(CTS_TIMING_1125C)/shift_fast.log | grep .

# Scan shift through the partition's 4 chains and the block's 22, flat timing
# of the block, and the clock report against revision B's ECO'd top
.PHONY: scan-sim-1125c flat-timing-1125c clock-report-1125c
scan-sim-1125c:
	SCAN_GRADE=1125c bash tools/scan_sim.sh mgt_lookup
	grep -q "^SCAN PASS: 4 chains" $(SCAN_1125B)/base_1125c/mgt_lookup/sim.log
	SCAN_GRADE=1125c bash tools/scan_sim.sh mgt_lookup --bad
	SCAN_GRADE=1125b SCAN_VARIANT=eco_irq SCAN_LOOKUP_GRADE=1125c SCAN_LOOKUP_VARIANT=base bash tools/scan_sim.sh mgt_top
	grep -q "^SCAN PASS: 22 chains" $(SCAN_1125B)/eco_irq_1125b_1125c/mgt_top/sim.log
	SCAN_GRADE=1125b SCAN_VARIANT=eco_irq SCAN_LOOKUP_GRADE=1125c SCAN_LOOKUP_VARIANT=base bash tools/scan_sim.sh mgt_top --bad

flat-timing-1125c:
	$(call flat_timing_1125_recipe,$(BUILD)/flat_timing_1125c,$(SIGNOFF_TOP_1125C),$(SIGNOFF_LOOKUP_1125C))

clock-report-1125c:
	$(call clock_report_recipe,1125c,$(GRADE_KIT)/asap7/lib/NLDM,$(SIGNOFF_TOP_1125C),$(SIGNOFF_LOOKUP_1125C),constraints/mgt_top_1125.sdc)
	$(call clock_report_recipe,1125b_eco,$(GRADE_KIT)/asap7/lib/NLDM,$(SIGNOFF_TOP_1125B_ECO),$(SIGNOFF_LOOKUP_1125B),constraints/mgt_top_1125.sdc)

# Floorplan, pins, chain ends, SLVT, banned cells and spares of revision C's
# partition, the block's DEF unchanged from the ECO'd top's, and the
# partition's abstract the same as revision B's
.PHONY: targets-check-1125c
targets-check-1125c: kit
	$(PYTHON) scripts/check_floorplan.py --flow mgt_lookup_1125c --outline $(LOOKUP_OUTLINE_1125) --chain-ends 10 \
	    mgt_lookup $(mgt_lookup_1125c_RESULTS)/6_final.def GRADE_KIT=$(GRADE_KIT)
	$(PYTHON) scripts/check_floorplan.py --flow mgt_top_1125b --outline $(TOP_OUTLINE_1125) --chain-ends 10 \
	    mgt_top $(TOP_1125C_RESULTS)/6_final.def LOOKUP_VIEWS=$(mgt_lookup_1125c_VIEWS) GRADE_KIT=$(GRADE_KIT)
	$(PYTHON) scripts/slvt_share.py $(mgt_lookup_1125c_RESULTS)/6_final.def
	$(PYTHON) scripts/banned_cells.py --banned $(KIT)/banned.txt \
	    $(mgt_lookup_1125c_RESULTS)/6_final.def $(mgt_lookup_1125c_RESULTS)/6_final.v
	$(PYTHON) scripts/pin_script.py $(mgt_lookup_1125c_RESULTS)/6_final.def --check flow/mgt_lookup_1125/pins_1_0.tcl
	cmp $(ECO_IRQ_RESULTS)/6_final.def $(TOP_1125C_RESULTS)/6_final.def
	mkdir -p $(BUILD)/checks/spares_1125c
	$(PYTHON) scripts/spare_report.py mgt_lookup $(mgt_lookup_1125c_RESULTS)/6_final.def \
	    > $(BUILD)/checks/spares_1125c/mgt_lookup.txt || { tail -12 $(BUILD)/checks/spares_1125c/mgt_lookup.txt; exit 1; }
	tail -n 1 $(BUILD)/checks/spares_1125c/mgt_lookup.txt

# Views of revision C's block, written as the ECO'd top's with revision C's
# partition views, one corner a session
TOP_1125C_VIEWS = $(BUILD)/mgt_top_1125b/revision_c_views
.PHONY: mgt_top_1125c-views
mgt_top_1125c-views: mgt_top_1125c-gds mgt_lookup_1125c-routed-views
	cp $(ECO_IRQ_RESULTS)/6_final.odb $(ECO_IRQ_RESULTS)/6_final.spef $(TOP_1125C_RESULTS)/
	mkdir -p $(TOP_1125C_VIEWS)
	grep -v set_driving_cell $(ROOT)/constraints/mgt_top_1125.sdc > $(TOP_1125C_VIEWS)/mgt_top.sdc
	for corner in fast typical slow; do \
	    $(TOP_1125b_FLOW) FLOW_VARIANT=revision_c LOOKUP_VIEWS=$(mgt_lookup_1125c_VIEWS) CORNERS=$$corner \
	        VIEW_SDC=$(TOP_1125C_VIEWS)/mgt_top.sdc \
	        'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIBS) $(mgt_lookup_1125c_VIEWS)/mgt_lookup_typical.lib' \
	        VIEWS_DIR=$(TOP_1125C_VIEWS) RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl \
	        RUN_LOG_NAME_STEM=6_views_$$corner run || exit 1; \
	done

# Power of a layout stage of revision C's partition in the traffic window
# (item 3.2 of the power recovery): the stage's netlist simulated in the
# workload run, its partition's nets dumped in the window, and the power
# estimated at the typical corner from the placement or the global routes.
#   make stage-power-1125c STAGE=5_1_grt VARIANT=base
# VARIANT names a FLOW_VARIANT of the partition's layout (scripts/power_stages.sh).
STAGE ?= 5_1_grt
VARIANT ?= base
STAGE_POWER = $(BUILD)/stage_power
STAGE_POWER_DIR = $(STAGE_POWER)/$(VARIANT)/$(STAGE)
STAGE_RESULTS = $(BUILD)/mgt_lookup_1125c/results/asap7/mgt_lookup/$(VARIANT)
.PHONY: stage-power-1125c
stage-power-1125c:
	test -f $(STAGE_RESULTS)/$(STAGE).odb
	rm -rf $(STAGE_POWER_DIR) && mkdir -p $(STAGE_POWER_DIR)
	$(mgt_lookup_1125c_FLOW) FLOW_VARIANT=$(VARIANT) STAGE_ODB=$(STAGE_RESULTS)/$(STAGE).odb STAGE_DIR=$(STAGE_POWER_DIR) \
	    RUN_SCRIPT=$(ROOT)/flow/stage_power/stage_netlist.tcl RUN_LOG_NAME_STEM=stage_netlist_$(STAGE) run \
	    > $(STAGE_POWER_DIR)/netlist.log 2>&1 || { tail -20 $(STAGE_POWER_DIR)/netlist.log; exit 1; }
	bash tools/stage_activity.sh $(STAGE_POWER_DIR) signoff/mgt_lookup_1125c.toml
	read -r from_ps to_ps < $(STAGE_POWER_DIR)/window_ps.txt && \
	$(mgt_lookup_1125c_FLOW) FLOW_VARIANT=$(VARIANT) CORNERS=typical STAGE_ODB=$(STAGE_RESULTS)/$(STAGE).odb \
	    STAGE_DIR=$(STAGE_POWER_DIR) STAGE_FROM_PS=$$from_ps STAGE_TO_PS=$$to_ps \
	    STAGE_SDC=$(ROOT)/constraints/mgt_lookup_1125.sdc \
	    RUN_SCRIPT=$(ROOT)/flow/stage_power/stage_power.tcl RUN_LOG_NAME_STEM=stage_power_$(STAGE) run \
	    > $(STAGE_POWER_DIR)/power.log 2>&1 || { tail -20 $(STAGE_POWER_DIR)/power.log; exit 1; }
	cat $(STAGE_POWER_DIR)/power.txt

# A trial of revision C's partition layout as a FLOW_VARIANT of its own: the
# base layout's files up to FROM_STAGE are taken as they are (3_place: the
# placement, so the tree and what follows are redone), the flow is run to
# global routing with VARIANT_ARGS added, and the stage's power is estimated.
#   make power-trial-1125c VARIANT=recover FROM_STAGE=3_place VARIANT_ARGS=POWER_RECOVERY_PERCENT=100
# Settings with spaces go by the environment, as CTS_TRIAL_ARGS does:
#   CTS_TRIAL_ARGS='-sink_clustering_size 30' make power-trial-1125c VARIANT=cluster30
FROM_STAGE ?= 3_place
VARIANT_ARGS ?=
BASE_RESULTS_1125C = $(BUILD)/mgt_lookup_1125c/results/asap7/mgt_lookup/base
.PHONY: power-trial-1125c
power-trial-1125c: mgt_lookup_1125c-grt
	test "$(VARIANT)" != base
	rm -rf $(STAGE_RESULTS) $(BUILD)/mgt_lookup_1125c/logs/asap7/mgt_lookup/$(VARIANT) \
	    $(BUILD)/mgt_lookup_1125c/reports/asap7/mgt_lookup/$(VARIANT)
	mkdir -p $(STAGE_RESULTS)
	cd $(BASE_RESULTS_1125C) && cp -p $$(ls | awk -v last=$(FROM_STAGE) '{ print } $$0 == last ".sdc" { exit }') $(STAGE_RESULTS)/
	test -f $(STAGE_RESULTS)/$(FROM_STAGE).odb
	$(mgt_lookup_1125c_FLOW) FLOW_VARIANT=$(VARIANT) $(VARIANT_ARGS) $(STAGE_RESULTS)/5_1_grt.odb \
	    > $(STAGE_RESULTS)/flow.log 2>&1 || { tail -30 $(STAGE_RESULTS)/flow.log; exit 1; }
	$(MAKE) --no-print-directory stage-power-1125c STAGE=5_1_grt VARIANT=$(VARIANT)

# Insertion delay of a trial, estimated before sign-off: the trial is routed
# to its final database, and the clock report's partition mode reads the
# flow's netlist and parasitics of revision B's layout and of the trial at
# SS and FF, as insertion-delay-1125c reads sign-off's.
INSERTION_ESTIMATE = $(BUILD)/stage_power/$(VARIANT)/insertion
.PHONY: insertion-estimate-1125c
insertion-estimate-1125c:
	test -f $(STAGE_RESULTS)/5_1_grt.odb
	test -f $(mgt_lookup_1125b_RESULTS)/6_final.v && test -f $(mgt_lookup_1125b_RESULTS)/6_final.spef
	$(mgt_lookup_1125c_FLOW) FLOW_VARIANT=$(VARIANT) $(VARIANT_ARGS) finish \
	    > $(STAGE_RESULTS)/finish.log 2>&1 || { tail -30 $(STAGE_RESULTS)/finish.log; exit 1; }
	rm -rf $(INSERTION_ESTIMATE)
	for revision in 1125b 1125c; do \
	    results=$$(case $$revision in 1125b) echo $(mgt_lookup_1125b_RESULTS);; 1125c) echo $(STAGE_RESULTS);; esac); \
	    mkdir -p $(INSERTION_ESTIMATE)/$$revision/layout $(INSERTION_ESTIMATE)/$$revision/parasitics; \
	    ln -s $$results/6_final.v $(INSERTION_ESTIMATE)/$$revision/layout/final.v; \
	    for corner in SS FF; do ln -s $$results/6_final.spef $(INSERTION_ESTIMATE)/$$revision/parasitics/$$corner.spef; done; \
	done
	status=0; \
	for corner in SS FF; do \
	    for revision in 1125b 1125c; do \
	        $(call insertion_delay_run,$(INSERTION_ESTIMATE)/$${revision}_$$corner.log,$(INSERTION_ESTIMATE)/$$revision,$$corner,constraints/mgt_lookup_1125.sdc) \
	            || { tail -3 $(INSERTION_ESTIMATE)/$${revision}_$$corner.log; exit 1; }; \
	    done; \
	    $(call insertion_delay_compare,$(INSERTION_ESTIMATE)/1125b_$$corner.log,$(INSERTION_ESTIMATE)/1125c_$$corner.log,$(INSERTION_TOLERANCE)) \
	        || status=1; \
	done; \
	exit $$status

# Every trial of flow/stage_power/trials.txt, one after the other (each
# trial's flow runs on LAYOUT_THREADS), and the table of their power by
# stage and insertion delay: runs/power_stages_1125c.txt. A '@' in a
# setting stands for a space.
POWER_TRIALS = flow/stage_power/trials.txt
.PHONY: power-stages-1125c
power-stages-1125c: mgt_lookup_1125c-grt
	$(MAKE) --no-print-directory stage-power-1125c STAGE=3_4_place_resized VARIANT=base
	$(MAKE) --no-print-directory stage-power-1125c STAGE=5_1_grt VARIANT=base
	$(MAKE) --no-print-directory insertion-estimate-1125c VARIANT=base
	bash scripts/power_trials.sh $(POWER_TRIALS) $(STAGE_POWER)
	$(PYTHON) scripts/power_stages.py $(STAGE_POWER) --trials $(POWER_TRIALS) --output runs/power_stages_1125c.txt

# The stage's activity must fail on a window of another length than the
# netlist's run gives: here the configured window starts one edge late.
STAGE_ACTIVITY_TEST = $(BUILD)/checks/stage_activity_test
.PHONY: stage-activity-test
stage-activity-test: mgt_lookup_1125c-grt
	rm -rf $(STAGE_ACTIVITY_TEST) && mkdir -p $(STAGE_ACTIVITY_TEST)
	$(mgt_lookup_1125c_FLOW) STAGE_ODB=$(BASE_RESULTS_1125C)/5_1_grt.odb STAGE_DIR=$(STAGE_ACTIVITY_TEST) \
	    RUN_SCRIPT=$(ROOT)/flow/stage_power/stage_netlist.tcl RUN_LOG_NAME_STEM=stage_netlist_test run \
	    > $(STAGE_ACTIVITY_TEST)/netlist.log 2>&1 || { tail -20 $(STAGE_ACTIVITY_TEST)/netlist.log; exit 1; }
	awk '/^from_ns = / { printf "from_ns = %.3f\n", $$3 + 0.888; next } { print }' signoff/mgt_lookup_1125c.toml \
	    > $(STAGE_ACTIVITY_TEST)/late.toml
	! bash tools/stage_activity.sh $(STAGE_ACTIVITY_TEST) $(STAGE_ACTIVITY_TEST)/late.toml > $(STAGE_ACTIVITY_TEST)/late.log 2>&1
	cat $(STAGE_ACTIVITY_TEST)/late.log
	grep -q "^FAIL: the netlist's window holds 3020 edges over 2680.872 ns, the configuration's 3019 over" \
	    $(STAGE_ACTIVITY_TEST)/late.log

# The table must come out as recorded on a good stage, and fail on a
# truncated report, on groups that don't add up to the total and on a
# missing insertion estimate.
POWER_STAGES_CASES = tests/cases/power_stages
.PHONY: power-stages-test
power-stages-test:
	mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/power_stages.py $(POWER_STAGES_CASES)/good --trials $(POWER_STAGES_CASES)/trials.txt \
	    > $(BUILD)/checks/power_stages_good.txt
	diff $(POWER_STAGES_CASES)/good.expected $(BUILD)/checks/power_stages_good.txt
	for case in truncated unbalanced no_insertion; do \
	    ! $(PYTHON) scripts/power_stages.py $(POWER_STAGES_CASES)/$$case --trials $(POWER_STAGES_CASES)/trials.txt \
	        > $(BUILD)/checks/power_stages_$$case.txt 2>&1 || exit 1; \
	    cat $(BUILD)/checks/power_stages_$$case.txt; \
	    grep -q '^FAIL: ' $(BUILD)/checks/power_stages_$$case.txt || exit 1; \
	done

# Revision B's power in the traffic window of the workload run
# The window is the first and the last core_clk edge at which all four
# partitions take a header. It must come out the same on the partition's
# sign-off file list, revision B's RTL, the patched sources and from random
# starts; other seeds move it. The idle run has no traffic, so the script
# must fail there.
POWER_WORK = $(BUILD)/power_work
WINDOW_WORK = $(POWER_WORK)/window
.PHONY: traffic-window traffic-window-test
traffic-window: eco-irq-sources
	WINDOW_WORK=$(WINDOW_WORK) bash scripts/traffic_window.sh released revision_b eco random ones seed2 seed3

traffic-window-test:
	mkdir -p $(POWER_WORK)
	! WINDOW_TEST=idle WINDOW_WORK=$(WINDOW_WORK)_idle bash scripts/traffic_window.sh released > $(WINDOW_WORK)_idle.log
	cat $(WINDOW_WORK)_idle.log
	grep -q "^FAIL: released: no edge in run idle at which all four partitions take a header" $(WINDOW_WORK)_idle.log

# Power of revision B's routed partition in the window and over the whole
# run, and its profile by group, kind, unit and macro
POWER_1125B_WINDOW = $(POWER_WORK)/mgt_lookup_1125b_window
POWER_1125B_WHOLE = $(POWER_WORK)/mgt_lookup_1125b_whole
.PHONY: power-1125b power-profile-1125b
power-1125b: kit mgt_lookup_1125b-final
	signoff run signoff/measure/mgt_lookup_1125b_window.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_1125B_WINDOW)
	signoff run signoff/mgt_lookup_1125b.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_1125B_WHOLE)

power-profile-1125b:
	$(PYTHON) scripts/power_profile.py $(POWER_1125B_WINDOW) --config signoff/measure/mgt_lookup_1125b_window.toml \
	    --output runs/power_profile_1125b_window.txt
	$(PYTHON) scripts/power_profile.py $(POWER_1125B_WHOLE) --config signoff/mgt_lookup_1125b.toml \
	    --output runs/power_profile_1125b_whole.txt

# The profile of the small case must match, and a truncated, unparsable or
# missing instance table and a missing figure must each stop the script.
PROFILE_CASES = tests/cases/power_profile
PROFILE_TEST = $(POWER_WORK)/profile_test
define profile_bad_case
	! $(PYTHON) scripts/power_profile.py $(PROFILE_TEST)/$(1) > $(PROFILE_TEST)/$(1).txt 2>&1
	cat $(PROFILE_TEST)/$(1).txt
	grep -q "^power_profile: FAIL: .*$(2)" $(PROFILE_TEST)/$(1).txt
endef

.PHONY: power-profile-test
power-profile-test:
	rm -rf $(PROFILE_TEST)
	mkdir -p $(PROFILE_TEST)
	$(PYTHON) scripts/power_profile.py $(PROFILE_CASES)/good --config $(PROFILE_CASES)/estimates.toml \
	    > $(PROFILE_TEST)/good.txt
	diff $(PROFILE_CASES)/good.expected $(PROFILE_TEST)/good.txt
	for case in truncated unparsed missing_figure missing; do \
	    cp -r $(PROFILE_CASES)/good $(PROFILE_TEST)/$$case || exit 1; \
	    if [ -d $(PROFILE_CASES)/$$case ]; then cp -r $(PROFILE_CASES)/$$case/. $(PROFILE_TEST)/$$case/ || exit 1; fi; \
	done
	rm $(PROFILE_TEST)/missing/power/instances.tsv
	$(call profile_bad_case,truncated,has no line in power/instances.tsv)
	$(call profile_bad_case,unparsed,unparsed line)
	$(call profile_bad_case,missing_figure,has no figure clock_power_mw)
	$(call profile_bad_case,missing,instances.tsv is missing)

# Revision C as a drop-in for revision B: the partition's LEF abstract, its
# register insertion delay from the core_clk pin, and its timing views' port
# arcs, each against revision B's
DROPIN_WORK = $(BUILD)/dropin_work
DROPIN_LOOKUP_1125B ?= $(SIGNOFF_LOOKUP_1125B)
DROPIN_LOOKUP_1125C ?= $(SIGNOFF_LOOKUP_1125C)
LEF_CASES = tests/cases/lef_compare
.PHONY: lef-compare-1125c lef-compare-test insertion-delay-1125c insertion-delay-test \
        view-arcs-1125c view-arcs-test

lef-compare-1125c:
	$(PYTHON) scripts/lef_compare.py $(mgt_lookup_1125b_VIEWS)/mgt_lookup.lef $(mgt_lookup_1125c_VIEWS)/mgt_lookup.lef

# The good pair differs only in order, number style and comments
lef-compare-test:
	mkdir -p $(DROPIN_WORK)
	$(PYTHON) scripts/lef_compare.py $(LEF_CASES)/good_a.lef $(LEF_CASES)/good_b.lef > $(DROPIN_WORK)/lef_good.log
	grep -qx "LEF MATCH" $(DROPIN_WORK)/lef_good.log
	! $(PYTHON) scripts/lef_compare.py $(LEF_CASES)/good_a.lef $(LEF_CASES)/pin_moved.lef > $(DROPIN_WORK)/lef_pin_moved.log
	grep -q "PIN hdr_group\[1\]: LAYER M5 RECT 2.4 0 2.424 0.084 only in second" $(DROPIN_WORK)/lef_pin_moved.log
	! $(PYTHON) scripts/lef_compare.py $(LEF_CASES)/good_a.lef $(LEF_CASES)/obs_removed.lef > $(DROPIN_WORK)/lef_obs_removed.log
	grep -q "OBS: LAYER M4 RECT 0 0 9.5 24.3 only in first" $(DROPIN_WORK)/lef_obs_removed.log
	! $(PYTHON) scripts/lef_compare.py $(LEF_CASES)/good_a.lef $(LEF_CASES)/truncated.lef > $(DROPIN_WORK)/lef_truncated.log
	grep -q "file ends inside MACRO lookup_stub" $(DROPIN_WORK)/lef_truncated.log
	! grep -q "LEF MATCH" $(DROPIN_WORK)/lef_pin_moved.log $(DROPIN_WORK)/lef_obs_removed.log $(DROPIN_WORK)/lef_truncated.log

# $(1) report, $(2) partition's sign-off run, $(3) corner, $(4) constraints
insertion_delay_run = CLOCK_LEVEL=mgt_lookup CLOCK_CORNER=$(3) CLOCK_LIB_DIR=$(GRADE_KIT)/asap7/lib/NLDM \
    CLOCK_SDC=$(4) CLOCK_LOOKUP_NETLIST=$(2)/layout/final.v CLOCK_LOOKUP_SPEF=$(2)/parasitics/$(3).spef \
    sta -threads 4 -no_splash -exit scripts/clock_report.tcl > $(1) 2>&1

# $(1) revision B's report, $(2) revision C's, $(3) tolerance in ps
insertion_delay_compare = awk -v tolerance=$(3) ' \
    FNR == 1 { file++ } \
    /^Clock arrival of core_clk at / { corner[file] = $$6 } \
    /^registers / { mean[file] = $$4; rows[file]++ } \
    END { \
        if (file != 2 || rows[1] != 1 || rows[2] != 1) { print "insertion delay: no register row in a report"; exit 1 } \
        if (corner[1] != corner[2]) { print "insertion delay: reports at " corner[1] " and " corner[2]; exit 1 } \
        difference = mean[2] - mean[1]; \
        verdict = (difference > tolerance || -difference > tolerance) ? "FAIL" : "PASS"; \
        printf "%s: mean register insertion B %.1f ps, C %.1f ps, difference %+.1f ps, limit %.1f ps: %s\n", \
            corner[1], mean[1], mean[2], difference, tolerance, verdict; \
        exit verdict == "FAIL" }' $(1) $(2)

INSERTION_TOLERANCE ?= 3
insertion-delay-1125c:
	mkdir -p $(DROPIN_WORK)
	status=0; \
	for corner in SS FF; do \
	    for revision in 1125b 1125c; do \
	        run=$$(case $$revision in 1125b) echo $(DROPIN_LOOKUP_1125B);; 1125c) echo $(DROPIN_LOOKUP_1125C);; esac); \
	        log=$(DROPIN_WORK)/insertion_$${revision}_$$corner.log; \
	        $(call insertion_delay_run,$$log,$$run,$$corner,constraints/mgt_lookup_1125.sdc) \
	            || { tail -3 $$log; exit 1; }; \
	        echo "$$revision:"; sed -n '/^Clock arrival/,$$p' $$log; \
	    done; \
	done; \
	for corner in SS FF; do \
	    $(call insertion_delay_compare,$(DROPIN_WORK)/insertion_1125b_$$corner.log,$(DROPIN_WORK)/insertion_1125c_$$corner.log,$(INSERTION_TOLERANCE)) \
	        || status=1; \
	done; \
	exit $$status

# A missing netlist must stop the report, revision B must match itself, and
# revision B with 5 ps of source latency on its clock must miss the tolerance.
INSERTION_TEST = $(DROPIN_WORK)/insertion_test
insertion-delay-test:
	mkdir -p $(INSERTION_TEST)
	! $(call insertion_delay_run,$(INSERTION_TEST)/missing_netlist.log,$(INSERTION_TEST)/no_run,SS,constraints/mgt_lookup_1125.sdc)
	grep -q "cannot read file .*no_run/layout/final.v" $(INSERTION_TEST)/missing_netlist.log
	! grep -q "^Clock arrival" $(INSERTION_TEST)/missing_netlist.log
	! $(call insertion_delay_compare,$(INSERTION_TEST)/missing_netlist.log,$(INSERTION_TEST)/missing_netlist.log,$(INSERTION_TOLERANCE))
	$(call insertion_delay_run,$(INSERTION_TEST)/1125b_SS.log,$(DROPIN_LOOKUP_1125B),SS,constraints/mgt_lookup_1125.sdc)
	$(call insertion_delay_compare,$(INSERTION_TEST)/1125b_SS.log,$(INSERTION_TEST)/1125b_SS.log,0)
	cp constraints/mgt_lookup_1125.sdc $(INSERTION_TEST)/late_clock.sdc
	echo 'set_clock_latency -source 5 [get_clocks core_clk]' >> $(INSERTION_TEST)/late_clock.sdc
	$(call insertion_delay_run,$(INSERTION_TEST)/late_clock_SS.log,$(DROPIN_LOOKUP_1125B),SS,$(INSERTION_TEST)/late_clock.sdc)
	! $(call insertion_delay_compare,$(INSERTION_TEST)/1125b_SS.log,$(INSERTION_TEST)/late_clock_SS.log,$(INSERTION_TOLERANCE)) \
	    > $(INSERTION_TEST)/late_clock.txt
	cat $(INSERTION_TEST)/late_clock.txt
	grep -q "difference +5.0 ps, limit 3.0 ps: FAIL" $(INSERTION_TEST)/late_clock.txt

# The arcs are listed, not judged
view-arcs-1125c:
	mkdir -p $(DROPIN_WORK)
	for corner in slow typical fast; do \
	    echo "$$corner:"; \
	    $(PYTHON) scripts/view_arcs.py $(mgt_lookup_1125b_VIEWS)/mgt_lookup_$$corner.lib \
	        $(mgt_lookup_1125c_VIEWS)/mgt_lookup_$$corner.lib --out $(DROPIN_WORK)/view_arcs_$$corner.txt || exit 1; \
	done

# Revision B's view against itself lists no difference, and a cut copy of it
# must not be read
view-arcs-test:
	mkdir -p $(DROPIN_WORK)
	$(PYTHON) scripts/view_arcs.py $(mgt_lookup_1125b_VIEWS)/mgt_lookup_fast.lib $(mgt_lookup_1125b_VIEWS)/mgt_lookup_fast.lib \
	    > $(DROPIN_WORK)/view_arcs_self.txt
	grep -q "^largest difference: +0.00 " $(DROPIN_WORK)/view_arcs_self.txt
	head -n 20000 $(mgt_lookup_1125b_VIEWS)/mgt_lookup_fast.lib > $(DROPIN_WORK)/view_cut.lib
	! $(PYTHON) scripts/view_arcs.py $(mgt_lookup_1125b_VIEWS)/mgt_lookup_fast.lib $(DROPIN_WORK)/view_cut.lib \
	    > $(DROPIN_WORK)/view_arcs_cut.txt
	grep -q "file ends inside" $(DROPIN_WORK)/view_arcs_cut.txt

# Sign-off's bench leaves four mutants of revision C alive, since each
# changes only what a macro reads or its idle pins and never an output: a
# macro's read or write enable pin stuck at 1 behind its clock gate, and the
# dense and a pointer read enable stuck at 1. The project's bench, with its
# macro-read probes and the gated-clock check, must fail on each.
MUTANTS_1125C = $(BUILD)/mutants_1125c
.PHONY: bench-1125c-mutants-test
bench-1125c-mutants-test: rtl-1125c
	rm -rf $(MUTANTS_1125C)
	for mutant in read_enable dense_read write_enable pointer_read run_isolation bitmap_isolation; do \
	    mkdir -p $(MUTANTS_1125C)/$$mutant && cp -r $(RTL_1125C_COPY)/rtl $(MUTANTS_1125C)/$$mutant/rtl || exit 1; \
	done
	sed -i "s/\.ren_in    (rd_en)/.ren_in    (1'b1)/" $(MUTANTS_1125C)/read_enable/rtl/mgt_sram_1r1w_128x64.v
	sed -i "s/wire entry_dense = entry_format == FORMAT_DENSE;/wire entry_dense = 1'b1;/" \
	    $(MUTANTS_1125C)/dense_read/rtl/mgt_lookup_pointer.v
	sed -i "s/\.wen_in    (wr_en)/.wen_in    (1'b1)/" $(MUTANTS_1125C)/write_enable/rtl/mgt_sram_1r1w_64x64.v
	sed -i "s/pointer_read\[1\] <= rst_n & hdr_valid & hdr_group\[9\];/pointer_read[1] <= 1'b1;/" \
	    $(MUTANTS_1125C)/pointer_read/rtl/mgt_lookup_ingress.v
	sed -i "s/wire is_run = in_format == FORMAT_RUN;/wire is_run = 1'b1;/" \
	    $(MUTANTS_1125C)/run_isolation/rtl/mgt_lookup_expand.v
	sed -i "s/wire is_bitmap = in_format == FORMAT_BITMAP;/wire is_bitmap = 1'b1;/" \
	    $(MUTANTS_1125C)/bitmap_isolation/rtl/mgt_lookup_expand.v
	! cmp -s $(RTL_1125C_COPY)/rtl/mgt_sram_1r1w_128x64.v $(MUTANTS_1125C)/read_enable/rtl/mgt_sram_1r1w_128x64.v
	! cmp -s $(RTL_1125C_COPY)/rtl/mgt_sram_1r1w_64x64.v $(MUTANTS_1125C)/write_enable/rtl/mgt_sram_1r1w_64x64.v
	! cmp -s $(RTL_1125C_COPY)/rtl/mgt_lookup_ingress.v $(MUTANTS_1125C)/pointer_read/rtl/mgt_lookup_ingress.v
	! cmp -s $(RTL_1125C_COPY)/rtl/mgt_lookup_pointer.v $(MUTANTS_1125C)/dense_read/rtl/mgt_lookup_pointer.v
	! cmp -s $(RTL_1125C_COPY)/rtl/mgt_lookup_expand.v $(MUTANTS_1125C)/run_isolation/rtl/mgt_lookup_expand.v
	! cmp -s $(RTL_1125C_COPY)/rtl/mgt_lookup_expand.v $(MUTANTS_1125C)/bitmap_isolation/rtl/mgt_lookup_expand.v
	for mutant in read_enable dense_read write_enable pointer_read run_isolation bitmap_isolation; do \
	    ! BENCH_BUILD=$(MUTANTS_1125C)/$$mutant/bench BENCH_RTL_DIR=$(MUTANTS_1125C)/$$mutant/rtl \
	        BENCH_READS=$(GATED_READS) BENCH_EXTRA=$(ISOLATION_CHECK) PERIOD_NS=0.88889 BENCH_CFLAGS=-O0 \
	        bash scripts/bench_copy.sh workload || exit 1; \
	done
	grep -q "read clock rose 0 times with the read enable 1\|macro read with no lookup that needs it" \
	    $(MUTANTS_1125C)/read_enable/bench/workload.log
	grep -q "macro read with no lookup that needs it" $(MUTANTS_1125C)/dense_read/bench/workload.log
	grep -q "write clock rose 0 times with the write enable 1" $(MUTANTS_1125C)/write_enable/bench/workload.log
	grep -q "macro read with no lookup that needs it" $(MUTANTS_1125C)/pointer_read/bench/workload.log
	grep -q "run fields .* reach the run decoders" $(MUTANTS_1125C)/run_isolation/bench/workload.log
	grep -q "summary .* reaches the prefix counts" $(MUTANTS_1125C)/bitmap_isolation/bench/workload.log

# Revision C's power over the whole run, measured by a run of its own whose
# configuration is revision C's without the window, and the profiles of
# revision C in the window (its sign-off run) and over the whole run
POWER_1125C_WHOLE = $(POWER_WORK)/mgt_lookup_1125c_whole
.PHONY: power-1125c power-profile-1125c power-1125b-block
power-1125c: kit mgt_lookup_1125c-final
	mkdir -p $(POWER_WORK)
	sed -e '/^from_ns = /d' -e '/^to_ns = /d' signoff/mgt_lookup_1125c.toml > $(POWER_WORK)/mgt_lookup_1125c_whole.toml
	signoff run $(POWER_WORK)/mgt_lookup_1125c_whole.toml --only power -j $(SIGNOFF_JOBS) --out $(POWER_1125C_WHOLE)

power-profile-1125c: power-1125c
	$(PYTHON) scripts/power_profile.py $(SIGNOFF_LOOKUP_1125C) --config signoff/mgt_lookup_1125c.toml \
	    --output runs/power_profile_1125c_window.txt
	$(PYTHON) scripts/power_profile.py $(POWER_1125C_WHOLE) --config signoff/mgt_lookup_1125c.toml \
	    --output runs/power_profile_1125c_whole.txt

# Revision B's ECO'd block in the traffic window, each partition counted at
# its own power in the window
power-1125b-block:
	$(SIGNOFF_TOP_LOCK_B) signoff run signoff/measure/mgt_top_1125b_eco_window.toml --only power -j $(SIGNOFF_JOBS) \
	    --out $(POWER_WORK)/mgt_top_1125b_eco_window

# Revision C's port cells come from revision B's routed partition: the list
# must be what revision B's DEF gives, and the script must fail on a DEF
# without its nets.
.PHONY: port-cells-check
port-cells-check: mgt_lookup_1125b-final
	mkdir -p $(DROPIN_WORK)
	$(PYTHON) scripts/port_cells.py $(mgt_lookup_1125b_RESULTS)/6_final.def --skip core_clk --skip test_mode \
	    --output $(DROPIN_WORK)/port_cells_b.txt
	tail -n +2 flow/revision_c/port_cells_b.txt > $(DROPIN_WORK)/port_cells_committed.txt
	tail -n +2 $(DROPIN_WORK)/port_cells_b.txt | diff $(DROPIN_WORK)/port_cells_committed.txt -
	sed '/^NETS /,$$d' $(mgt_lookup_1125b_RESULTS)/6_final.def > $(DROPIN_WORK)/no_nets.def
	! $(PYTHON) scripts/port_cells.py $(DROPIN_WORK)/no_nets.def --output $(DROPIN_WORK)/no_nets.txt 2> $(DROPIN_WORK)/no_nets.log
	grep -q "has no complete NETS section" $(DROPIN_WORK)/no_nets.log

# Revision D of the 1.125 GHz grade
# Revision B's top laid out again with three repairs of its RTL
# (rtl/revision_d, flow/mgt_top_1125d), over revision C's partition. The
# block's sources are revision C's, made again from the patched sources with
# revision C's and then revision D's files in place, so that revision C's
# own folder stays as its sign-off reads it. The ID of revision D reads
# revision 0x03, which the patched testbench and model are set to expect.
REVISION_D_BLOCK_SRC = $(BUILD)/revision_d_block/src
REVISION_D_ID_FILES = tb/mgt_tb_axi.svh tb/mgt_tb_runs.svh model/mgt_model.py model/test_model.py
.PHONY: revision-d-block-sources bench-1125d-block reset-sim-1125d
revision-d-block-sources: eco-irq-sources
	grep -q "REVISION (8'h03)" $(REVISION_D_RTL_DIR)/mgt_axi_regs.v
	rm -rf $(REVISION_D_BLOCK_SRC)
	mkdir -p $(dir $(REVISION_D_BLOCK_SRC))
	cp -r $(ECO_IRQ_SRC) $(REVISION_D_BLOCK_SRC)
	rm -f $(REVISION_D_BLOCK_SRC)/done
	cp $(wildcard $(REVISION_C_RTL_DIR)/*.v) $(REVISION_D_BLOCK_SRC)/rtl/
	cp $(wildcard $(REVISION_D_RTL_DIR)/*.v) $(REVISION_D_BLOCK_SRC)/rtl/
	sed -i "s/32'h4D47_5402/32'h4D47_5403/" $(REVISION_D_BLOCK_SRC)/tb/mgt_tb_axi.svh
	sed -i "s/revision 0x02)/revision 0x03)/" $(REVISION_D_BLOCK_SRC)/tb/mgt_tb_runs.svh
	sed -i "s/^REVISION = 0x02$$/REVISION = 0x03/" $(REVISION_D_BLOCK_SRC)/model/mgt_model.py
	sed -i "s/0x4D475402/0x4D475403/" $(REVISION_D_BLOCK_SRC)/model/test_model.py
	for file in $(REVISION_D_ID_FILES); do \
	    if cmp -s $(ECO_IRQ_SRC)/$$file $(REVISION_D_BLOCK_SRC)/$$file; then \
	        echo "revision-d-block-sources: $$file still expects revision 0x02"; exit 1; \
	    fi; \
	done
	for file in $(RTL_1125d); do \
	    cmp $$file $(REVISION_D_BLOCK_SRC)/rtl/$$(basename $$file) || exit 1; \
	done

# The patched testbench on the block's sources with revision C's probes and
# checks, after the patched model's own tests
bench-1125d-block: revision-d-block-sources
	cd $(REVISION_D_BLOCK_SRC)/model && $(PYTHON) -m unittest -q test_model
	BENCH_BUILD=$(BUILD)/bench_1125d_block BENCH_TB=$(REVISION_D_BLOCK_SRC)/tb BENCH_RTL_DIR=$(REVISION_D_BLOCK_SRC)/rtl \
	    BENCH_CASES=$(REVISION_D_BLOCK_SRC)/tests/cases BENCH_READS=$(GATED_READS) \
	    BENCH_EXTRA="$(ISOLATION_CHECK) $(SYNC_ORDER_CHECK)" PERIOD_NS=0.88889 bash scripts/bench_copy.sh

# The bvalid pin of revision D is gated by the reset, and its register is
# bvalid_q, so the bad copy loses that register's reset.
reset-sim-1125d: revision-d-block-sources
	RESET_RTL=$(REVISION_D_BLOCK_SRC)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125d bash tools/reset_sim.sh
	RESET_RTL=$(REVISION_D_BLOCK_SRC)/rtl RESET_WORK=$(BUILD)/checks/reset_x_1125d RESET_BAD_REGISTER=bvalid_q \
	    bash tools/reset_sim.sh --bad

# Sign-off of revision D's block, after revision C's partition, whose report
# it reads
SIGNOFF_TOP_1125D = $(BUILD)/signoff/mgt_top_1125d_full
.PHONY: signoff-top-1125d
signoff-top-1125d: $(SIGNOFF_LOOKUP_1125C)/report.json revision-d-block-sources mgt_top_1125d-final
	$(SIGNOFF_TOP_LOCK_B) signoff run signoff/mgt_top_1125d.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_TOP_1125D)

# Scan shift through the block's 22 chains with revision C's partition, flat
# timing of the block, and the clock report beside revision C's block
.PHONY: scan-sim-1125d flat-timing-1125d clock-report-1125d
scan-sim-1125d:
	SCAN_GRADE=1125d SCAN_LOOKUP_GRADE=1125c bash tools/scan_sim.sh mgt_top
	grep -q "^SCAN PASS: 22 chains" $(SCAN_1125B)/base_1125d_1125c/mgt_top/sim.log
	SCAN_GRADE=1125d SCAN_LOOKUP_GRADE=1125c bash tools/scan_sim.sh mgt_top --bad

flat-timing-1125d:
	$(call flat_timing_1125_recipe,$(BUILD)/flat_timing_1125d,$(SIGNOFF_TOP_1125D),$(SIGNOFF_LOOKUP_1125C))

clock-report-1125d:
	$(call clock_report_recipe,1125d,$(GRADE_KIT)/asap7/lib/NLDM,$(SIGNOFF_TOP_1125D),$(SIGNOFF_LOOKUP_1125C),constraints/mgt_top_1125.sdc)
	$(call clock_report_recipe,1125c,$(GRADE_KIT)/asap7/lib/NLDM,$(SIGNOFF_TOP_1125C),$(SIGNOFF_LOOKUP_1125C),constraints/mgt_top_1125.sdc)

# Floorplan, chain ends, pins, SLVT, banned cells and spares of revision D's
# routed top, and its macros and partitions where revision B's top has them.
# The spare report is given revision C's abstract, since it would look for
# a partition of the top's own revision.
TOP_1125D_REGIONS = --regions-log $(BUILD)/mgt_top_1125d/logs/asap7/mgt_top/base/2_2_floorplan_macro.log
SPARES_1125D = $(BUILD)/checks/spares_1125d
.PHONY: targets-check-1125d
targets-check-1125d: kit
	$(PYTHON) scripts/check_floorplan.py --flow mgt_top_1125d --outline $(TOP_OUTLINE_1125) --chain-ends 10 \
	    mgt_top $(TOP_1125d_RESULTS)/6_final.def LOOKUP_VIEWS=$(mgt_lookup_1125c_VIEWS) GRADE_KIT=$(GRADE_KIT)
	$(PYTHON) scripts/pin_script.py $(TOP_1125d_RESULTS)/6_final.def --check flow/mgt_top_1125/pins_1_0.tcl
	$(PYTHON) scripts/slvt_share.py $(TOP_1125d_RESULTS)/6_final.def
	$(PYTHON) scripts/banned_cells.py --banned $(KIT)/banned.txt $(TOP_1125d_RESULTS)/6_final.def $(TOP_1125d_RESULTS)/6_final.v
	$(PYTHON) scripts/macro_placement.py $(TOP_1125b_RESULTS)/6_final.def $(TOP_1125d_RESULTS)/6_final.def
	mkdir -p $(SPARES_1125D)
	$(PYTHON) scripts/spare_report.py mgt_top $(TOP_1125d_RESULTS)/6_final.def $(TOP_1125D_REGIONS) \
	    --lef $(mgt_lookup_1125c_VIEWS)/mgt_lookup.lef --west-gates 60 --west-ao22 2 --west-cfg-flops 4 \
	    > $(SPARES_1125D)/mgt_top.txt || { tail -12 $(SPARES_1125D)/mgt_top.txt; exit 1; }
	tail -n 1 $(SPARES_1125D)/mgt_top.txt

# Directed benches of revision D's repairs at the block's pins, each of
# which must fail on revision C's block sources
include tests/revision_d/top_repairs.mk
top-repairs-test: revision-c-block-sources revision-d-block-sources

CI_STEPS += top-repairs-test reset-sim-1125d

# Worst setup and hold slack into the SRAM macros' inputs of every
# configuration, without and with the derate of their checks, from the
# sign-off runs (runs/macro_slack.txt is a copy of the table)
.PHONY: macro-slack
macro-slack:
	mkdir -p $(BUILD)/checks
	MACRO_BUILD=$(BUILD) sh scripts/macro_slack.sh > $(BUILD)/checks/macro_slack.txt
	cat $(BUILD)/checks/macro_slack.txt

