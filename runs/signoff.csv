name,figure,value
mgt_lookup,bench_cycles,32368
mgt_lookup,bench_latency_cycles,9
mgt_lookup,bench_lookups_per_cycle,4
mgt_lookup,cell_area_um2,1883.91
mgt_lookup,core_area_um2,7296.07
mgt_lookup,die_area_um2,7692.29
mgt_lookup,excepted_endpoints,0
mgt_lookup,exceptions,1
mgt_lookup,hold_slack_ns,0.006316
mgt_lookup,period_ns,0.94118
mgt_lookup,power_mw,66.5793
mgt_lookup,setup_slack_ns,0.047217
mgt_lookup,synth_cells,12571
mgt_lookup,timed_endpoints,9305
mgt_lookup,wire_length_um,180160
mgt_lookup_1125,bench_cycles,32368
mgt_lookup_1125,bench_latency_cycles,9
mgt_lookup_1125,bench_lookups_per_cycle,4
mgt_lookup_1125,cell_area_um2,1904.69
mgt_lookup_1125,core_area_um2,7296.07
mgt_lookup_1125,die_area_um2,7692.29
mgt_lookup_1125,excepted_endpoints,0
mgt_lookup_1125,exceptions,1
mgt_lookup_1125,hold_slack_ns,0.006977
mgt_lookup_1125,period_ns,0.88889
mgt_lookup_1125,power_mw,69.9037
mgt_lookup_1125,setup_slack_ns,0.026304
mgt_lookup_1125,synth_cells,12814
mgt_lookup_1125,timed_endpoints,9305
mgt_lookup_1125,wire_length_um,177386
mgt_lookup_1125b,bench_cycles,32368
mgt_lookup_1125b,bench_latency_cycles,9
mgt_lookup_1125b,bench_lookups_per_cycle,4
mgt_lookup_1125b,cell_area_um2,1932.72
mgt_lookup_1125b,core_area_um2,7296.07
mgt_lookup_1125b,die_area_um2,7692.29
mgt_lookup_1125b,excepted_endpoints,0
mgt_lookup_1125b,exceptions,1
mgt_lookup_1125b,hold_slack_ns,0.001792
mgt_lookup_1125b,period_ns,0.88889
mgt_lookup_1125b,power_mw,69.811
mgt_lookup_1125b,setup_slack_ns,0.032157
mgt_lookup_1125b,synth_cells,12814
mgt_lookup_1125b,timed_endpoints,9410
mgt_lookup_1125b,wire_length_um,178279
mgt_lookup_1125c,bench_cycles,32368
mgt_lookup_1125c,bench_latency_cycles,9
mgt_lookup_1125c,bench_lookups_per_cycle,4
mgt_lookup_1125c,cell_area_um2,1968.5
mgt_lookup_1125c,core_area_um2,7296.07
mgt_lookup_1125c,die_area_um2,7692.29
mgt_lookup_1125c,excepted_endpoints,0
mgt_lookup_1125c,exceptions,1
mgt_lookup_1125c,hold_slack_ns,0.01381
mgt_lookup_1125c,period_ns,0.88889
mgt_lookup_1125c,power_mw,31.664
mgt_lookup_1125c,setup_slack_ns,0.014084
mgt_lookup_1125c,synth_cells,13394
mgt_lookup_1125c,timed_endpoints,9464
mgt_lookup_1125c,wire_length_um,183605
mgt_lookup_eco,bench_cycles,32368
mgt_lookup_eco,bench_latency_cycles,9
mgt_lookup_eco,bench_lookups_per_cycle,4
mgt_lookup_eco,cell_area_um2,1885.05
mgt_lookup_eco,core_area_um2,7296.07
mgt_lookup_eco,die_area_um2,7692.29
mgt_lookup_eco,excepted_endpoints,0
mgt_lookup_eco,exceptions,1
mgt_lookup_eco,hold_slack_ns,0.013061
mgt_lookup_eco,period_ns,0.94118
mgt_lookup_eco,power_mw,66.6169
mgt_lookup_eco,setup_slack_ns,0.031128
mgt_lookup_eco,synth_cells,12571
mgt_lookup_eco,timed_endpoints,9305
mgt_lookup_eco,wire_length_um,180704
mgt_top,bench_cycles,32368
mgt_top,bench_latency_cycles,9
mgt_top,bench_lookups_per_cycle,4
mgt_top,cell_area_um2,2434.03
mgt_top,core_area_um2,48721.5
mgt_top,die_area_um2,50679.2
mgt_top,excepted_endpoints,16
mgt_top,exceptions,5
mgt_top,hold_slack_ns,0.007267
mgt_top,lookups_gps,4.25
mgt_top,max_delays_ns,4.41
mgt_top,period_ns,0.94118
mgt_top,power_mw,292.218
mgt_top,setup_slack_ns,0.033075
mgt_top,synth_cells,11113
mgt_top,timed_endpoints,21837
mgt_top,wire_length_um,358385
mgt_top_1125,bench_cycles,32368
mgt_top_1125,bench_latency_cycles,9
mgt_top_1125,bench_lookups_per_cycle,4
mgt_top_1125,cell_area_um2,2657.29
mgt_top_1125,core_area_um2,48721.5
mgt_top_1125,die_area_um2,50679.2
mgt_top_1125,excepted_endpoints,16
mgt_top_1125,exceptions,5
mgt_top_1125,hold_slack_ns,0.017157
mgt_top_1125,lookups_gps,4.25
mgt_top_1125,lookups_gps_1125,4.5
mgt_top_1125,max_delays_ns,4.41
mgt_top_1125,period_ns,0.88889
mgt_top_1125,power_mw,306.692
mgt_top_1125,setup_slack_ns,0.030862
mgt_top_1125,synth_cells,11130
mgt_top_1125,timed_endpoints,21837
mgt_top_1125,wire_length_um,393539
mgt_top_1125b,bench_cycles,32368
mgt_top_1125b,bench_latency_cycles,9
mgt_top_1125b,bench_lookups_per_cycle,4
mgt_top_1125b,cell_area_um2,2650.61
mgt_top_1125b,core_area_um2,48721.5
mgt_top_1125b,die_area_um2,50679.2
mgt_top_1125b,excepted_endpoints,16
mgt_top_1125b,exceptions,5
mgt_top_1125b,hold_slack_ns,0.009617
mgt_top_1125b,lookups_gps,4.25
mgt_top_1125b,lookups_gps_1125,4.5
mgt_top_1125b,max_delays_ns,4.41
mgt_top_1125b,period_ns,0.88889
mgt_top_1125b,power_mw,306.243
mgt_top_1125b,setup_slack_ns,0.026837
mgt_top_1125b,synth_cells,11163
mgt_top_1125b,timed_endpoints,21993
mgt_top_1125b,wire_length_um,394324
mgt_top_1125b_eco,bench_cycles,32368
mgt_top_1125b_eco,bench_latency_cycles,9
mgt_top_1125b_eco,bench_lookups_per_cycle,4
mgt_top_1125b_eco,cell_area_um2,2650.61
mgt_top_1125b_eco,core_area_um2,48721.5
mgt_top_1125b_eco,die_area_um2,50679.2
mgt_top_1125b_eco,excepted_endpoints,16
mgt_top_1125b_eco,exceptions,5
mgt_top_1125b_eco,hold_slack_ns,0.009285
mgt_top_1125b_eco,lookups_gps,4.25
mgt_top_1125b_eco,lookups_gps_1125,4.5
mgt_top_1125b_eco,max_delays_ns,4.41
mgt_top_1125b_eco,period_ns,0.88889
mgt_top_1125b_eco,power_mw,306.248
mgt_top_1125b_eco,setup_slack_ns,0.026135
mgt_top_1125b_eco,synth_cells,11268
mgt_top_1125b_eco,timed_endpoints,22001
mgt_top_1125b_eco,wire_length_um,395911
mgt_top_1125c,bench_cycles,32368
mgt_top_1125c,bench_latency_cycles,9
mgt_top_1125c,bench_lookups_per_cycle,4
mgt_top_1125c,cell_area_um2,2650.61
mgt_top_1125c,core_area_um2,48721.5
mgt_top_1125c,die_area_um2,50679.2
mgt_top_1125c,excepted_endpoints,16
mgt_top_1125c,exceptions,5
mgt_top_1125c,hold_slack_ns,0.009285
mgt_top_1125c,lookups_gps,4.25
mgt_top_1125c,lookups_gps_1125,4.5
mgt_top_1125c,max_delays_ns,4.41
mgt_top_1125c,period_ns,0.88889
mgt_top_1125c,power_mw,156.487
mgt_top_1125c,setup_slack_ns,0.021884
mgt_top_1125c,synth_cells,11268
mgt_top_1125c,timed_endpoints,22001
mgt_top_1125c,wire_length_um,395911
mgt_top_1125d,bench_cycles,32368
mgt_top_1125d,bench_latency_cycles,9
mgt_top_1125d,bench_lookups_per_cycle,4
mgt_top_1125d,cell_area_um2,2702.69
mgt_top_1125d,core_area_um2,48721.5
mgt_top_1125d,die_area_um2,50679.2
mgt_top_1125d,excepted_endpoints,16
mgt_top_1125d,exceptions,5
mgt_top_1125d,hold_slack_ns,0.01621
mgt_top_1125d,lookups_gps,4.25
mgt_top_1125d,lookups_gps_1125,4.5
mgt_top_1125d,max_delays_ns,4.41
mgt_top_1125d,period_ns,0.88889
mgt_top_1125d,power_mw,156.31
mgt_top_1125d,setup_slack_ns,0.027015
mgt_top_1125d,synth_cells,11680
mgt_top_1125d,timed_endpoints,22328
mgt_top_1125d,wire_length_um,404211
mgt_top_eco,bench_cycles,32368
mgt_top_eco,bench_latency_cycles,9
mgt_top_eco,bench_lookups_per_cycle,4
mgt_top_eco,cell_area_um2,2538.19
mgt_top_eco,core_area_um2,48721.5
mgt_top_eco,die_area_um2,50679.2
mgt_top_eco,excepted_endpoints,16
mgt_top_eco,exceptions,5
mgt_top_eco,hold_slack_ns,0.005948
mgt_top_eco,lookups_gps,4.25
mgt_top_eco,max_delays_ns,4.41
mgt_top_eco,period_ns,0.94118
mgt_top_eco,power_mw,292.439
mgt_top_eco,setup_slack_ns,0.019907
mgt_top_eco,synth_cells,11113
mgt_top_eco,timed_endpoints,21837
mgt_top_eco,wire_length_um,360624
