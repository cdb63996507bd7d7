#!/bin/sh
# Build a copy of the testbench against a folder of RTL and run it in the simulator
set -eu

ROOT=$(cd "$(dirname "$0")/.." && pwd)
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PERIOD_NS=${PERIOD_NS:-0.94118}
CFLAGS=${BENCH_CFLAGS:--O1}

# Folders given relative to the caller's directory
absolute() {
    case $1 in
        /*) printf '%s\n' "$1" ;;
        *) printf '%s\n' "$(pwd)/$1" ;;
    esac
}

TB=$(absolute "${BENCH_TB:-$ROOT/tb}")
RTL_DIR=$(absolute "${BENCH_RTL_DIR:-$ROOT/rtl}")
BUILD=$(absolute "${BENCH_BUILD:-$ROOT/build/bench_copy}")
CASES=$(absolute "${BENCH_CASES:-$(dirname "$TB")/tests/cases}")

# The macro-read probes: the bench's own, or another file that defines them
READS=$(absolute "${BENCH_READS:-$TB/mgt_tb_reads.sv}")

# Further checks of the caller's, bound into the RTL (space-separated files)
EXTRA=
for file in ${BENCH_EXTRA:-}; do
    EXTRA="$EXTRA $(absolute "$file")"
done

# The revision cell instantiates tie cells, so the simple cells come in
# beside the sequential ones that hold the clock gate.
STDCELL=$FLOW_HOME/platforms/asap7/verilog/stdcell
CELLS="$STDCELL/asap7sc7p5t_SEQ_RVT_TT_220101.v $STDCELL/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# Inputs
for file in "$TB/mgt_tb.sv" "$READS" $EXTRA $CELLS; do
    [ -f "$file" ] || { echo "bench_copy: $file is missing"; exit 1; }
done
[ -d "$CASES" ] || { echo "bench_copy: cases folder $CASES is missing"; exit 1; }
RTL_FILES=$(ls "$RTL_DIR"/*.v "$RTL_DIR"/macros/*.v 2>/dev/null || true)
[ -n "$(ls "$RTL_DIR"/*.v 2>/dev/null || true)" ] || { echo "bench_copy: no RTL files in $RTL_DIR"; exit 1; }
[ -n "$(ls "$RTL_DIR"/macros/*.v 2>/dev/null || true)" ] || { echo "bench_copy: no macro models in $RTL_DIR/macros"; exit 1; }

# Every run that the bench selects by name, unless runs are given
RUNS=${*:-$(sed -n 's/.*selected("\([a-z0-9_]*\)").*/\1/p' "$TB/mgt_tb.sv")}
[ -n "$RUNS" ] || { echo "bench_copy: no runs found in $TB/mgt_tb.sv"; exit 1; }

# MGT_REPORT_CHECK compiles the bench's checks on the top's error-report
# registers where the bench has them; the sign-off build leaves them out.
mkdir -p "$BUILD"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet-exit \
    --output-groups 4 --output-split-cfuncs 1000 -CFLAGS "$CFLAGS" \
    --timescale 1ns/1ps --top-module mgt_tb -I"$TB" -Mdir "$BUILD/obj" \
    +define+MGT_MACRO_READS +define+MGT_REPORT_CHECK \
    "$READS" $EXTRA "$TB/mgt_tb.sv" $RTL_FILES $CELLS \
    > "$BUILD/build.log" 2>&1 || { tail -40 "$BUILD/build.log"; exit 1; }

# The bench opens its cases as tests/cases/NAME, so each run starts in a
# folder that links them there.
mkdir -p "$BUILD/run/tests"
rm -f "$BUILD/run/tests/cases"
ln -s "$CASES" "$BUILD/run/tests/cases"

status=0
for run in $RUNS; do
    start=$(date +%s.%N)
    (cd "$BUILD/run" && "$BUILD/obj/Vmgt_tb" +verilator+quiet "+test=$run" "+period_ns=$PERIOD_NS") \
        > "$BUILD/$run.log" 2>&1 || true
    end=$(date +%s.%N)
    # Verilator's own closing lines start with "- ".
    last=$(grep -v '^- ' "$BUILD/$run.log" | tail -n 1)
    printf '%-16s %-12s %6.2f s\n' "$run" "$last" "$(echo "$end - $start" | bc)"
    grep -h '^FIGURE' "$BUILD/$run.log" | grep -v 'FIGURE cycles' || true
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$BUILD/$run.log"; then
        grep -h '^ERROR\|^%Error' "$BUILD/$run.log" | head -5
        status=1
    fi
done
exit $status
