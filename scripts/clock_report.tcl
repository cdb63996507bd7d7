# core_clk insertion delay and skew of mgt_top and its four partitions, flat, one corner a session

set corner $::env(CLOCK_CORNER)
if {$corner ni {SS TT FF}} {
    error "clock_report.tcl: no corner called '$corner'"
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

set order {
    "top registers"
    "top registers, cfg_clk"
    "u_lookup0 registers" "u_lookup1 registers" "u_lookup2 registers" "u_lookup3 registers"
    "u_lookup* registers"
    "u_lookup0/core_clk" "u_lookup1/core_clk" "u_lookup2/core_clk" "u_lookup3/core_clk"
    "u_lookup0 macros" "u_lookup1 macros" "u_lookup2 macros" "u_lookup3 macros"
    "top master SRAMs"
}

# Table
set rows {}
foreach group $order {
    if {![dict exists $groups $group] || [llength [dict get $groups $group]] == 0} {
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
puts "Clock arrival of core_clk at $corner (ps, rising edge, midway between early and late)"
puts [format "%-24s %6s %8s %8s %8s %8s" group pins min mean max skew]
foreach row $rows {
    puts $row
}
