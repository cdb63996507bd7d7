# Macro clock branch through the macros' own clock gates
# Runs after macro_gates_detach.tcl and the tree, with the SDC read again
# and ::clock_tree_built set, since it times with mean_clock_arrival. The
# branch is built as for the ungated macros, with each macro's gates in
# the place of the buffer beside it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set advance $::env(MACRO_CLOCK_ADVANCE)
set least_advance $::env(MACRO_CLOCK_LEAST_ADVANCE)
set clock_name [get_name [lindex [all_clocks] 0]]
set clock_net [$block findNet [lindex $::macro_clock_pins 0 2]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Midway between early and late rising arrival, in ps
proc rising_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        utl::error FLW 942 "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# A buffer with its output net, macro_clock_buffer_NAME driving macro_clock_NAME.
# A netlist can't give a cell and a net one name.
proc new_buffer {master_name name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 941 "no cell $master_name"
    }
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$name]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $buffer
}

proc buffer_output_net {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

proc buffer_input {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

# Where a net is driven: its port, else its driver
proc driver_place {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
}

proc middle {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + double($inst_x) / [llength $insts]}]
        set y [expr {$y + double($inst_y) / [llength $insts]}]
    }
    list $x $y
}

# Macros and their pins
set macros [dict create]
foreach entry $::macro_clock_pins {
    lassign $entry inst_name term_name net_name
    dict lappend macros $inst_name $term_name
}

# Gates beside the pins
# Each macro's gates stand just outside the halo on the pin side of the
# macro, one row apart, and join the branch of the core edge nearest the
# macro.
proc gate_clock_input {gate_name} {
    foreach entry $::macro_clock_gates {
        lassign $entry macro_name name term
        if {$name eq $gate_name} {
            return [[[ord::get_db_block] findInst $gate_name] findITerm $term]
        }
    }
}

# The wrapper's gate is the smallest, and at a macro's 25 fF clock pin it
# is some 60 ps slower at FF than the buffer it replaces, which leaves no
# advance. Each macro gate is sized up to a gate of the buffer's strength.
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
    utl::error FLW 952 "no cell $::env(MACRO_CLOCK_GATE_CELL)"
}

set core [$block getCoreArea]
set branches [dict create]
dict for {inst_name terms} $macros {
    set inst [$block findInst $inst_name]
    set pin_box [[$inst findITerm [lindex $terms 0]] getBBox]
    set box [$inst getBBox]
    if {abs([$pin_box xMin] - [$box xMin]) < abs([$pin_box xMax] - [$box xMax])} {
        set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 3 * $dbu}]
    }
    set y [$pin_box yMin]

    set gaps [list \
        west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    foreach entry $::macro_clock_gates {
        lassign $entry macro_name gate_name term
        if {$macro_name ne $inst_name} {
            continue
        }
        set gate [$block findInst $gate_name]
        $gate swapMaster $gate_master
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        $gate setPlacementStatus PLACED
        set y [expr {$y + $row_height}]
        dict lappend branches $edge $gate
    }
}

# Branches and root
set branch_buffers {}
dict for {edge buffers} $branches {
    set branch [new_buffer $::env(MACRO_CLOCK_BUFFER) $edge {*}[middle $buffers]]
    set net [buffer_output_net $branch]
    foreach gate $buffers {
        [gate_clock_input [$gate getName]] connect $net
    }
    lappend branch_buffers $branch
}
set root [new_buffer $::env(MACRO_CLOCK_ROOT_BUFFER) root {*}[middle $branch_buffers]]
foreach branch $branch_buffers {
    [buffer_input $branch] connect [buffer_output_net $root]
}

# Supplies, and legal places for the new buffers before they are timed. A
# buffer whose pin channel has no rows can land some way from its macro.
global_connect
detailed_placement

# Advance of each macro on the mean register arrival, at one corner
proc macro_advance {macros clock_name scene} {
    set mean [mean_clock_arrival $clock_name $scene]
    set advances [dict create]
    dict for {inst_name terms} $macros {
        set least 1e9
        foreach term $terms {
            set least [expr {min($least, $mean - [rising_arrival [get_pins $inst_name/$term] $scene])}]
        }
        dict set advances $inst_name $least
    }
    return $advances
}

# Feed
# The nets of the register tree are tried from the port down, through
# buffers only, so that nets behind clock gates are left out. The first
# MACRO_CLOCK_FEED_TRIES are timed, and the one whose least advance meets the
# floor and whose mean advance is nearest the aim is kept. The advance is
# judged at FF, where the tree shrinks while the macros' input hold keeps
# its full value. MACRO_CLOCK_FEED_PORT = 0 leaves out the clock port's own
# net, for a level whose port is too far from its macros for the port's
# driver.
set feed_from_port 1
if {[info exists ::env(MACRO_CLOCK_FEED_PORT)]} {
    set feed_from_port $::env(MACRO_CLOCK_FEED_PORT)
}
set pending [list $clock_net]
set tried 0
set best ""
set best_miss 1e9
set root_input [buffer_input $root]
while {[llength $pending] && $tried < $::env(MACRO_CLOCK_FEED_TRIES)} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
            && ![string match macro_clock_buffer_* [$inst getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }

    if {$net eq $clock_net && !$feed_from_port} {
        continue
    }

    $root_input disconnect
    $root_input connect $net
    estimate_parasitics -placement
    set advances [dict values [macro_advance $macros $clock_name fast]]
    set least [tcl::mathfunc::min {*}$advances]
    set mean [expr {[tcl::mathop::+ {*}$advances] / [llength $advances]}]
    set miss [expr {abs($mean - $advance) + ($least < $least_advance ? 1000 : 0)}]
    puts [format "Macro clocks: fed from %-28s advance %.1f to %.1f ps (fast)" \
        [$net getName] $least [tcl::mathfunc::max {*}$advances]]
    if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
    }
    incr tried
}
$root_input disconnect
$root_input connect $best
estimate_parasitics -placement

# Register tree delay
# Where even the earliest feed leaves a macro under the floor, the register
# tree below the feed is delayed by one buffer at a time, up to three, placed
# beside the feed's driver. The macros keep their feed, so each buffer adds
# its own delay to the advance.
set delays 0
set least [tcl::mathfunc::min {*}[dict values [macro_advance $macros $clock_name fast]]]
while {$least < $least_advance && $delays < 3} {
    set delay [new_buffer $::env(MACRO_CLOCK_BUFFER) delay_$delays {*}[driver_place $best]]
    set delay_input [buffer_input $delay]
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && $iterm ne $root_input} {
            $iterm disconnect
            $iterm connect [buffer_output_net $delay]
        }
    }
    $delay_input connect $best
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set least [tcl::mathfunc::min {*}[dict values [macro_advance $macros $clock_name fast]]]
    incr delays
    puts [format "Macro clocks: register tree delayed by %d buffers, least advance %.1f ps (fast)" \
        $delays $least]
}

# The repairs that follow leave the branch and the gates as they are.
foreach inst [$block getInsts] {
    if {[string match macro_clock_buffer_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [buffer_output_net $inst] setDoNotTouch 1
    }
}
foreach entry $::macro_clock_gates {
    set gate [$block findInst [lindex $entry 1]]
    $gate setDoNotTouch 1
    [buffer_output_net $gate] setDoNotTouch 1
}

# Advance at both corners
set fast [macro_advance $macros $clock_name fast]
set slow [macro_advance $macros $clock_name slow]
puts "Macro clocks: fed from [$best getName], advance on the mean register arrival"
puts [format "  %-20s %10s %10s" macro "fast (ps)" "slow (ps)"]
set short {}
dict for {inst_name terms} $macros {
    puts [format "  %-20s %10.1f %10.1f" $inst_name [dict get $fast $inst_name] [dict get $slow $inst_name]]
    if {[dict get $fast $inst_name] < $least_advance} {
        lappend short $inst_name
    }
}
if {[llength $short]} {
    utl::error FLW 943 "macro clock advance under $least_advance ps at the fast corner: $short"
}
