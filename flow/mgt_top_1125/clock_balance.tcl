# Partition clock pins, balanced after the clock tree
#
# The four partitions are one hardened block, so each has the same insertion
# delay below its clock pin, which its timing view gives as its longest
# clock tree path. The tree builder left release 1.0's pins up to 35 ps
# apart at SS, and the partitions' registers some 30 ps ahead of the top's.
# Here every pin is brought to the time at which the partition's latest
# registers are clocked with the top's mean register at SS: the mean
# register arrival of the top less the partition's longest clock tree path.
# A pin that arrives early is delayed by clock buffers put between its tree
# net and the pin, beside the pin; where a pin already arrives later, the
# others are brought to it. Hold is then repaired afresh by the release 1.0
# finish that follows.

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Midway between early and late rising arrival, in ps
proc pin_arrival {pin_name scene} {
    with_output_to_variable text {report_arrival -scene $scene [get_pins $pin_name]}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 971 "no rising clock arrival at $pin_name"
    }
    expr {($early + $late) / 2.0}
}

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mgt_lookup"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
    utl::error FLW 972 "expected four partitions, found [llength $partitions]"
}

proc pin_arrivals {partitions scene} {
    set arrivals [dict create]
    foreach name $partitions {
        dict set arrivals $name [pin_arrival $name/core_clk $scene]
    }
    return $arrivals
}

proc report_pins {label corner arrivals} {
    set line "Partition clock pins $label ($corner, ps):"
    dict for {name arrival} $arrivals {
        append line [format " %s %.1f" $name $arrival]
    }
    set values [dict values $arrivals]
    append line [format ", spread %.1f" \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $line
}

# The partition's longest clock tree path at SS, from its slow view, at the
# view's smallest input slew
set view ""
foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *mgt_lookup_slow.lib $lib]} {
        set view $lib
    }
}
if {$view eq ""} {
    utl::error FLW 974 "no slow view of mgt_lookup among SLOW_LIB_FILES"
}
set fh [open $view]
set text [read $fh]
close $fh
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)} $text -> insertion]} {
    utl::error FLW 975 "no max_clock_tree_path in $view"
}

set arrivals [pin_arrivals $partitions slow]
report_pins "after the tree" SS $arrivals
set top_mean [mean_clock_arrival [get_name [get_clocks core_clk]] slow]
set aligned [expr {$top_mean - $insertion}]
set target [tcl::mathfunc::max $aligned {*}[dict values $arrivals]]
puts [format "Clock balance: top registers' mean %.1f ps, partition insertion %.1f ps, pins aimed at %.1f ps (SS)" \
    $top_mean $insertion $target]

# One buffer at a time on the earliest pin, of the kind whose delay at SS
# fits what the pin still lacks best, as measured on that pin.
set kinds $::env(CLOCK_BALANCE_BUFFERS)
set added 0
set settled {}
for {set round 0} {$round < 24} {incr round} {
    set arrivals [pin_arrivals $partitions slow]
    set earliest ""
    set lack 0.0
    dict for {name arrival} $arrivals {
        if {$name ni $settled && $target - $arrival > $lack} {
            set earliest $name
            set lack [expr {$target - $arrival}]
        }
    }
    if {$earliest eq ""} {
        break
    }
    set pin [[$block findInst $earliest] findITerm core_clk]
    set net [$pin getNet]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMax] + $dbu}]

    # Try each kind and keep the one that comes nearest the target.
    set best ""
    set best_miss $lack
    foreach kind $kinds {
        set master [[ord::get_db] findMaster $kind]
        if {$master eq "NULL"} {
            utl::error FLW 973 "no cell $kind"
        }
        set name clock_balance_${earliest}_$added
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set out [odb::dbNet_create $block ${name}_net]
        $out setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $out
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $net
            }
        }
        $pin disconnect
        $pin connect $out
        estimate_parasitics -placement
        set miss [expr {abs($target - [pin_arrival $earliest/core_clk slow])}]
        $pin disconnect
        $pin connect $net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out
        if {$miss < $best_miss} {
            set best $kind
            set best_miss $miss
        }
    }
    if {$best eq ""} {
        # No buffer brings this pin nearer: it is as close as buffers go.
        lappend settled $earliest
        continue
    }
    set name clock_balance_${earliest}_$added
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $best] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $out
        } elseif {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    $pin disconnect
    $pin connect $out
    global_connect
    detailed_placement
    estimate_parasitics -placement
    incr added
    puts [format "Clock balance: %s %s on %s, %.1f ps short before" $name $best $earliest $lack]
}

report_pins "balanced with $added buffers" SS [pin_arrivals $partitions slow]
report_pins "balanced" FF [pin_arrivals $partitions fast]
