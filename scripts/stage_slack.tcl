# Worst setup slack of each pipe stage and interface, slow corner
source $::env(SCRIPTS_DIR)/load.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Database and constraints
set odb_file [setting STAGE_ODB 3_4_place_resized.odb]
set sdc_file [setting STAGE_SDC 2_floorplan.sdc]
load_design $odb_file $sdc_file

# Clocks are propagated once the tree is built, as the flow does from CTS on.
regexp {^([0-9])_} [file tail $odb_file] -> stage_number
if {[info exists stage_number] && $stage_number >= 4} {
    set_propagated_clock [all_clocks]
}

# Parasitics
set parasitics [setting STAGE_PARASITICS placement]
switch $parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        if {![grt::have_routes]} {
            utl::error FLW 961 "$odb_file holds no global routes"
        }
        estimate_parasitics -global_routing
    }
    default {
        utl::error FLW 962 "STAGE_PARASITICS is placement or global_route, not $parasitics"
    }
}

# Mode
# The layout SDC leaves the test controls free so that repair sees the shift
# paths. They are held low here, as the func mode does.
set mode [setting STAGE_MODE func]
switch $mode {
    func {
        set_case_analysis 0 [get_ports -quiet {scan_en test_mode}]
    }
    flow {
    }
    default {
        utl::error FLW 963 "STAGE_MODE is func or flow, not $mode"
    }
}

# Object lookups
# Every pattern must match, so that a misspelt name stops the run instead of
# giving a row that looks clean.
proc pins {args} {
    set found {}
    foreach pattern $args {
        set matched [get_pins -quiet $pattern]
        if {![llength $matched]} {
            error "no pin matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

proc ports {args} {
    set found {}
    foreach pattern $args {
        set matched [get_ports -quiet $pattern]
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

proc clocks {args} {
    set found {}
    foreach name $args {
        set matched [get_clocks -quiet $name]
        if {![llength $matched]} {
            error "no clock $name"
        }
        lappend found {*}$matched
    }
    return $found
}

# Register pins of the level's own logic, without the partitions of a top
# and without the scan pins. kind is -clock_pins or -data_pins.
proc own_register_pins {kind} {
    set found {}
    foreach pin [all_registers $kind] {
        set name [get_full_name $pin]
        if {[string match u_lookup*/* $name] || [regexp {/(SE|SI)$} $name]} {
            continue
        }
        lappend found $pin
    }
    if {![llength $found]} {
        error "no register pins"
    }
    return $found
}

# Groups
# Each group is a label and the objects of find_timing_paths, by option. The
# macros of a partition read at E1 (pointer) and E3 (records, dense words),
# and their write pins belong to the table write. The dense parity output
# register is read at E3 with the dense macros. Clock gate enables count with
# the stage whose edge they gate.
switch $::env(DESIGN_NAME) {
    mgt_lookup {
        set groups {
            {E0 ingress} {-to {pins u_ingress.*/D u_ingress.u_gate.u_icg/ENA}}
            {E1 pointer read} {-to {pins u_pointer.e1_*/D u_pointer.u_e1_gate.u_icg/ENA
                u_ptr?.u_macro/ren_in u_ptr?.u_macro/raddr_in*}}
            {E2 pointer} {-to {pins u_pointer.valid*/D u_pointer.tag*/D u_pointer.group*/D
                u_pointer.first_half*/D u_pointer.format*/D u_pointer.length_m1*/D
                u_pointer.pointer_error*/D u_pointer.wrapped_row*/D
                u_pointer.record_read*/D u_pointer.dense_read*/D u_pointer.u_e2_gate.u_icg/ENA}}
            {E3 record read} {-to {pins u_fetch.e3_*/D u_fetch.u_e3_gate.u_icg/ENA
                u_dense.parity[*/D u_dense.u_read_gate.u_icg/ENA
                u_rec?.u_macro/ren_in u_rec?.u_macro/raddr_in*
                u_dense?.u_macro/ren_in u_dense?.u_macro/raddr_in*}}
            {E4 rotate} {-to {pins u_fetch.body*/D u_fetch.first_half*/D u_fetch.format*/D
                u_fetch.group*/D u_fetch.tag*/D u_fetch.valid*/D u_fetch.pointer_error*/D
                u_fetch.u_e4_gate.u_icg/ENA}}
            {E5 run decoder OR} {-to {pins u_expand.e5_mask*/D}}
            {E5 prefix counts} {-to {pins u_expand.u_bitmap.*/D}}
            {E5 other} {-to {pins u_expand.e5_valid*/D u_expand.e5_tag*/D
                u_expand.e5_bitmap*/D u_expand.e5_error*/D u_expand.u_e5_gate.u_icg/ENA}}
            {E6 leaf select} {-to {pins u_expand.mask*/D u_expand.tag*/D u_expand.valid*/D
                u_expand.error*/D u_expand.u_e6_gate.u_icg/ENA}}
            {E7 output} {-to {pins u_output.*/D}}
            {table write} {-to {pins u_table_write.*/D u_table_write.u_gate.u_icg/ENA
                u_dense.parity_bits*/D u_dense.u_array_gate.u_icg/ENA
                *.u_macro/wen_in *.u_macro/waddr_in* *.u_macro/wdata_in* *.u_macro/wmask_in*}}
            {reset register} {-to {pins rst_n_q*/D}}
            {from hdr_*} {-from {ports hdr_*}}
            {from tw_*} {-from {ports tw_*}}
            {from rst_n} {-from {ports rst_n}}
            {to mask_*} {-to {ports mask_*}}
            {to perr_*} {-to {ports perr_*}}
            {from scan_in*} {-from {ports scan_in*}}
            {to scan_out*} {-to {ports scan_out*}}
        }
        set check_coverage 1
    }
    mgt_top {
        set groups {
            {E8 output} {-to {pins u_mask_out*.mask_*/D}}
            {into u_lookup*/hdr_*} {-to {pins u_lookup*/hdr_*}}
            {into u_lookup*/tw_*} {-to {pins u_lookup*/tw_*}}
            {into u_lookup*/rst_n} {-to {pins u_lookup*/rst_n}}
            {from u_lookup*/mask_*} {-from {pins u_lookup*/mask_*}}
            {from u_lookup*/perr_*} {-from {pins u_lookup*/perr_*}}
            {launched by cfg_clk} {-from {clocks cfg_clk}}
            {captured by cfg_clk} {-to {clocks cfg_clk}}
            {cfg_clk gate enable} {-to {pins u_cfg_gate.u_icg/ENA}}
            {from scan_in*} {-from {ports scan_in*}}
            {into u_lookup*/scan_in*} {-to {pins u_lookup*/scan_in*}}
            {to scan_out*} {-to {ports scan_out*}}
            {top register to register} {-from {own_register_pins -clock_pins}
                -to {own_register_pins -data_pins}}
        }
        set check_coverage 0
    }
    default {
        utl::error FLW 964 "no groups for $::env(DESIGN_NAME)"
    }
}

# Worst path of each group
# Each endpoint's worst path is kept, so that the endpoints with a timed path
# can be counted.
set rows {}
set group_pins {}
foreach {label query} $groups {
    set options {}
    foreach {option lookup} $query {
        if {[catch {set objects [{*}$lookup]} message]} {
            utl::error FLW 965 "group '$label': $message"
        }
        lappend options $option $objects
        if {$option eq "-to" && [lindex $lookup 0] eq "pins"} {
            lappend group_pins $label $objects
        }
    }

    if {[catch {find_timing_paths {*}$options -path_delay max -corner slow \
            -group_path_count 1000000 -endpoint_path_count 1} paths]} {
        utl::error FLW 966 "group '$label': $paths"
    }
    if {![llength $paths]} {
        utl::error FLW 967 "group '$label' has no timed path at the slow corner"
    }

    set worst [lindex $paths 0]
    set endpoints {}
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
        dict set endpoints [get_full_name [get_property $path endpoint]] 1
    }
    lappend rows [list $label \
        [format %.1f [get_property $worst slack]] \
        [dict size $endpoints] \
        [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
}

# Table
set header {group {slack (ps)} endpoints {worst path from} to}
set widths {}
foreach column {0 1 2 3} {
    set width [string length [lindex $header $column]]
    foreach row $rows {
        set width [expr {max($width, [string length [lindex $row $column]])}]
    }
    lappend widths $width
}
set line_format "%-[lindex $widths 0]s  %[lindex $widths 1]s  %[lindex $widths 2]s  %-[lindex $widths 3]s  %s"

set stem [file rootname [file tail $odb_file]]
set lines [list \
    "Worst setup slack by group, $::env(DESIGN_NAME)" \
    "Database $odb_file, SDC $sdc_file, parasitics $parasitics, mode $mode, corner slow" \
    ""]
lappend lines [format $line_format {*}$header]
foreach row $rows {
    lappend lines [format $line_format {*}$row]
}

# Register coverage
# Every register's functional inputs (D, the macro pins) and every clock gate
# enable should be in exactly one of the groups that end at pins.
if {$check_coverage} {
    set owner {}
    foreach {label objects} $group_pins {
        foreach pin $objects {
            dict lappend owner [get_full_name $pin] $label
        }
    }

    set stage_pins [own_register_pins -data_pins]
    lappend stage_pins {*}[get_pins -quiet */ENA]
    set missing {}
    set shared {}
    foreach pin $stage_pins {
        set name [get_full_name $pin]
        set cell [file dirname $name]
        if {![dict exists $owner $name]} {
            dict set missing $cell 1
        } elseif {[llength [dict get $owner $name]] > 1} {
            dict set shared $cell 1
        }
    }

    lappend lines "" \
        "Registers, macros and clock gates in no group: [dict size $missing]" \
        "In more than one group: [dict size $shared]"
    if {[dict size $missing]} {
        lappend lines "  no group: [join [lrange [dict keys $missing] 0 9]]"
    }
    if {[dict size $shared]} {
        lappend lines "  more than one: [join [lrange [dict keys $shared] 0 9]]"
    }
}

set report $::env(REPORTS_DIR)/stage_slack_$stem.rpt
set channel [open $report w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
puts "Table in $report"
