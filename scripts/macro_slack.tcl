# Worst setup and hold slack into the SRAM macros' inputs of one level, one corner a session

set level $::env(MACRO_LEVEL)
set corner $::env(MACRO_CORNER)
if {![dict exists {SS slow FF fast TT typical} $corner]} {
    error "macro_slack.tcl: no corner called '$corner'"
}
set lib_dir $::env(MACRO_LIB_DIR)

# Libraries
# The cells first, since the first library sets the units.
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2[12]*.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
if {$level eq "mgt_top"} {
    read_liberty $::env(MACRO_LOOKUP_VIEW)
}

# Netlist, parasitics and the func mode's constraints, tree built
read_verilog $::env(MACRO_NETLIST)
link_design $level
read_spef $::env(MACRO_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc $::env(MACRO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Macro data inputs
set pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend pins $pin
        }
    }
}
if {![llength $pins]} {
    error "macro_slack.tcl: no SRAM macro input in $level"
}

# Each pin's own worst slack, since a path search to all of them at once
# crashed the timer
set late_slack 1e30
set early_slack 1e30
foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $late_slack} {
        set late_slack $slack
        set late_pin [get_full_name $pin]
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $early_slack} {
        set early_slack $slack
        set early_pin [get_full_name $pin]
    }
}
if {![info exists late_pin] || ![info exists early_pin]} {
    error "macro_slack.tcl: no timed path into the macros of $level"
}
puts [format "Macro inputs %s %s: setup %.1f ps at %s, hold %.1f ps at %s, %d pins" $level $corner \
    $late_slack $late_pin $early_slack $early_pin [llength $pins]]
