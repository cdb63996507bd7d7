# After the clock tree: port budgets, macro clocks, repair

# Clock trunk, where the level's settings shift it
if {[info exists ::env(CLOCK_TRUNK_SHIFT)] && $::env(CLOCK_TRUNK_SHIFT) ne ""} {
    source [file join [file dirname [info script]] clock_trunk_shift.tcl]
}

# Port budgets
# The SDC is read again with the tree standing, so that every port delay
# counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock root
# The top's tree is balanced to revision B's partition, whose clock port
# drives a tree root of CLOCK_ROOT_CELL beside the macros' own root. The
# tree is built on that root (CTS_ARGS), and a tree cell of any other kind
# at the port stops the run.
set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match clkbuf_* [$inst getName]] && $master_name ne $::env(CLOCK_ROOT_CELL)} {
                utl::error FLW 953 "clock root [$inst getName] is $master_name, not $::env(CLOCK_ROOT_CELL)"
            }
        }
    }
}

# Macro clocks through their gates
source [file join [file dirname [info script]] macro_clock_advance.tcl]

# Port cells
source [file join [file dirname [info script]] port_cells.tcl]

# Setup and hold
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Power recovery in repair, where the level's settings ask for it
if {[info exists ::env(POWER_RECOVERY_PERCENT)] && $::env(POWER_RECOVERY_PERCENT) ne ""} {
    source [file join [file dirname [info script]] power_recovery.tcl]
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
