# Clock of the cfg_clk gate, delayed for its enable
#
# A clock gate stands near the root of its branch, so it is clocked well
# ahead of the mean register arrival, and its latch needs about 66 ps of
# setup at SS. cfg_phase, u_cfg_gate's enable, comes straight from a block
# pin whose 470 ps count from that mean, so at 888.89 ps the enable had
# -1.4 ps in sign-off with the tree as built, and no repair can help a path
# that is only the port's buffer. Each gate named in GATE_CLOCK_GATES whose
# enable has less than GATE_CLOCK_SETUP_AIM ps of setup slack at SS in the
# placement estimate gets clock buffers in front of its clock pin, one at a
# time and at most GATE_CLOCK_MOST_BUFFERS, until it has that much. Its
# gated registers (all of cfg_clk) move later by the same amount, which
# their paths into core_clk registers can spare; the enable's hold has
# several hundred ps. Gates whose enables come from registers are left to
# repair.

set block [ord::get_db_block]
set aim $::env(GATE_CLOCK_SETUP_AIM)
set most $::env(GATE_CLOCK_MOST_BUFFERS)
set master [[ord::get_db] findMaster $::env(GATE_CLOCK_BUFFER)]
if {$master eq "NULL"} {
    utl::error FLW 976 "no cell $::env(GATE_CLOCK_BUFFER)"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc enable_slack {gate_name} {
    set paths [find_timing_paths -to [get_pins $gate_name/ENA] -path_delay max -corner slow]
    if {![llength $paths]} {
        return 1e9
    }
    get_property [lindex $paths 0] slack
}

set gates {}
foreach gate_name $::env(GATE_CLOCK_GATES) {
    set inst [$block findInst $gate_name]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
        utl::error FLW 977 "no clock gate $gate_name"
    }
    lappend gates $inst
}

estimate_parasitics -placement
set added [dict create]
for {set round 0} {$round < $most} {incr round} {
    set short {}
    foreach gate $gates {
        set slack [enable_slack [$gate getName]]
        if {$slack < $aim} {
            lappend short [list $gate $slack]
        }
    }
    if {![llength $short]} {
        break
    }
    foreach entry $short {
        lassign $entry gate slack
        set gate_name [$gate getName]
        set count [expr {[dict exists $added $gate_name] ? [dict get $added $gate_name] : 0}]
        set pin [$gate findITerm CLK]
        set net [$pin getNet]
        lassign [$gate getLocation] x y
        set name gate_clock_delay_[string map {. _ [ _ ] {}} $gate_name]_$count
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x [expr {$y + 2 * $row_height}]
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
        dict set added $gate_name [expr {$count + 1}]
        puts [format "Gate clock: %s before %s, whose enable had %.1f ps at SS" $name $gate_name $slack]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
dict for {gate_name count} $added {
    puts [format "Gate clock: %s delayed by %d buffers, enable setup slack %.1f ps at SS" \
        $gate_name $count [enable_slack $gate_name]]
}
