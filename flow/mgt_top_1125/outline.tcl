# Block outline of the 1.125 GHz grade
# Release 1.0's outline script derives the die from the partition's size,
# which the grade keeps. The grade takes release 1.0's die and core as fixed
# numbers, so anything else stops the floorplan.

source $::env(TOP_FLOW_DIR)/outline.tcl

set expected_die "0 0 269.298 188.190"
set expected_core "2.160 2.160 267.138 186.030"
foreach {name expected} [list DIE_AREA $expected_die CORE_AREA $expected_core] {
    set got {}
    foreach value $::env($name) {
        lappend got [format %.3f $value]
    }
    set want {}
    foreach value $expected {
        lappend want [format %.3f $value]
    }
    if {$got ne $want} {
        error "outline.tcl: $name is {$got}, release 1.0's is {$want}"
    }
}
puts "Outline: release 1.0's die and core, as fixed for the 1.125 GHz grade"
