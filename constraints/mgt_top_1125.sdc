# mgt_top constraints of the 1.125 GHz grade, in ps and fF
# Release 1.0's constraints at the faster clock. The port budgets are the
# specification's external delays, which do not change with the grade, so
# the time left inside the block shrinks by the 52 ps that core_clk loses
# and by 105 ps on the cfg_clk ports.

# Sign-off names the mode. The layout flow names none and gets the func
# clocks with scan_en and test_mode left free, so that repair also sees the
# shift paths.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "mgt_top_1125.sdc: no mode called '$mode'"
}

# Clocks
if {$mode ne "shift"} {
    create_clock -name core_clk -period 888.89 [get_ports core_clk]

    # cfg_clk comes out of the clock gate in u_cfg_gate, which cfg_phase opens
    # in every second core_clk cycle. It is declared on the cell's output pin
    # so that its latency is traced through the gate.
    create_generated_clock -name cfg_clk -source [get_ports core_clk] \
        -divide_by 2 [get_pins u_cfg_gate.u_icg/GCLK]
} else {
    create_clock -name core_clk -period 10000 [get_ports core_clk]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The master SRAMs have a single typical view, so they get twice the derate.
set master_srams [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $master_srams
set_timing_derate -late 1.10 -cell_delay $master_srams

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 4 [all_outputs]

# Test controls
if {$mode eq "func"} {
    # Capture: every scan flop takes its functional input, every clock gate
    # follows its enable, and cfg_clk follows cfg_phase.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift: test_mode holds the cfg_clk gate open for the whole test. scan_en
    # is left free and timed as an input on the 10 ns clock, since the tester
    # switches it between shift and capture.
    set_case_analysis 1 [get_ports test_mode]
}

# The layout leaves scan_en and test_mode free so that hold repair covers the
# shift paths, but they only ever switch in shift, on its 10 ns clock. Their
# setup is given ten core cycles there, and their hold stays at the launch
# edge, as the shift mode times scan_en.
if {$mode eq "flow"} {
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold -end 9 -from [get_ports {scan_en test_mode}]
}

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

set core_at [at_mean_arrival core_clk]
if {$mode ne "shift"} {
    set cfg_at [at_mean_arrival cfg_clk]
} else {
    set cfg_at $core_at
}

if {$mode ne "shift"} {
    # Headers
    set header_in [get_ports {hdr*}]
    set_input_delay {*}$core_at -max 376 $header_in
    set_input_delay {*}$core_at -min 0 $header_in

    # Link status and clock phase
    set link_in [get_ports {link_up* cfg_phase}]
    set_input_delay {*}$core_at -max 470 $link_in
    set_input_delay {*}$core_at -min 0 $link_in

    # AXI4-Lite and interrupt
    set axi_in [get_ports -filter "direction == input" {s_axi_*}]
    set axi_out [get_ports -filter "direction == output" {s_axi_* irq}]
    set_input_delay {*}$cfg_at -max 940 $axi_in
    set_input_delay {*}$cfg_at -min 0 $axi_in
    set_output_delay {*}$cfg_at -max 940 $axi_out
    set_output_delay {*}$cfg_at -min 0 $axi_out

    # Shift counts these inputs from the core tree's mean arrival, which is
    # ahead of the registers behind the cfg_clk gate, so their hold is worse
    # there. The layout also gets that launch, for hold alone.
    if {$mode eq "flow"} {
        set_input_delay {*}$core_at -min 0 -add_delay $axi_in
    }

    # Masks
    set mask_out [get_ports {mask*}]
    set_output_delay {*}$core_at -max 423 $mask_out
    set_output_delay {*}$core_at -min 0 $mask_out

    # Scan and test controls
    set scan_in [get_ports {scan_en test_mode scan_in*}]
    set scan_out [get_ports {scan_out*}]
    set_input_delay {*}$core_at -max 470 $scan_in
    set_input_delay {*}$core_at -min 0 $scan_in
    set_output_delay {*}$core_at -max 423 $scan_out
    set_output_delay {*}$core_at -min 0 $scan_out
} else {
    set shift_in [get_ports -filter "direction == input" {hdr* link_up* cfg_phase s_axi_* scan_en test_mode scan_in*}]
    set_input_delay {*}$core_at -max 3000 $shift_in
    set_input_delay {*}$core_at -min 0 $shift_in
    set_output_delay {*}$core_at -max 3000 [all_outputs]
    set_output_delay {*}$core_at -min 0 [all_outputs]
}

# Resets
# core_rst_n and cfg_rst_n are asynchronous. They get the mode's input budget
# like any other pin, so that every input has a delay. It counts from the
# core_clk edge at the port, not from the mean register arrival, because the
# bound below ignores clock latency and would otherwise count the tree once
# more on the launch side alone. cfg_rst_n counts from core_clk too, since a
# launch on cfg_clk keeps the gate's source latency, about 400 ps, which
# -ignore_clock_latency leaves in.
set reset_budget [expr {$mode eq "shift" ? 3000 : 470}]
set_input_delay -clock core_clk -max $reset_budget [get_ports {core_rst_n cfg_rst_n}]
set_input_delay -clock core_clk -min 0 [get_ports {core_rst_n cfg_rst_n}]

set resets [get_ports {core_rst_n cfg_rst_n}]

# Each reset pin feeds only the first of the three flops in its synchronizer,
# which absorbs metastability. The wire to that flop is bounded to 470 ps past
# the input budget, whatever the clock latency.
set_max_delay [expr {$reset_budget + 470}] -ignore_clock_latency -from $resets

# The synchronizer takes the reset at any time, so no hold is checked on it.
set_false_path -hold -from $resets
