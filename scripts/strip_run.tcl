# Run across the top's north strip on the scan nets, from one sign-off run
#
# For each block scan port that feeds a partition, the time at SS from the
# block pin (where its input budget ends) to the partition pin, and from each
# partition scan output to its block pin (where the output budget starts).
# The partition's scan-port budgets in func are the block pins' budgets plus
# the longest of these runs. The session reads the run's database and
# parasitics, as scripts/worst_paths.tcl does.
#
# Environment: STRIP_RUN (sign-off output folder of the top), STRIP_LIB_DIR
# (Liberty folder), STRIP_VIEW (the partition's slow view), STRIP_SDC.

foreach name {STRIP_RUN STRIP_LIB_DIR STRIP_VIEW STRIP_SDC} {
    if {![info exists ::env($name)]} {
        error "strip_run.tcl: $name is not set"
    }
}
set run $::env(STRIP_RUN)
foreach file [list $run/layout/final.odb $run/parasitics/SS.spef $::env(STRIP_VIEW) $::env(STRIP_SDC)] {
    if {![file exists $file]} {
        error "strip_run.tcl: missing $file"
    }
}

proc signoff_copy {lib} {
    set path [file normalize $lib]
    if {[file type $path] eq "link"} {
        set path [file normalize [file join [file dirname $path] [file readlink $path]]]
    }
    set copy $::run/liberty$path
    expr {[file exists $copy] ? $copy : $lib}
}
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $::env(STRIP_LIB_DIR)/asap7sc7p5t_*_${vt}_SS_nldm_2[12]*.lib*]] {
        read_liberty [signoff_copy $lib]
    }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_liberty $::env(STRIP_LIB_DIR)/$macro.lib
}
read_liberty $::env(STRIP_VIEW)
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(STRIP_SDC)
set_propagated_clock [all_clocks]
read_spef $run/parasitics/SS.spef

# Time at a point of a path: the arrival printed on the point's line
proc point_time {path pin_name} {
    foreach point [get_property $path points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    error "strip_run.tcl: $pin_name is not on the path"
}

# Arrival at a path's end
proc end_time {path} {
    get_property [lindex [get_property $path points] end] arrival
}

set worst_in 0.0
set worst_out 0.0
set found 0
foreach port [get_ports scan_in*] {
    set port_name [get_full_name $port]
    foreach pin [get_pins -quiet u_lookup*/scan_in*] {
        set paths [find_timing_paths -from $port -to $pin -path_delay max -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        # The path starts at the input budget's end: the launch time of its
        # first point is the budget counted from the reference arrival.
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set run_ps [expr {[end_time $path] - $start}]
        puts [format "strip run %-12s -> %-22s %6.1f ps" $port_name [get_full_name $pin] $run_ps]
        set worst_in [expr {max($worst_in, $run_ps)}]
        incr found
    }
}
foreach port [get_ports scan_out*] {
    set port_name [get_full_name $port]
    foreach pin [get_pins -quiet u_lookup*/scan_out*] {
        set paths [find_timing_paths -from $pin -to $port -path_delay max -group_path_count 1]
        if {![llength $paths]} continue
        set path [lindex $paths 0]
        set run_ps [expr {[end_time $path] - [point_time $path [get_full_name $pin]]}]
        puts [format "strip run %-22s -> %-12s %6.1f ps" [get_full_name $pin] $port_name $run_ps]
        set worst_out [expr {max($worst_out, $run_ps)}]
        incr found
    }
}
if {$found != 32} {
    error "strip_run.tcl: found $found scan nets between block pins and partitions, not 32"
}
puts [format "Strip run at SS: scan_in %.1f ps, scan_out %.1f ps (worst of 16 each)" $worst_in $worst_out]
