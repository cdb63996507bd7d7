# Pin placement
# Headers enter at the south centre, under the ingress registers. All other
# ports face the top's north strip. The placer picks the order inside each
# region, on M5 for both edges.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

proc span {from to} {
    upvar die_width die_width
    format "%.3f-%.3f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}

set_io_pin_constraint -pin_names [get_ports {hdr_valid hdr_group* hdr_tag*}] \
    -region bottom:[span 0.35 0.65]

set_io_pin_constraint -pin_names [get_ports core_clk] -region top:[span 0.45 0.55]

set_io_pin_constraint \
    -pin_names [get_ports {rst_n mask_* tw_* perr_* scan_* test_mode}] \
    -region top:*
