# Testbench runs in poppy, four-state
#
#   make -f tools/sim.mk bench-four-state                   every run
#   make -f tools/sim.mk bench-four-state BENCH_RUNS=parity one run
#
# The Verilator build of the same bench is tb/run.sh.

SIM_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIM_ROOT := $(abspath $(SIM_TOOLS_DIR)/..)
SIM_BUILD ?= $(SIM_ROOT)/build/bench/poppy
FLOW_HOME ?= /opt/orfs/flow
BENCH_RUNS ?= formats full_table updates parity collisions links core_reset cfg_reset workload idle
BENCH_PERIOD_NS ?= 0.94118
SIM_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_RTL = $(shell sed -n 's/^ *"\(rtl\/[^"]*\.v\)",\{0,1\}$$/\1/p' $(SIM_ROOT)/design.json)

.PHONY: bench-four-state
bench-four-state:
	mkdir -p $(SIM_BUILD)
	cd $(SIM_ROOT) && status=0; \
	for run in $(BENCH_RUNS); do \
	    poppy sim --top mgt_tb --timescale 1ns/1ps -Itb +define+MGT_MACRO_READS \
	        tb/mgt_tb_reads.sv tb/mgt_tb.sv $(SIM_RTL) rtl/macros/*.v \
	        -v $(SIM_CELLS) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(SIM_BUILD)/$$run.log 2>&1; \
	    last=$$(tail -n 1 $(SIM_BUILD)/$$run.log); \
	    echo "$$run: $$last"; \
	    if [ "$$last" != "BENCH PASS" ]; then grep -h '^ERROR' $(SIM_BUILD)/$$run.log | head -5; status=1; fi; \
	done; \
	exit $$status
