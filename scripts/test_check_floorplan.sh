#!/bin/sh
# The floorplan check on its own cases: the good one passes, each bad one
# fails on the check it was made for
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/build/checks/floorplan/cases
status=0

python3 "$root/tests/cases/floorplan/make_cases.py" "$cases" || exit 1

expect() {
    wanted=$1
    shift
    output=$(python3 "$root/scripts/check_floorplan.py" mgt_lookup "$@")
    result=$?
    if [ "$wanted" = pass ]; then
        verdict=$([ $result -eq 0 ] && echo ok || echo WRONG)
    else
        verdict=$([ $result -ne 0 ] && echo "$output" | grep -q "^FAIL $wanted:" && echo ok || echo WRONG)
    fi
    echo "$verdict: $(basename "$1") $2 expects $wanted"
    if [ "$verdict" != ok ]; then
        echo "$output" | sed 's/^/    /'
        status=1
    fi
}

expect pass "$cases/good.def"
expect macro_columns "$cases/bad_orientation.def"
expect pin_sides "$cases/bad_pin_side.def"
expect scan_chain_length "$cases/bad_chain_long.def"
expect macro_keepouts "$cases/bad_keepout.def"
expect routing_layers "$cases/bad_layer.def"
expect inputs "$cases/bad_no_nets.def"
expect inputs "$cases/missing.def"
expect routing_layers "$cases/good.def" MAX_ROUTING_LAYER=M7
expect utilization_setting "$cases/good.def" CORE_UTILIZATION=60
exit $status
