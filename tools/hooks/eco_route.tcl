# ECO routing with laypnr: the moved cells' nets in detail, then the markers
# The router restarts while it gains, so it gets a time limit. A marker that
# it leaves is mended by routing the marker's nets again from their global
# routes, with another seed each time.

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
        detailed_route -verbose 1 -or_seed $try -droute_time_limit 300
    }
    set left [llength [marker_nets $::env(REPORTS_DIR)/${stem}_left.rpt]]
    puts "Nets on router markers left: $left"
}

detailed_route -verbose 1 -droute_time_limit 200 \
    -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt
puts "Router markers left after finishing: [finish_route]"
mend_markers $block 6_eco_markers_placed
puts "Wiring faults after the gap closing: [check_wiring]"
