# ECO of a frozen routed level on the updated kit
# Reads the frozen layout without fill (unfill.tcl) with the updated kit's
# cells, Liberty and layer values only, closes the one-site gaps, repairs
# timing on extracted wires, fills with the allowed cells and writes the
# database that the flow's final report turns into the ECO'd views.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_eco_unfilled.def
set block [ord::get_db_block]

# Supplies
# Global connections are not kept in a DEF, so new cells get them here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Constraints and wires
# The flow's SDC is read with the tree standing, so port delays count from
# the mean clock arrival, as in the frozen layout's last repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_thread_count $::env(NUM_CORES)

# One-site gaps
# The updated kit has no filler of one site, so the placer now treats such a
# gap as illegal and moves the fewest cells that close it. Cells that are
# legal stay where they are. The nets of every moved cell are routed again.
proc placed_locations {block} {
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set locations [$inst getName] [$inst getLocation]
    }
    return $locations
}

proc reroute_moved {block before} {
    set nets [dict create]
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "Cells moved or added: $moved, nets to route again: [dict size $nets]"
}

# Router markers
# A marker that the router leaves is mended by routing its nets again from
# their global routes, with another seed each time.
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

set before [placed_locations $block]
detailed_placement
check_placement
reroute_moved $block $before

# The router restarts while it gains, so it gets a time limit, and the
# markers it leaves are mended on their own.
global_route -verbose
detailed_route -verbose 1 -droute_time_limit 300 \
    -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt
puts "Router markers left after finishing: [finish_route]"
mend_markers $block 6_eco_markers_placed
puts "Wiring faults after the gap closing: [check_wiring]"

# Timing repair on extracted wires
# Setup and hold are repaired at SS and FF with the allowed cells, routed and
# extracted again in rounds. Hold keeps a margin for the flat timing across
# the hierarchy, which reads a few ps worse than the level alone.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
mend_markers $block 6_eco_markers_repaired
puts "Wiring faults after repair: [check_wiring]"

# Fill
# Every gap left is two sites or more. A three-site gap takes the tap cell
# with its filler, since every filler and decap of the kit is an even width.
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
