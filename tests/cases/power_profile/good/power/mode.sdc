current_design mgt_lookup
create_clock -name core_clk -period 0.888890028 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
