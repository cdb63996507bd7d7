#!/bin/sh
# Build the testbench with Verilator and run the given runs (default: all)
set -eu

ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BENCH_BUILD:-$ROOT/build/bench/verilator}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PERIOD_NS=${PERIOD_NS:-0.94118}
RUNS=${*:-"formats full_table updates parity collisions links core_reset cfg_reset workload idle"}

# The clock gate is a kit cell, so its kit model comes in from the platform.
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The RTL can come from a copy (BENCH_RTL), which keeps design.json's file list.
# BENCH_CFLAGS=-O0 builds in a sixth of the time for a short run.
RTL=${BENCH_RTL:-rtl}
CFLAGS=${BENCH_CFLAGS:--O1}

# The macro-read probes bind into the macro models, so they stay out of the
# sign-off bench and are compiled here only.
mkdir -p "$BUILD"
cd "$ROOT"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet-exit \
    --output-groups 4 --output-split-cfuncs 1000 -CFLAGS "$CFLAGS" \
    --timescale 1ns/1ps --top-module mgt_tb -Itb -Mdir "$BUILD" +define+MGT_MACRO_READS \
    tb/mgt_tb_reads.sv tb/mgt_tb.sv \
    $(sed -n "s|^ *\"rtl/\([^\"]*\.v\)\",\{0,1\}\$|$RTL/\1|p" design.json) "$RTL"/macros/*.v "$CELLS" \
    > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

status=0
for run in $RUNS; do
    start=$(date +%s.%N)
    "$BUILD/Vmgt_tb" +verilator+quiet "+test=$run" "+period_ns=$PERIOD_NS" > "$BUILD/$run.log" 2>&1 || true
    end=$(date +%s.%N)
    # Verilator's own closing lines start with "- ".
    last=$(grep -v '^- ' "$BUILD/$run.log" | tail -n 1)
    printf '%-12s %-12s %6.2f s\n' "$run" "$last" "$(echo "$end - $start" | bc)"
    grep -h '^FIGURE' "$BUILD/$run.log" | grep -v 'FIGURE cycles' || true
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$BUILD/$run.log"; then
        grep -h '^ERROR' "$BUILD/$run.log" | head -5
        status=1
    fi
done
exit $status
