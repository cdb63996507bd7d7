# Worst setup paths at SS of one sign-off run, by kind, for scripts/worst_paths.py

set level $::env(WORST_LEVEL)
if {$level ni {mgt_lookup mgt_top}} {
    error "worst_paths.tcl: no level called '$level'"
}
set run $::env(WORST_RUN)
set lib_dir $::env(WORST_LIB_DIR)

# Libraries
# Sign-off times some cell libraries from its own edited copy, which the run
# keeps under liberty/ with the original's full path. That copy is read in
# place of the kit's, so that the clock gates are timed as sign-off timed them.
proc signoff_copy {lib} {
    set path [file normalize $lib]
    if {[file type $path] eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    set copy $::run/liberty$path
    expr {[file exists $copy] ? $copy : $lib}
}

foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2[12]*.lib*]] {
        read_liberty [signoff_copy $lib]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}
if {$level eq "mgt_top"} {
    read_liberty $::env(WORST_VIEW)
}

# Layout and parasitics
# We read the run's database rather than its netlist. The port budgets leave
# the macros out of the mean clock arrival only where the timer sees them as
# blocks of a database. Read from the netlist, the macros move the reference
# register and shift every port path by about 1 ps against sign-off.
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef

# Constraints
set ::env(SIGNOFF_MODE) $::env(WORST_MODE)
set ::clock_tree_built 1
read_sdc $::env(WORST_SDC)
read_sdc [file join [file dirname [info script]] .. constraints macro_checks.sdc]
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The port budgets ask for clock arrivals, after which the timer keeps each
# port net's reduced model and misses the driving cells set later. The
# parasitics are read again to rebuild them, as sign-off does.
read_spef $run/parasitics/SS.spef

# The excerpt reads these reports with the parser it uses for sign-off's, so
# they are printed in ns like those. The constraints are in ps and come first.
set_cmd_units -time ns
set format {-path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4}

# Launch and capture points
# A scan data input (SI) carries no data in func, so it is no capture point.
# A clock gate's enable is one, since the gate's latch is clocked. At the top
# the partitions' pins belong to the crossings.
set partitions [get_cells -quiet -filter "ref_name == mgt_lookup" *]

set launch {}
foreach pin [all_registers -clock_pins] {
    if {[$pin instance] ni $partitions} {
        lappend launch $pin
    }
}

set capture {}
foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] eq "SI"} continue
    if {[$pin instance] in $partitions} continue
    lappend capture $pin
}

# Crossing points
# At the partition these are its ports, at the top the partitions' pins,
# without the scan and test controls or the clock.
proc functional {objects} {
    lmap object $objects {
        set name [regsub {^.*/} [get_full_name $object] {}]
        if {[regexp {^(scan_in|scan_out|scan_en|test_mode)(\[|$)} $name]} continue
        set object
    }
}

if {$level eq "mgt_lookup"} {
    set inputs [functional [all_inputs -no_clocks]]
    set outputs [functional [all_outputs]]
} else {
    set inputs {}
    foreach pin [functional [get_pins -of_objects $partitions -filter "direction == input"]] {
        if {![sta::is_clock $pin]} {
            lappend inputs $pin
        }
    }
    set outputs [functional [get_pins -of_objects $partitions -filter "direction == output"]]
}
puts "Points: [llength $launch] launch, [llength $capture] capture, [llength $inputs] in, [llength $outputs] out"

# Every path, as sign-off reports them
puts "Kind: any"
report_checks -group_path_count 5 {*}$format

# Register to register
puts "Kind: register"
report_checks -from $launch -to $capture {*}$format

# Crossings
# A partition's input pins are timing checks of its view, so they end paths.
# Its outputs lie inside paths that start at its clock pin.
puts "Kind: crossing"
if {$level eq "mgt_lookup"} {
    report_checks -from $inputs {*}$format
    report_checks -to $outputs {*}$format
} else {
    report_checks -to $inputs {*}$format
    report_checks -through $outputs {*}$format
}

puts "Kind: end"
