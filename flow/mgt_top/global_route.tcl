# Before global routing of mgt_top

# Hold repair here mends only ends that fail, with no margin kept in hand.
# The global routes misjudge the top's deep register tree against the short
# branches to the partition clock pins by 10 to 20 ps, and a 10 ps margin on
# them put in 700 to 3,300 hold buffers, which crowded the band under the
# SRAMs. Hold is repaired to its margin once the routes are extracted.
set ::env(HOLD_SLACK_MARGIN) -1

# Settings of the router that the make include hands in
if {[info exists ::env(GLOBAL_ROUTE_EXTRA_TCL)]} {
    source $::env(GLOBAL_ROUTE_EXTRA_TCL)
}
