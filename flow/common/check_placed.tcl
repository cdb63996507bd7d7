# Landing checks on the resized placement
# Stops with an error on an unconstrained endpoint, an illegal macro or an
# unconnected supply. Constraints that match nothing are found in this
# script's log by the caller, since the timer only warns about them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_4_place_resized.odb 2_floorplan.sdc

set failures {}

# Unconstrained endpoints
set setup_report $::env(REPORTS_DIR)/3_4_check_setup.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set stream [open $setup_report]
set setup_text [read $stream]
close $stream
# Library notes that the timer prints on its first update land here too.
if {[regexp {Warning: There (is|are) } $setup_text]} {
    puts $setup_text
    lappend failures "unconstrained endpoints"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "Macros checked: [llength $macros]"

# Supplies
# Cells are not yet on their rows here, so the grid is checked on its own and
# every supply pin only for its net.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid of $net: $message"
    }
}
set loose 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    lappend failures "$loose supply pins on no net"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "PLACED CHECK FAIL: $failure"
    }
    error "placed checks failed"
}
puts "PLACED CHECK PASS"
