#!/bin/bash
# Activity of a layout stage's partition netlist in the traffic window
#   tools/stage_activity.sh STAGE_DIR CONFIG
# STAGE_DIR holds netlist.v (the partition, written from the stage's
# database). The workload run of the testbench is simulated in poppy, four
# states from X, with that netlist in all four pipes and the kit's cell
# models. A first run finds the traffic window with the probe of
# tests/window; a second dumps u_lookup0's own nets from just before the
# window's first edge to just after its last into STAGE_DIR/activity.vcd,
# and window_ps.txt gives the window in the dump's time steps.
#
# poppy's runs put the traffic later than Verilator's, since the bench's
# random draws before it differ, so the window is taken from poppy's own
# run: it must hold as many edges, over as long a time, as CONFIG's [power]
# from_ns and to_ns, or the script fails.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
dir=${1:?usage: stage_activity.sh STAGE_DIR CONFIG}
config=${2:?usage: stage_activity.sh STAGE_DIR CONFIG}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
design=$root/designs/mgt_lookup_1125c.json
period_ns=0.88889

fail() {
    echo "FAIL: $*"
    exit 1
}

for file in "$dir/netlist.v" "$config" "$design" "$root/tests/window/mgt_window_probe.sv" \
    "$root/tests/window/mgt_window_dump.sv"; do
    [ -f "$file" ] || fail "missing $file"
done

# The configured window
from_ns=$(sed -n 's/^from_ns = \([0-9.]*\)$/\1/p' "$config")
to_ns=$(sed -n 's/^to_ns = \([0-9.]*\)$/\1/p' "$config")
[ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "no [power] from_ns and to_ns in $config"

# The kit's models are RVT only; the L and SL cells have the same function.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$dir/netlist.v" > "$dir/netlist_rvt.v"
grep -q '^module mgt_lookup' "$dir/netlist_rvt.v" || fail "no module mgt_lookup in $dir/netlist.v"

# The bench's files, the top's clock gate, the netlist in place of the
# partition's RTL, the macros' models and the cells
bench=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["bench"]["files"]))' "$design")
[ -n "$bench" ] || fail "no bench files in $design"
models=
for kind in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    [ -f "$cells/asap7sc7p5t_$kind.v" ] || fail "missing $cells/asap7sc7p5t_$kind.v"
    models="$models -v $cells/asap7sc7p5t_$kind.v"
done

simulate() {
    local log=$1
    shift
    (cd "$root" && poppy sim --top mgt_tb --top mgt_window_probe --top mgt_window_dump --seed 1 \
        --threads 4 --build-threads 4 -nospecify --timescale 1ns/1ps -Itb +define+WINDOW_NETLIST \
        $bench rtl/mgt_clock_gate.v "$dir/netlist_rvt.v" rtl/macros/*.v \
        tests/window/mgt_window_probe.sv tests/window/mgt_window_dump.sv $models \
        +test=workload "+period_ns=$period_ns" "$@") > "$log" 2>&1
    local status=$?
    grep -h '^ERROR\|error:' "$log" | head -5
    [ $status -eq 0 ] || fail "the run ended with exit $status, see $log"
}

window_line() {
    local line
    line=$(grep '^WINDOW edges ' "$1")
    [ -n "$line" ] && [ "$(echo "$line" | wc -l)" -eq 1 ] || fail "no single WINDOW line in $1"
    echo "$line" | grep -Eq '^WINDOW edges [0-9]+ first_edge [0-9]+ last_edge [0-9]+ first_ns [0-9.]+ last_ns [0-9.]+ period_ns [0-9.]+ any_edges [0-9]+ total_edges [0-9]+$' \
        || fail "unparsed line in $1: $line"
    echo "$line"
}

# First run: the whole workload, which must pass, and its window
rm -f "$dir/activity.vcd"
simulate "$dir/find.log" +dump_file=/dev/null +dump_from_ns=1e9 +dump_to_ns=1e9
[ "$(grep -v '^WINDOW ' "$dir/find.log" | tail -n 1)" = "BENCH PASS" ] || fail "the workload run failed, see $dir/find.log"
set -- $(window_line "$dir/find.log")
edges=$3 first_ns=$9 last_ns=${11}
span=$(echo "$last_ns - $first_ns" | bc)
config_span=$(echo "$to_ns - $from_ns" | bc)
config_edges=$(echo "($to_ns - $from_ns) / 0.888 + 1" | bc)
[ "$edges" -eq "$config_edges" ] && [ "$span" = "$config_span" ] \
    || fail "the netlist's window holds $edges edges over $span ns, the configuration's $config_edges over $config_span ns"

# Second run: the dump of the window
simulate "$dir/dump.log" "+dump_file=$dir/activity.vcd" "+dump_from_ns=$first_ns" "+dump_to_ns=$last_ns"
grep -q '^DUMP end ' "$dir/dump.log" || fail "the dump did not reach the window's end, see $dir/dump.log"
[ -s "$dir/activity.vcd" ] || fail "no dump in $dir/activity.vcd"
set -- $(window_line "$dir/dump.log")
[ "$9" = "$first_ns" ] && [ "${11}" = "$last_ns" ] || fail "the dump's run put the window at $9 to ${11} ns, the first run at $first_ns to $last_ns"

echo "$(echo "$first_ns * 1000 / 1" | bc) $(echo "$last_ns * 1000 / 1" | bc)" > "$dir/window_ps.txt"
echo "window $first_ns to $last_ns ns in the netlist's run ($edges edges, $span ns, as configured), $(du -h "$dir/activity.vcd" | cut -f1) dumped"
