#!/bin/sh
# Four-state reset simulation of mgt_top in poppy
#   tools/reset_sim.sh         the RTL in rtl/, must pass
#   tools/reset_sim.sh --bad   a copy without the bvalid reset, must fail
# RESET_RTL names another folder laid out as rtl/ (the 1.125 GHz grade's,
# build/rtl_1125/rtl), and RESET_WORK a work folder of its own for it.
# RESET_BAD_REGISTER names the bvalid register whose reset the bad copy
# loses: s_axi_bvalid, or bvalid_q where the pin is gated (revision D).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_WORK:-$root/build/checks/reset_x}
source_rtl=${RESET_RTL:-$root/rtl}
bad_register=${RESET_BAD_REGISTER:-s_axi_bvalid}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# Revision B's revision cell is made of tie cells.
simple_cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
mkdir -p "$work"

if [ ! -f "$source_rtl/mgt_top.v" ]; then
    echo "FAIL: no RTL in $source_rtl"
    exit 1
fi
rtl=$source_rtl
expect=pass
if [ "${1:-}" = "--bad" ]; then
    rtl=$work/bad_rtl
    expect=fail
    rm -rf "$rtl"
    cp -r "$source_rtl" "$rtl"
    sed -i "/^ *$bad_register *<= 1.b0;\$/d" "$rtl/mgt_axi_regs.v"
    if cmp -s "$source_rtl/mgt_axi_regs.v" "$rtl/mgt_axi_regs.v"; then
        echo "FAIL: the bvalid reset ($bad_register) was not found, so the bad copy is not bad"
        exit 1
    fi
fi

# Simulation
for file in "$cells" "$simple_cells" "$root/tests/reset_x/mgt_reset_x_tb.sv"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: missing $file"
        exit 1
    fi
done
log=$work/reset_x_$expect.log
cd "$work" && poppy sim --top mgt_reset_x_tb --seed 1 \
    "$rtl"/*.v "$rtl"/macros/*.v -v "$cells" -v "$simple_cells" \
    "$root/tests/reset_x/mgt_reset_x_tb.sv" > "$log" 2>&1
status=$?
grep -E '^ERROR|^RESET_X' "$log" | head -12

# Verdict
# Only a finished run counts. A crash or a compile error is a failure of
# the check itself, even where a failure was expected.
if ! grep -q '^RESET_X ' "$log"; then
    echo "FAIL: the simulation did not finish (exit $status), see $log"
    exit 1
fi
if [ $expect = pass ]; then
    [ $status -eq 0 ] && grep -q '^RESET_X PASS' "$log" && exit 0
    echo "FAIL: reset check failed on $source_rtl"
    exit 1
fi
if [ $status -ne 0 ] && grep -q '^RESET_X FAIL' "$log"; then
    echo "PASS: the copy without the bvalid reset was caught"
    exit 0
fi
echo "FAIL: the copy without the bvalid reset passed"
exit 1
