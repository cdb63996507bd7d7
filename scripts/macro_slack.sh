#!/bin/sh
# Worst setup (SS) and hold (FF) slack into the SRAM macros' inputs of every
# configuration's sign-off run, without and with the macros' check derate.
# Writes one line a configuration; a missing run or an unparsed report fails.
set -u
build=${MACRO_BUILD:-build}
work=$build/checks/macro_slack
kit=$build/kit/asap7/lib/NLDM
stock=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"

# name level sdc library-folder run partition-views
configs="
mgt_lookup mgt_lookup mgt_lookup $stock mgt_lookup_full -
mgt_lookup_eco mgt_lookup mgt_lookup $kit mgt_lookup_eco_full -
mgt_lookup_1125 mgt_lookup mgt_lookup_1125 $kit mgt_lookup_1125_full -
mgt_lookup_1125b mgt_lookup mgt_lookup_1125 $kit mgt_lookup_1125b_full -
mgt_lookup_1125c mgt_lookup mgt_lookup_1125 $kit mgt_lookup_1125c_full -
mgt_top mgt_top mgt_top $stock mgt_top_full mgt_lookup/views
mgt_top_eco mgt_top mgt_top $kit mgt_top_eco_full mgt_lookup/eco_views
mgt_top_1125 mgt_top mgt_top_1125 $kit mgt_top_1125_full mgt_lookup_1125/views
mgt_top_1125b mgt_top mgt_top_1125 $kit mgt_top_1125b_full mgt_lookup_1125b/views
mgt_top_1125b_eco mgt_top mgt_top_1125 $kit mgt_top_1125b_eco_full mgt_lookup_1125b/views
mgt_top_1125c mgt_top mgt_top_1125 $kit mgt_top_1125c_full mgt_lookup_1125c/views
mgt_top_1125d mgt_top mgt_top_1125 $kit mgt_top_1125d_full mgt_lookup_1125c/views
"
only=${MACRO_CONFIGS:-}
for name in $only; do
    if ! echo "$configs" | grep -q "^$name "; then
        echo "FAIL: no configuration called $name"
        exit 1
    fi
done
# MACRO_RUNS names other runs for some configurations, as name=run pairs
runs=${MACRO_RUNS:-}
echo "Worst slack into the SRAM macros' inputs in ps, checks at 50 ps and derated to 55 ps (scripts/macro_slack.sh)"
printf '%-18s %-14s %-14s %-14s %-14s %s\n' configuration "setup SS 50" "setup SS 55" "hold FF 50" "hold FF 55" run
echo "$configs" | while read -r name level sdc libs run views; do
    [ -n "$name" ] || continue
    if [ -n "$only" ] && ! echo " $only " | grep -q " $name "; then
        continue
    fi
    for pair in $runs; do
        [ "${pair%%=*}" = "$name" ] && run=${pair#*=}
    done
    figures=""
    for corner in SS FF; do
        view_corner=$(case $corner in SS) echo slow;; FF) echo fast;; esac)
        for derate in off on; do
            log=$work/${name}_${corner}_$derate.log
            extra=$(case $derate in on) echo constraints/macro_checks.sdc;; off) echo;; esac)
            if [ ! -f "$build/signoff/$run/layout/final.v" ]; then
                echo "FAIL: $name: no sign-off run $build/signoff/$run"
                exit 1
            fi
            MACRO_LEVEL=$level MACRO_CORNER=$corner MACRO_LIB_DIR=$libs \
                MACRO_NETLIST=$build/signoff/$run/layout/final.v \
                MACRO_SPEF=$build/signoff/$run/parasitics/$corner.spef \
                MACRO_LOOKUP_VIEW=$build/$views/mgt_lookup_$view_corner.lib \
                MACRO_SDC="constraints/$sdc.sdc $extra" \
                sta -no_splash -exit scripts/macro_slack.tcl > "$log" 2>&1
            line=$(grep "^Macro inputs " "$log")
            if [ -z "$line" ]; then
                echo "FAIL: $name $corner derate $derate: no result in $log"
                exit 1
            fi
            case $corner in
                SS) figures="$figures $(echo "$line" | sed 's/.*: setup \([-0-9.]*\) ps.*/\1/')";;
                FF) figures="$figures $(echo "$line" | sed 's/.*, hold \([-0-9.]*\) ps.*/\1/')";;
            esac
        done
    done
    set -- $figures
    printf '%-18s %-14s %-14s %-14s %-14s %s\n' "$name" "$1" "$2" "$3" "$4" "$run"
done
