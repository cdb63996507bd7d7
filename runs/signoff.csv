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
mgt_top,bench_cycles,32368
mgt_top,bench_latency_cycles,9
mgt_top,bench_lookups_per_cycle,4
mgt_top,cell_area_um2,2434.03
mgt_top,core_area_um2,48721.5
mgt_top,die_area_um2,50679.2
mgt_top,excepted_endpoints,16
mgt_top,exceptions,6
mgt_top,hold_slack_ns,0.007267
mgt_top,lookups_gps,4.25
mgt_top,max_delays_ns,4.41
mgt_top,period_ns,0.94118
mgt_top,power_mw,292.218
mgt_top,setup_slack_ns,0.033075
mgt_top,synth_cells,11113
mgt_top,timed_endpoints,18156
mgt_top,wire_length_um,358385
