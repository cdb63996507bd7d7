# Pin sides of mgt_top

source $::env(TOP_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Headers and masks
# Each pipe's headers enter under its own header pins, which are found on the
# partition's south edge, and its mask leaves straight above it.
for {set p 0} {$p < 4} {incr p} {
    set inst [$block findInst u_lookup$p]
    set low 1e9
    set high -1e9
    foreach iterm [$inst getITerms] {
        if {![string match hdr_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set low [expr {min($low, [$box xMin] / double($dbu))}]
        set high [expr {max($high, [$box xMax] / double($dbu))}]
    }
    if {$low > $high} {
        error "pins.tcl: u_lookup$p has no header pins"
    }
    set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$low - 2}] [expr {$high + 2}]] \
        -pin_names [port_names "hdr${p}_*"]

    set x0 [lindex $lookup_x $p]
    set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$x0 + 1}] [expr {$x0 + $lookup_width - 1}]] \
        -pin_names [port_names "mask${p}_*"]
}

# West edge
# Everything else enters beside the north strip: the clock, resets, link
# status, AXI4-Lite and scan. Scan has 22 chains in and out, [15:0] for the
# partitions and [21:16] for the top's own six.
set west_low [expr {$strip_y + 1}]
set west_high [expr {$core_y1 - 1}]
set west [port_names {core_clk cfg_phase core_rst_n cfg_rst_n link_up* s_axi_* irq scan_en test_mode scan_in* scan_out*}]
for {set chain 0} {$chain < 22} {incr chain} {
    foreach kind {scan_in scan_out} {
        if {"$kind\[$chain\]" ni $west} {
            error "pins.tcl: no port $kind\[$chain\] for the west edge"
        }
    }
}
set_io_pin_constraint -region [format "left:%.3f-%.3f" $west_low $west_high] -pin_names $west
