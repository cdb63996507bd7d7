name,figure,value
mgt_lookup,bench_cycles,32368
mgt_lookup,bench_latency_cycles,9
mgt_lookup,bench_lookups_per_cycle,4
mgt_lookup,cell_area_um2,1883.91
mgt_lookup,core_area_um2,7296.07
mgt_lookup,die_area_um2,7692.29
mgt_lookup,excepted_endpoints,0
mgt_lookup,exceptions,2
mgt_lookup,hold_slack_ns,0.006316
mgt_lookup,period_ns,0.94118
mgt_lookup,power_mw,66.5793
mgt_lookup,setup_slack_ns,0.047217
mgt_lookup,synth_cells,12571
mgt_lookup,timed_endpoints,7816
mgt_lookup,wire_length_um,180160
