# After the clock tree of the 1.125 GHz top: the partition clock pins are
# balanced first and the clock gates short of setup on their enables get
# their clock delayed (gate_clock_delay.tcl), then
# release 1.0's finish reads the SDC again for the port budgets, hangs the
# master SRAMs on their branch and repairs setup and hold.
source [file join $::env(GRADE_FLOW_DIR) clock_balance.tcl]
source [file join $::env(GRADE_FLOW_DIR) gate_clock_delay.tcl]
source [file join $::env(GRADE_FLOW_DIR) .. common clock_tree_finish.tcl]
