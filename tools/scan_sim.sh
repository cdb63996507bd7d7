#!/bin/sh
# Scan shift simulation of a routed netlist in poppy, four-state
#   tools/scan_sim.sh mgt_lookup         the partition, must pass
#   tools/scan_sim.sh mgt_top            the top with the partition linked in, must pass
#   tools/scan_sim.sh mgt_lookup --bad   a copy with one scan input cut, must fail
# SCAN_VARIANT=eco takes the ECO'd netlists in place of the frozen ones, and
# SCAN_GRADE=1125 those of the 1.125 GHz grade (build/<level>_1125), and
# SCAN_LOOKUP_VARIANT another variant for the partition than for the top
# (base under the ECO'd top of revision B, eco_irq), and SCAN_LOOKUP_GRADE
# another grade for the partition (1125c under revision B's ECO'd top and
# under revision D's top, SCAN_GRADE=1125d).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
level=${1:-}
variant=${SCAN_VARIANT:-base}
grade=${SCAN_GRADE:+_$SCAN_GRADE}
lookup_grade=${SCAN_LOOKUP_GRADE:+_$SCAN_LOOKUP_GRADE}
lookup_grade=${lookup_grade:-$grade}
lookup=$root/build/mgt_lookup$lookup_grade/results/asap7/mgt_lookup/${SCAN_LOOKUP_VARIANT:-$variant}/6_final.v
top=$root/build/mgt_top$grade/results/asap7/mgt_top/$variant/6_final.v

case "$level" in
    mgt_lookup) netlists=$lookup; define=; cut_chain=2 ;;
    mgt_top) netlists="$top $lookup"; define=-DSCAN_TOP; cut_chain=18 ;;
    *) echo "usage: tools/scan_sim.sh mgt_lookup|mgt_top [--bad]"; exit 2 ;;
esac

expect=pass
cut=
work=$root/build/checks/scan/$variant$grade/$level
if [ "$lookup_grade" != "$grade" ]; then
    work=$root/build/checks/scan/$variant$grade$lookup_grade/$level
fi
if [ "${2:-}" = "--bad" ]; then
    expect=fail
    cut="--cut $cut_chain:100"
    work=${work}_bad
fi

for file in $netlists "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$root/tests/scan/mgt_scan_tb.sv"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: missing $file"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Chains in the netlist
if ! python3 "$root/tests/scan/scan_chains.py" --top "$level" --out "$work" $cut $netlists > "$work/trace.log" 2>&1; then
    cat "$work/trace.log"
    echo "FAIL: the chains of $level could not be traced"
    exit 1
fi
grep -v '^netlist: scan_out' "$work/trace.log"

# Simulation
log=$work/sim.log
cd "$work" && poppy sim --top mgt_scan_tb --seed 1 --threads 2 --build-threads 2 \
    -nospecify --timescale 1ns/1ps $define -I"$work" \
    netlist.v "$root"/rtl/macros/*.v \
    -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
    -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$root/tests/scan/mgt_scan_tb.sv" > "$log" 2>&1
status=$?
grep -E '^ERROR|^ +scan_out|^SCAN' "$log"

# Verdict
# Only a finished run counts. A crash or a compile error is a failure of
# the check itself, even where a failure was expected.
if ! grep -q '^SCAN \(PASS\|FAIL\): ' "$log"; then
    tail -20 "$log"
    echo "FAIL: the simulation did not finish (exit $status), see $log"
    exit 1
fi
if [ $expect = pass ]; then
    [ $status -eq 0 ] && grep -q '^SCAN PASS: ' "$log" && exit 0
    echo "FAIL: scan shift of $level"
    exit 1
fi
failed=$(grep -c '^SCAN FAIL length' "$log")
if [ $status -ne 0 ] && [ "$failed" -eq 1 ] && grep -q "^SCAN FAIL .*scan_out\[$cut_chain\]" "$log"; then
    echo "PASS: the cut in chain $cut_chain was caught, and only there"
    exit 0
fi
echo "FAIL: the copy with chain $cut_chain cut was not caught as expected"
exit 1
