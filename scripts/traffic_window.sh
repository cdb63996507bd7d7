#!/bin/bash
# Traffic window of the workload run, from the probe in tests/window
#   scripts/traffic_window.sh [SOURCES...]
# SOURCES: released (the partition's sign-off file list), revision_b, eco
# (make eco-irq-sources first), random and ones (the released list from a
# random and an all-ones start). Default: these five, which must agree.
# seedN starts the released list from a random state with simulator seed N.
# WINDOW_TEST names another run of the bench, WINDOW_WORK the work folder.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${WINDOW_WORK:-$root/build/power_work/window}
test_run=${WINDOW_TEST:-workload}
period_ns=${WINDOW_PERIOD_NS:-0.88889}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow_home/platforms/asap7/verilog/stdcell
probe=$root/tests/window/mgt_window_probe.sv
eco_src=${WINDOW_ECO_SRC:-$root/build/eco_lookup_error_irq/src}
design=$root/designs/mgt_lookup_1125b.json
sources=${*:-released revision_b eco random ones}

# Sign-off's power run builds the bench in Verilator with these options and
# runs it with seed 1. The bench's own random draws (the spacing of AXI
# writes during the table load) decide when traffic starts, so the window
# holds only for the same simulator and seed.
seed=1

fail() {
    echo "FAIL: $*"
    exit 1
}

for file in "$probe" "$design" "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"; do
    [ -f "$file" ] || fail "missing $file"
done

# File lists
# released: the bench and partition lists of the partition's design file.
# revision_b: rtl/*.v with revision B's own files in place of the same names.
rtl_list() {
    case $1 in
        released)
            python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["bench"]["files"] + design["files"]))' "$design" | sed "s|^|$root/|"
            ;;
        revision_b)
            for file in "$root"/rtl/*.v; do
                [ -f "$root/rtl/revision_b/$(basename "$file")" ] || echo "$file"
            done
            ls "$root"/rtl/revision_b/*.v
            echo "$root/tb/mgt_tb.sv"
            ;;
        eco)
            ls "$eco_src"/rtl/*.v
            echo "$eco_src/tb/mgt_tb.sv"
            ;;
    esac
}

build() {
    local name=$1 tree=$2 files
    files=$(rtl_list "$name") || fail "no file list for $name"
    [ -n "$files" ] || fail "empty file list for $name"
    for file in $files; do
        [ -f "$file" ] || fail "$name: missing $file"
    done
    mkdir -p "$work/$name"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet-exit \
        --output-groups 4 --output-split-cfuncs 1000 -CFLAGS -O1 \
        --x-initial unique --x-assign unique --timescale 1ns/1ps -I"$tree/tb" \
        -Mdir "$work/$name/obj" -o Vwindow \
        $files "$tree"/rtl/macros/*.v "$probe" \
        -v "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
        > "$work/$name/build.log" 2>&1 || { tail -20 "$work/$name/build.log"; fail "$name: build failed"; }
}

# One run: bench verdict, then the probe's line
measure() {
    local name=$1 binary=$2 tree=$3 log=$work/$1/$test_run.log
    shift 3
    (cd "$tree" && "$binary" +verilator+quiet "$@" "+test=$test_run" "+period_ns=$period_ns") > "$log" 2>&1
    local status=$?
    local last
    last=$(grep -v '^- ' "$log" | grep -v '^WINDOW ' | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
        grep -h '^ERROR\|^%Error' "$log" | head -5
        fail "$name: run $test_run did not pass (exit $status), see $log"
    fi

    local line
    line=$(grep '^WINDOW edges ' "$log")
    [ -n "$line" ] && [ "$(echo "$line" | wc -l)" -eq 1 ] || fail "$name: no single WINDOW line in $log"
    echo "$line" | grep -Eq '^WINDOW edges [0-9]+ first_edge [0-9]+ last_edge [0-9]+ first_ns [0-9.]+ last_ns [0-9.]+ period_ns [0-9.]+ any_edges [0-9]+ total_edges [0-9]+$' \
        || fail "$name: unparsed line in $log: $line"
    set -- $line
    local edges=$3 first_edge=$5 last_edge=$7 first_ns=$9 last_ns=${11} period=${13} any=${15} total=${17}
    [ "$edges" -gt 0 ] || fail "$name: no edge in run $test_run at which all four partitions take a header"

    local start shape=contiguous
    start=$(grep '^WINDOW start_group ' "$log" | awk '{print $3}')
    [ $((last_edge - first_edge + 1)) -eq "$edges" ] || shape="with gaps ($((last_edge - first_edge + 1)) edges spanned)"
    printf '%-11s edges %d (%s), first edge %d at %s ns, last edge %d at %s ns, period %s ns, any pipe %d, run %d edges, start group %s\n' \
        "$name" "$edges" "$shape" "$first_edge" "$first_ns" "$last_edge" "$last_ns" "$period" "$any" "$total" "${start:-?}"
    echo "$edges $first_edge $last_edge $first_ns $last_ns" > "$work/$name/window.txt"
}

reference=
for name in $sources; do
    case $name in
        released | revision_b)
            build "$name" "$root"
            measure "$name" "$work/$name/obj/Vwindow" "$root" "+verilator+seed+$seed"
            ;;
        eco)
            [ -f "$eco_src/done" ] || fail "no patched sources in $eco_src (make eco-irq-sources)"
            build eco "$eco_src"
            measure eco "$work/eco/obj/Vwindow" "$eco_src" "+verilator+seed+$seed"
            ;;
        random | ones | seed[0-9]*)
            [ -x "$work/released/obj/Vwindow" ] || build released "$root"
            mkdir -p "$work/$name"
            case $name in
                random) start="+verilator+rand+reset+2 +verilator+seed+$seed" ;;
                ones) start="+verilator+rand+reset+1 +verilator+seed+$seed" ;;
                *) start="+verilator+rand+reset+2 +verilator+seed+${name#seed}" ;;
            esac
            measure "$name" "$work/released/obj/Vwindow" "$root" $start
            ;;
        *)
            fail "unknown sources $name"
            ;;
    esac

    # Another seed also reseeds the bench's draws, so it must keep the
    # number of edges but may move them. Every other source must give the
    # first one's window exactly.
    if [ -z "$reference" ]; then
        reference=$name
    elif [ "${name#seed}" != "$name" ]; then
        read -r edges first_edge _ < "$work/$name/window.txt"
        read -r reference_edges reference_first _ < "$work/$reference/window.txt"
        [ "$edges" -eq "$reference_edges" ] || fail "$name gives $edges edges, $reference $reference_edges"
        echo "$name: the same $edges edges, moved by $((first_edge - reference_first)) edges against $reference"
    elif ! cmp -s "$work/$reference/window.txt" "$work/$name/window.txt"; then
        fail "$name gives another window than $reference"
    fi
done

set -- $(cat "$work/$reference/window.txt")
echo "TRAFFIC WINDOW from_ns $4 to_ns $5 (edges $2 to $3, $1 edges with all four pipes taking a header)"
