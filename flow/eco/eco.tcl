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

# Clock tree
# The tree's buffers and gates keep their places and sizes, so the ECO
# leaves the frozen skew and insertion delay as they were.
set clock_cells {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend clock_cells $inst
            break
        }
    }
}
foreach inst $clock_cells {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
puts "Clock tree cells held: [llength $clock_cells]"

# A gap that lies between two clock cells, or a clock cell and a tap, stays
# open while those are held. The tap, or else the clock cell to the gap's
# east, is freed, and the placer runs again.
proc free_gap_neighbours {block} {
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    set freed {}
    dict for {y insts} $rows {
        set previous {}
        foreach inst [lsort -command {apply {{a b} {
                expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] {
            if {$previous ne "" && [[$inst getBBox] xMin] - [[$previous getBBox] xMax] == $site} {
                if {[[$previous getMaster] getType] eq "CORE_WELLTAP"} {
                    set free $previous
                } else {
                    set free $inst
                }
                $free setPlacementStatus PLACED
                lappend freed [$free getName]
            }
            set previous $inst
        }
    }
    return $freed
}

set before [placed_locations $block]
detailed_placement
set freed [free_gap_neighbours $block]
if {[llength $freed]} {
    puts "Freed to close one-site gaps: $freed"
    detailed_placement
}
check_placement
reroute_moved $block $before

# Routing and timing repair
# The moved cells' nets are routed in detail, and setup and hold are then
# repaired at SS and FF with the allowed cells on extracted wires, routed and
# extracted again in rounds. Hold keeps a margin for the flat timing across
# the hierarchy, which reads a few ps worse than the level alone. Both steps
# use the router's own commands, given as hooks.
global_route -verbose
source $::env(ECO_ROUTE_TCL)
source $::env(ECO_REPAIR_TCL)

# Fill
# Every gap left is two sites or more. A three-site gap takes the tap cell
# with its filler, since every filler and decap of the kit is an even width.
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

foreach inst $clock_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}

# The database is written ahead of the extraction, which would drop the
# router's patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
read_spef $::env(RESULTS_DIR)/6_1_fill.spef
report_worst_slack -max
report_worst_slack -min
report_tns
