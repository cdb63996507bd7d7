# ECO routing with laypnr: the moved cells' nets in detail, then the markers
# Without an end the router restarted on one marker for ten minutes, and a
# time limit made the result hang on the machine's speed. It is asked for a
# quick route instead, which leaves its last markers to this script, and each
# is mended by routing its nets again from their global routes, with another
# seed each time.

proc marker_nets {report} {
    detailed_route -check_only -output_drc $report
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    dict set nets $name 1
                }
            }
        }
    }
    close $file
    return [dict keys $nets]
}

proc mend_markers {block stem} {
    for {set try 1} {$try <= 3} {incr try} {
        set names [marker_nets $::env(REPORTS_DIR)/${stem}_$try.rpt]
        if {[llength $names] == 0} {
            break
        }
        puts "Router markers on nets: $names"
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -verbose 1 -quick -or_seed $try
    }
    set left [llength [marker_nets $::env(REPORTS_DIR)/${stem}_left.rpt]]
    puts "Nets on router markers left: $left"
}

detailed_route -verbose 1 -quick \
    -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt
puts "Router markers left after finishing: [finish_route]"
mend_markers $block 6_eco_markers_placed
puts "Wiring faults after the gap closing: [check_wiring]"
