# core_clk insertion delay and skew of mgt_top and its four partitions, flat,
# or of one partition alone with CLOCK_LEVEL=mgt_lookup, one corner a session

set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
    error "clock_report.tcl: no corner called '$corner'"
}
set level mgt_top
if {[info exists ::env(CLOCK_LEVEL)]} {
    set level $::env(CLOCK_LEVEL)
}
if {$level ni {mgt_top mgt_lookup}} {
    error "clock_report.tcl: no level called '$level'"
}
set lib_dir $::env(CLOCK_LIB_DIR)

# Libraries
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x256}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Arrivals
# Each pin is timed midway between its early and late rising arrival, as the
# constraints count port budgets, so the OCV derate drops out.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        error "clock_report.tcl: no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Table
# A group in optional may be empty, and its row then shows no figures.
proc report_table {title groups order {optional {}}} {
    set rows {}
    foreach group $order {
        if {![dict exists $groups $group] || [llength [dict get $groups $group]] == 0} {
            if {$group in $optional} {
                lappend rows [format "%-24s %6d %8s %8s %8s %8s" $group 0 - - - -]
                continue
            }
            error "clock_report.tcl: no clock pins in group '$group'"
        }
        set times [lmap pin [dict get $groups $group] { arrival $pin }]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend rows [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" \
            $group [llength $times] $low $mean $high [expr {$high - $low}]]
    }

    puts ""
    puts "$title (ps, rising edge, midway between early and late)"
    puts [format "%-24s %6s %8s %8s %8s %8s" group pins min mean max skew]
    foreach row $rows {
        puts $row
    }
}

# Partition alone
# The arrivals count from the partition's core_clk pin, driven as its
# constraints drive every input. Clock gates are no registers to the timer,
# so they are found by their cell and grouped by what they clock, looking
# through the buffers and inverters behind them.
proc drives_macro {pin macros} {
    set waiting [list $pin]
    while {[llength $waiting]} {
        set waiting [lassign $waiting pin]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [$load instance]
            if {[get_property $cell ref_name] in $macros} {
                return 1
            }
            set lib_cell [get_lib_cells -of_objects $cell]
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                lappend waiting {*}[get_pins -of_objects $cell -filter "direction == output"]
            }
        }
    }
    return 0
}

if {$level eq "mgt_lookup"} {
    # Netlist and parasitics
    read_verilog $::env(CLOCK_LOOKUP_NETLIST)
    link_design mgt_lookup
    read_spef $::env(CLOCK_LOOKUP_SPEF)

    # Constraints
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]

    # Clock pins by group
    # A register file may be listed once for each of its clock pins.
    set groups [dict create]
    set macro_cells [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] in $macros} {
            dict set macro_cells [get_full_name $cell] $cell
        } else {
            dict lappend groups registers $pin
        }
    }
    foreach cell [dict values $macro_cells] {
        foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $clock_pin is_clock]} {
                dict lappend groups macros $clock_pin
            }
        }
    }

    foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set group [expr {[drives_macro $output $macros] ? "clock gates to macros" : "clock gates to registers"}]
        foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $clock_pin is_clock]} {
                dict lappend groups $group $clock_pin
            }
        }
    }

    dict set groups "core_clk loads" [get_pins -quiet -of_objects [get_nets core_clk] \
        -filter "direction == input"]

    report_table "Clock arrival of core_clk at $corner in mgt_lookup alone" $groups \
        {"core_clk loads" registers "clock gates to registers" "clock gates to macros" macros} \
        {"clock gates to registers" "clock gates to macros"}
} else {
    # Netlists and parasitics
    read_verilog $::env(CLOCK_LOOKUP_NETLIST)
    read_verilog $::env(CLOCK_TOP_NETLIST)
    link_design mgt_top

    read_spef $::env(CLOCK_TOP_SPEF)
    for {set p 0} {$p < 4} {incr p} {
        read_spef -path u_lookup$p $::env(CLOCK_LOOKUP_SPEF)
    }

    # Constraints
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]

    # Clock pins by group
    # The register files have a read and a write clock pin, and both are counted.
    # The timer lists no clock gate among the registers.
    set cfg_names [lmap pin [all_registers -clock cfg_clk -clock_pins] { get_full_name $pin }]
    set groups [dict create]
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [$pin instance]
        set name [get_full_name $pin]
        set partition top
        regexp {^(u_lookup[0-3])/} $name -> partition

        if {[get_property $cell ref_name] in $macros} {
            set group [expr {$partition eq "top" ? "top master SRAMs" : "$partition macros"}]
            foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $clock_pin is_clock]} {
                    dict lappend groups $group $clock_pin
                }
            }
            continue
        }

        if {$partition ne "top"} {
            dict lappend groups "$partition registers" $pin
            dict lappend groups "u_lookup* registers" $pin
        } elseif {$name in $cfg_names} {
            dict lappend groups "top registers, cfg_clk" $pin
        } else {
            dict lappend groups "top registers" $pin
        }
    }

    # A hierarchical pin has no timing node of its own, so each partition's
    # core_clk pin is timed at the cells inside that it feeds. The few ps of wire
    # from the pin to them count as the top's.
    for {set p 0} {$p < 4} {incr p} {
        set loads [get_pins -quiet -of_objects [get_nets u_lookup$p/core_clk] -filter "direction == input"]
        dict set groups "u_lookup$p/core_clk" [lmap pin $loads {
            if {[get_property $pin is_hierarchical]} continue
            set pin
        }]
    }

    set order {
        "top registers"
        "top registers, cfg_clk"
        "u_lookup0 registers" "u_lookup1 registers" "u_lookup2 registers" "u_lookup3 registers"
        "u_lookup* registers"
        "u_lookup0/core_clk" "u_lookup1/core_clk" "u_lookup2/core_clk" "u_lookup3/core_clk"
        "u_lookup0 macros" "u_lookup1 macros" "u_lookup2 macros" "u_lookup3 macros"
        "top master SRAMs"
    }

    report_table "Clock arrival of core_clk at $corner" $groups $order
}
