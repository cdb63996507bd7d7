# Flat timing of mgt_top through the four lookup partitions, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
    error "flat_timing.tcl: no corner called '$corner'"
}
set kit_corner [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLAT_LIB_DIR)

# Libraries
# The cells first, since the first library sets the units, then the macros of
# both levels. The partitions are read as netlists, not as their models.
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${kit_corner}_nldm_2[12]*.lib*]] {
        read_liberty $lib
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# Netlists and parasitics
read_verilog $::env(FLAT_LOOKUP_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mgt_top

read_spef $::env(FLAT_TOP_SPEF)
for {set p 0} {$p < 4} {incr p} {
    read_spef -path u_lookup$p $::env(FLAT_LOOKUP_SPEF)
}

# Constraints
# The top's constraints in the mode asked for, with the tree built. The
# partitions' table macros get the doubled derate that their own constraints
# give them, since the top's name only the master SRAMs.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set table_macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $table_macros
set_timing_derate -late 1.10 -cell_delay $table_macros
read_sdc [file join [file dirname [info script]] .. constraints macro_checks.sdc]

# Paths across the partition boundary
set lookup_pins [get_pins -hierarchical u_lookup*/*]
report_checks -path_delay max -through $lookup_pins -group_path_count 3 -format end
report_checks -path_delay min -through $lookup_pins -group_path_count 3 -format end

# Worst paths anywhere
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
report_check_types -violators

# Paths into the registers that an ECO changed, one pin a line in
# FLAT_ENDPOINTS, each with its worst setup and hold slack
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS) ne ""} {
    set endpoints_file [open $::env(FLAT_ENDPOINTS)]
    foreach name [split [string trim [read $endpoints_file]] "\n"] {
        set pin [get_pins $name]
        if {![llength $pin]} {
            error "flat_timing.tcl: no pin $name"
        }
        set late [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
        set early [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
        puts [format "Changed endpoint %s: setup %.1f ps, hold %.1f ps" $name $late $early]
    }
    close $endpoints_file
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "Flat timing %s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $mode $corner $setup $tns $hold]
if {$setup < 0 || $hold < 0} {
    puts "Flat timing $mode $corner: FAIL"
    exit 1
}
puts "Flat timing $mode $corner: PASS"
