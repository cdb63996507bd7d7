# Clock trunk shift (CLOCK_TRUNK_SHIFT = "DX DY", in microns)
# The register tree's root drives one trunk buffer. Moving that buffer
# lengthens the wires into and out of it, which delays every register's
# clock by about as much at SS as at FF, since wire delay does not change
# with the corner, whereas the tree's own cells are far slower at SS. It
# runs before the SDC is read again, so that the port budgets count from
# the shifted tree; the final legalization puts the buffer on a site.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CLOCK_TRUNK_SHIFT) shift_x shift_y
set root_term [$block findBTerm [get_name [get_ports core_clk]]]
set roots {}
foreach iterm [[$root_term getNet] getITerms] {
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
        lappend roots [$iterm getInst]
    }
}
if {[llength $roots] != 1} {
    utl::error FLW 970 "the clock port drives [llength $roots] tree cells, not one"
}
set root [lindex $roots 0]
set trunks {}
foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $root && [string match clkbuf_* [$inst getName]]} {
        lappend trunks $inst
    }
}
if {[llength $trunks] != 1} {
    utl::error FLW 971 "the tree's root [$root getName] drives [llength $trunks] tree cells, not one"
}
set trunk [lindex $trunks 0]
lassign [$trunk getLocation] x y
set new_x [expr {$x + round($shift_x * $dbu)}]
set new_y [expr {$y + round($shift_y * $dbu)}]
$trunk setLocation $new_x $new_y
utl::info FLW 972 "clock trunk [$trunk getName] moved by $shift_x, $shift_y um to [expr {$new_x / double($dbu)}], [expr {$new_y / double($dbu)}]"
