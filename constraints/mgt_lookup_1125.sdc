# mgt_lookup constraints of the 1.125 GHz grade, in ps and fF
# Release 1.0's constraints at the faster clock. The budgets are the top's
# share of each path in ps, which does not shrink with the period; those of
# the mask outputs and the scan ports are derived again (specification,
# section Speed grade 1.125 GHz).

# Sign-off names the mode. The layout flow names none and gets the func clock
# with scan_en left free, so that repair also sees the shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "mgt_lookup_1125.sdc: no mode called '$mode'"
}

# Clock
if {$mode eq "shift"} {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
    create_clock -name core_clk -period 888.89 [get_ports core_clk]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table macros have a single typical view, so they get twice the derate.
set table_macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $table_macros
set_timing_derate -late 1.10 -cell_delay $table_macros

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 4 [all_outputs]

# Scan enable
# test_mode drives nothing inside the partition. In func, scan_en is held low,
# so every scan flop takes its functional input and every clock gate follows
# its enable. In shift it is left free and timed as an input on the 10 ns
# clock, since the tester switches it between shift and capture.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival core_clk]

# Shift mode
if {$mode eq "shift"} {
    set data_in [all_inputs -no_clocks]
    set_input_delay {*}$core_at -max 3000 $data_in
    set_input_delay {*}$core_at -min 0 $data_in
    set_output_delay {*}$core_at -max 3000 [all_outputs]
    set_output_delay {*}$core_at -min 0 [all_outputs]
}

# Headers
# The block gives headers 376 ps at its south pins. They reach our pins
# through the top's port buffer and its 5 um band of rows, which take about
# 34 ps at SS, so 410 ps are spent when they arrive here.
if {$mode ne "shift"} {
    set header_in [get_ports {hdr_valid hdr_group* hdr_tag*}]
    set_input_delay {*}$core_at -max 410 $header_in
    set_input_delay {*}$core_at -min 0 $header_in
}

# Table writes and reset
# Both come from registers in the top's north strip. The table-write buses
# run from the centre of the strip to the outer pipes, up to about 170 um of
# buffered wire, so the top keeps 550 ps and we keep the rest for the input
# buffer and our own input registers.
if {$mode ne "shift"} {
    set top_in [get_ports {tw_* rst_n}]
    set_input_delay {*}$core_at -max 550 $top_in
    set_input_delay {*}$core_at -min 0 $top_in
}

# Mask and error report
# Both end at registers of the top just above the pipe (u_mask_out for the
# mask), behind its port buffer and, for the mask, the link-state AND. The
# top gets half the period.
if {$mode ne "shift"} {
    set top_out [get_ports {mask_* perr_*}]
    set_output_delay {*}$core_at -max 444 $top_out
    set_output_delay {*}$core_at -min 0 $top_out
}

# Scan ports
# In func the scan ports carry no data, but they are timed. The block pins
# give scan_in 470 ps and scan_out 423 ps, and the run across the top's
# north strip between a block pin and our pin comes on top of that. The
# grade's routed top measured up to 186 ps from a block scan input to our
# scan_in and up to 209 ps from our scan_out to a block scan output, at SS
# (scripts/strip_run.tcl; specification, section Partition budgets of the
# 1.125 GHz grade). The budgets are the block pin's figure plus that run,
# rounded up to 10 ps, which leaves the chain's first and last flops, placed
# beside their pins, the rest of the cycle. scan_en and test_mode keep the
# block pin's 470 ps: they fan out inside.
set scan_in_budget 660
set scan_out_budget 640
if {$mode ne "shift"} {
    set scan_ctl [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_at -max 470 $scan_ctl
    set_input_delay {*}$core_at -min 0 $scan_ctl
    set scan_in [get_ports scan_in*]
    set scan_out [get_ports scan_out*]
    set_input_delay {*}$core_at -max $scan_in_budget $scan_in
    set_input_delay {*}$core_at -min 0 $scan_in
    set_output_delay {*}$core_at -max $scan_out_budget $scan_out
    set_output_delay {*}$core_at -min 0 $scan_out
}
