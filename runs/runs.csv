run,date,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
mgt_lookup_cts1,2026-12-22,mgt_lookup,clock tree (stopped),,,,,,,on 8fdcc4d (uncommitted),one BUFx4 per macro on the register tree gave 1.6 to 51.3 ps of advance at FF and the stage stopped at the 40 ps floor
mgt_lookup_route1,2026-12-22,mgt_lookup,detailed route,13.0,0,12.3,126 edges,98,1937,on 8fdcc4d (uncommitted),three pin channels in the dense row; router markers at the west pin edge of u_rec3; slack at global route
mgt_lookup_route2,2026-12-22,mgt_lookup,gds,13.3,0,11.7,294 edges,0,1937,786718a,four pin channels; the flow's own extracted timing
mgt_lookup_quick1,2026-12-22,mgt_lookup,sign-off (slack electrical clocks),36.7,0,10.1,294 edges,0,1937,786718a,PASS
mgt_lookup_full1,2026-12-22,mgt_lookup,sign-off (stopped),,,,294 edges,0,1937,786718a,final netlist unreadable: a cell and a net both named macro_clock_east
mgt_lookup_full2,2026-12-22,mgt_lookup,sign-off (stopped),,,,294 edges,0,1937,2f5fad1,testbench build lacked the top's master macro models
mgt_lookup_full3,2026-12-22,mgt_lookup,sign-off,36.7,0,10.1,294 edges,0,1937,2f5fad1,FAIL: every layout check passed; bench coverage mutants gatesim structure power ir record failed
mgt_lookup_pdn1,2026-12-22,mgt_lookup,detailed route,15.6,0,15.3,482 edges,28,1926,on 2f5fad1 (uncommitted),M5 straps at 2.7 um with the stock offset hemmed in the pins of u_ptr1; slack at global route
mgt_lookup_route3,2026-12-22,mgt_lookup,gds,36.6,0,11.3,253 edges,0,1918,726034a,M5 at 2.7 um centred between the macro pin edges; own IR estimate 0.45%
mgt_lookup_full4,2026-12-22,mgt_lookup,sign-off,45.4,0,11.4,253 edges,0,1918,9ef5436,FAIL: every layout check passed; the testbench changed during the run so power and ir did not build
mgt_lookup_power1,2026-12-22,mgt_lookup,sign-off (power ir),,,,253 edges,0,1918,9ef5436,PASS at 0.694% IR drop against 0.7%; the worst points are the dense macros
mgt_lookup_route4,2026-12-22,mgt_lookup,gds,30.1,0,7.3,798 edges,0,1935,06d8422,M6 at 2.7 um as well; one buffer delays the register tree for the macro advance
mgt_lookup_power2,2026-12-22,mgt_lookup,sign-off (power ir slack electrical clocks),47.2,0,6.3,798 edges,0,1935,06d8422,PASS at 0.541% IR drop
mgt_lookup_hold15,2026-12-22,mgt_lookup,detailed route,15.6,0,15.1,743 edges,194,1940,on 06d8422 (uncommitted),HOLD_SLACK_MARGIN 15 added 638 hold buffers and the router did not close; the margin stays at 10
mgt_lookup_full5,2026-12-22,mgt_lookup,sign-off,47.2,0,6.3,798 edges,0,1935,06d8422,FAIL only on record: 27 checks passed; IR drop 0.541%
mgt_lookup_record,2026-12-22,mgt_lookup,sign-off,47.2,0,6.3,798 edges,0,1935,06d8422,SIGNOFF PASS with --record; figures in runs/signoff.csv
mgt_lookup_full6,2026-12-22,mgt_lookup,sign-off,47.2,0,6.3,798 edges,0,1884,73d814e,SIGNOFF PASS on a fresh machine; figures as mgt_lookup_record
mgt_top_quick2,2026-12-22,mgt_top,sign-off (crossings placement),,,,,,,73d814e,PASS with sign-off 1.6d: placement no longer stops with a vector index error and scan_in is timed as synchronous in func mode
mgt_top_full2,2026-12-22,mgt_top,sign-off,50.2,0,1.9,,0,2431,on 73d814e (uncommitted),FAIL: ir 3.546% VDD and 2.641% VSS; levels and record; mutants met both bars with the scrub queue change but its pending row stood
mgt_top_trial1,2026-12-22,mgt_top,sign-off (slack),37.0,0,-3.3,,,,on 73d814e (uncommitted),scan port multicycles removed: func met; 6 AXI4-Lite inputs short of hold in shift at SS
mgt_top_trial2,2026-12-22,mgt_top,sign-off (slack constrained exceptions sdc),44.0,0,6.2,,,,on 73d814e (uncommitted),PASS with the AXI4-Lite inputs also timed from the core tree for hold in the layout
mgt_top_ir_dense,2026-12-22,mgt_top,sign-off (ir),,,,,,,on 73d814e (uncommitted),every M9 strap fed every 10 um: VSS still 1.83%; the drop lies below M9
mgt_top_ir1,2026-12-22,mgt_top,sign-off (ir),,,,,,,on 73d814e (uncommitted),M7 pair at every partition centre: VDD 3.015% at u_lookup0; VSS passed
mgt_top_ir2,2026-12-22,mgt_top,sign-off (ir),,,,,,,on 73d814e (uncommitted),and M9 from the core edge: VDD 2.386%
mgt_top_ir3,2026-12-22,mgt_top,sign-off (ir drc grid routing),,,,,0,,on 73d814e (uncommitted),and M8 and M9 at 2.0 um: PASS at 1.91% VDD and 1.86% VSS
mgt_lookup_record2,2026-12-22,mgt_lookup,sign-off,47.2,0,6.3,798 edges,0,1884,553ef4e,SIGNOFF PASS with --record after the scrub queue change
mgt_top_full3,2026-12-22,mgt_top,sign-off,-13.0,-21.1,5.9,,0,2507,5b20d29,FAIL: slack (cfg_rst_n bound -13.0 ps) and electrical (macro clock root input slew 0.353 ns); 27 checks passed including ir 1.91%/1.86% and mutants
mgt_top_trial3,2026-12-22,mgt_top,sign-off (slack electrical clocks),33.1,0,7.3,,,,on 5b20d29 (uncommitted),PASS with the macro branch fed from the tree and both reset budgets from core_clk
mgt_top_trial4,2026-12-22,mgt_top,sign-off (slack electrical constrained exceptions),34.8,0,8.8,,,,on 827bb11 (uncommitted),flow-mode multicycle on scan_en and test_mode removed: sign-off passed but the flow's own report ended at -118.7 ps; the multicycle stays
mgt_lookup_record3,2026-12-22,mgt_lookup,sign-off,47.2,0,6.3,798 edges,0,1884,7540b9e,SIGNOFF PASS with --record; layout unchanged by the top's clock feed setting
mgt_top_record,2026-12-22,mgt_top,sign-off,33.1,0,7.3,,0,2434,7540b9e,SIGNOFF PASS with --record: 29 checks; IR 1.91% VDD and 1.86% VSS; mutants 29 of 30 and 20 of 20
flat_timing1,2026-12-22,mgt_top,flat timing (func shift; slow fast),43.8,0,2.7,,,,7540b9e,PASS: func SS +43.8 ps setup; func FF +2.7 ps hold; shift SS +332.1 ps setup and FF +7.8 ps hold
make_signoff1,2026-12-22,both,make signoff from a clean checkout,33.1,0,7.3,,0,,48cb076,SIGNOFF PASS at both levels; reset-sim scan-sim flat-timing and targets-check passed; the hand-off step stopped on two pin scripts copied to one name; fixed in 2d266c3 and make handoff then passed
scan_en_lookup,2026-12-22,mgt_lookup,sign-off (timing),47.2,0,6.3,,,,38bd5f2,frozen layout with scan_en timed in shift: every mode and corner met; scan_en setup +6.59 ns at SS in shift
scan_en_top,2026-12-22,mgt_top,sign-off (timing),33.1,0,7.6,,,,38bd5f2,frozen layout with scan_en timed in shift: every mode and corner met; scan_en setup +5.59 ns at SS in shift
mgt_lookup_eco1,2026-12-22,mgt_lookup,ECO detailed route (stopped),,,,2 edges,1,,on d72913a (uncommitted),1139 one-site gaps closed by moving 1410 cells; one M5 short left in the crowded middle and the router restarted on it for 10 minutes; stopped; then with a 600 s limit and the markers' nets routed again the fill stopped on LVT rows without LVT fillers
mgt_lookup_eco2,2026-12-22,mgt_lookup,sign-off,27.9,0,12.3,,0,1886,on c810b2b (uncommitted),27 checks passed; frozen failed (start DEF holds FILLERxp5 and 13 clock buffers moved by the gap closing); design failed (bench probe bound inside the design); no record row
mgt_top_eco1,2026-12-22,mgt_top,sign-off,26.6,0,6.5,,0,2551,on c810b2b (uncommitted),27 checks passed with IR 1.92%; frozen failed (27 clock buffers moved); design failed (bench probe); levels failed on the partition's failing run; no record row
mgt_lookup_eco3,2026-12-22,mgt_lookup,sign-off,31.4,0,13.1,,0,1885,on 0b4c59f (uncommitted),clock tree held in place: every check passed but record; 15 router markers left by a 200 s limit were mended by routing their nets again
eco_quick,2026-12-22,mgt_lookup,ECO repair,11.1,0,12.2,,0,,on 0b4c59f (uncommitted),quick routes with no time limit: no marker after 171 s; the same figures in the next run of the same input; figures from the router's own extraction
mgt_top_eco2,2026-12-22,mgt_top,ECO placement (stopped),,,,,,,on e6c017a (uncommitted),with the clock tree held six one-site gaps lay between two held clock buffers or a held buffer and a tap; the placement check stopped the ECO
mgt_lookup_record4,2026-12-22,mgt_lookup,sign-off,47.2,0,6.3,,0,1884,60db9c2,frozen layout recorded again after scan_en was timed in shift: SIGNOFF PASS; timed endpoints 9305 and exceptions 1 (were 7816 and 2)
mgt_top_record2,2026-12-22,mgt_top,sign-off,33.1,0,7.3,,0,2434,60db9c2,frozen layout recorded again after scan_en was timed in shift: SIGNOFF PASS with levels against mgt_lookup_record4
mgt_lookup_eco_record,2026-12-22,mgt_lookup,ECO sign-off,31.1,0,13.1,,0,1885,60db9c2,SIGNOFF PASS on the updated kit with --record; 1139 one-site gaps closed by moving 1394 cells; clock tree held; no banned instance
mgt_top_eco_record,2026-12-22,mgt_top,ECO sign-off,19.9,0,5.9,,0,2538,60db9c2,SIGNOFF PASS on the updated kit with --record; levels against mgt_lookup_eco_record; three clock buffers moved by one site and named in [frozen]; IR 1.92%
flat_timing_eco1,2026-12-22,mgt_top,flat timing (func shift; slow fast),23.9,0,3.0,,,,60db9c2,ECO'd block: PASS; func SS +23.9 ps setup; func FF +3.0 ps hold; shift SS +350.4 ps setup and FF +3.0 ps hold
drc_seeds,2026-12-22,both,DRC (two more draws),,,,,0,,1287eb4,--seed 2 and 3 on the ECO'd GDS: every draw passed; 56 of 91 partition windows and 165 of 513 top windows covered by the three draws; no marker beyond the stock rules
make_signoff2,2026-12-22,both,make signoff from a clean checkout (frozen and ECO'd),19.9,0,5.9,,0,,60db9c2,exit 0: SIGNOFF PASS on mgt_lookup mgt_top mgt_lookup_eco and mgt_top_eco; flat timing scan shift reset floorplan SLVT banned and macro checks passed on both designs; hand-off written
release_1_0_lookup,2026-12-22,mgt_lookup,sign-off --release (ECO'd),31.1,0,13.1,,0,1885,60db9c2,SIGNOFF PASS with the release bars
release_1_0_top,2026-12-22,mgt_top,sign-off --release (ECO'd),19.9,0,5.9,,0,2538,60db9c2,SIGNOFF PASS with the release bars
mgt_lookup_1125_trial1,2026-12-23,mgt_lookup,placement (1.125 GHz trial),20.5,0,,,,1694.6,on 6fbaf71 (uncommitted),released RTL at 888.89 ps on the updated kit with release 1.0's flow settings and outline: every stage positive at placement with ideal clocks; E5 run-decoder OR +20.5 ps the least; 56.0% starting utilization
mgt_lookup_1125_route1,2026-12-23,mgt_lookup,detailed route (stopped),,,,2305 edges,227,,on 6fbaf71 (uncommitted),release 1.0's density addon 0.35: global route over capacity on M3 and M5 in the E5 logic; 227 router markers (M2 end-of-line) between x 20 and 40 um and y 35 and 45 um; fill failed on odd gaps until the three-site tap filler was allowed
mgt_lookup_1125_route2,2026-12-23,mgt_lookup,detailed route (stopped),,,,2274 edges,192,,on 6fbaf71 (uncommitted),density addon 0.20 spread the cells but left 192 markers in the same place
mgt_lookup_1125_route3,2026-12-23,mgt_lookup,gds,6.5,0,,555 edges,0,,on 6fbaf71 (uncommitted),a site of padding on each side of every cell: route clean; the flow's own final setup +6.5 ps
mgt_lookup_1125_try1,2026-12-23,mgt_lookup,sign-off,6.0,0,6.8,555 edges,0,1923,on 6fbaf71 (uncommitted),every check passed but record; scan budgets 700 and 650 ps
mgt_lookup_1125_margin1,2026-12-23,mgt_lookup,gds (trial build),28.2,0,-25.4,151 edges,0,,on 6fbaf71 (uncommitted),repair margins 15 and 15 ps with the 700 ps scan_in budget: hold at the first flop of a chain short by 25 ps at SS; the budget leaves the scan input too narrow a window between setup and hold
mgt_lookup_1125_full1,2026-12-23,mgt_lookup,sign-off,22.0,0,13.4,353 edges,0,1886,043561b,scan_in 640 ps and scan_out 650 ps and repair margins 15 ps: every check passed but record
mgt_top_1125_try1,2026-12-23,mgt_top,sign-off,,,,,0,,on 6fbaf71 (uncommitted),release 1.0's top settings on the updated kit at 888.89 ps: slack passed; power and IR waited for the partition's run
mgt_top_1125_full1,2026-12-23,mgt_top,sign-off,16.2,0,7.9,,0,2457,043561b,partition clock pins balanced to the latest after the tree; every check passed but levels goals and record; clock pins 15.7 ps apart at SS after routing (38.3 ps in release 1.0)
flat_timing_1125_try1,2026-12-23,mgt_top,flat timing (func shift; slow fast),43.9,0,-3.1,,,,043561b,link_up into u_link_in 3.1 ps short of hold at FF: the flat mean clock arrival takes in the partitions' registers
strip_run1,2026-12-23,mgt_top,strip run (scripts/strip_run.tcl),,,,,,,043561b,scan nets across the north strip at SS in mgt_top_1125_full1: 185.9 ps in (scan_in[14] to u_lookup3) and 209.4 ps out; partition scan budgets 660 and 640 ps
mgt_top_1125_repeaters1,2026-12-23,mgt_top,gds (trial build),,,,,0,,on 6d350e3 (uncommitted),strip repeaters placed but free: the placer pulled chains of them into the header band and the strip run rose to 372 ps in the flow's extraction; fixed at planned spots with 40 um legs it fell to 168 ps in and 182 ps out
mgt_top_1125_full2,2026-12-23,mgt_top,sign-off (stopped),,,,,0,,on 6d350e3 (uncommitted),scan_out repeater chains wired from the port's net made loops in sign-off's reading (the port kept a net of another name); the block pin now keeps its net
mgt_top_1125_full3,2026-12-23,mgt_top,sign-off (stopped),-18.0,,,,0,,on 6d350e3 (uncommitted),short scan nets into u_lookup0 had no repeater and their port buffers found no room among the others' and went to the header band: scan_in[0] -18.0 ps; every net now gets one; cfg_phase's port buffer taken out by repair at global route (buffers now kept)
mgt_top_1125_full4,2026-12-23,mgt_top,sign-off (stopped),-1.4,,,,0,,on 6d350e3 (uncommitted),cfg_phase into the cfg_clk gate's enable -1.4 ps: the gate's clock delayed by a buffer; then the scrub queue's entry gates -8.6 ps (setup margins 15 and 25 ps) and scan_in[19] hold -0.4 ps at FF (routed hold margin 20 ps)
mgt_lookup_1125_record,2026-12-23,mgt_lookup,sign-off --record,26.3,0,7.0,341 edges,0,1905,6d350e3,SIGNOFF PASS; release 1.0's pins; reg-to-reg +62.0 ps and crossing +37.5 ps; IR 0.569%; 69.9 mW
mgt_top_1125_record,2026-12-23,mgt_top,sign-off --record,30.9,0,17.2,,0,2657,6d350e3,SIGNOFF PASS; release 1.0's pins; reg-to-reg +59.0 ps and crossing +94.8 ps; partition clock pins 8.4 ps apart at SS and core_clk register skew 38.1 ps
flat_timing_1125,2026-12-23,mgt_top,flat timing (func shift; slow fast),28.8,0,15.0,,,,6d350e3,PASS; func SS +28.8 ps setup (scrub queue entry gate); FF +15.0 ps hold; shift SS +323.5 ps and FF +15.0 ps
strip_run2,2026-12-23,mgt_top,strip run (scripts/strip_run.tcl),,,,,,,6d350e3,planned repeaters in mgt_top_1125_record: 179.6 ps in and 175.6 ps out at SS; within the 660 and 640 ps partition budgets (470 + 180 and 423 + 176)
make_signoff3,2026-12-23,both,make signoff from a clean checkout with the lock beside it (release 1.0 and the 1.125 GHz grade),26.3,0,7.0,,0,,5fd9745,exit 0 after 6558 s: SIGNOFF PASS on mgt_lookup mgt_top mgt_lookup_eco mgt_top_eco mgt_lookup_1125 and mgt_top_1125 with the lock compared; the project's checks passed on all three designs; hand-off written; ECO'd partition DEF byte-identical to release 1.0
release_1_1_lookup,2026-12-23,mgt_lookup,sign-off --release (1.125 GHz),26.3,0,7.0,,0,1905,5fd9745,SIGNOFF PASS with the release bars
release_1_1_top,2026-12-23,mgt_top,sign-off --release (1.125 GHz),30.9,0,17.2,,0,2657,5fd9745,SIGNOFF PASS with the release bars
mgt_lookup_1125b_record,2026-12-23,mgt_lookup,sign-off (revision B),32.2,0,1.8,,0,1933,229d58a,SIGNOFF PASS with the record written; spares 275 in 16 islands; chain ends within 6.4 um
mgt_top_1125b_full1,2026-12-23,mgt_top,sign-off (revision B),26.8,0,9.6,,0,2651,dc51371,every check passed but levels (the partition GDS was written again after its run); its recorded power left the partitions out
eco_irq5,2026-12-23,mgt_top,metal-only ECO (revision B),26.1,0,9.3,,0,2651,dc51371,60 spares used; 110 nets routed again and 2 branched; frozen passed with M6 to M9 and V5 to V8 held; levels failed as for mgt_top_1125b_full1
make_signoff4,2026-12-23,both,make signoff from a clean checkout with the lock beside it (release 1.0 1.1 1.2),26.1,0,1.8,,0,,6336576,exit 2 after 8496 s: SIGNOFF PASS on seven configurations; mgt_top_1125b failed only record (stale power) so the ECO's sign-off was skipped; DEFs of releases 1.0 and 1.1 byte-identical
mgt_top_1125b_rec,2026-12-23,mgt_top,sign-off --record (revision B) in the release 1.2 build,26.8,0,9.6,,0,2651,6336576,SIGNOFF PASS
mgt_top_1125b_eco_full,2026-12-23,mgt_top,sign-off --record (ECO'd top) in the release 1.2 build,26.1,0,9.3,,0,2651,6336576,SIGNOFF PASS
release_1_2_lookup,2026-12-23,mgt_lookup,sign-off --release (revision B),32.2,0,1.8,,0,1933,6336576,SIGNOFF PASS with the release bars
release_1_2_top,2026-12-23,mgt_top,sign-off --release (revision B),26.8,0,9.6,,0,2651,6336576,SIGNOFF PASS with the release bars
release_1_2_eco,2026-12-23,mgt_top,sign-off --release (ECO'd top),26.1,0,9.3,,0,2651,6336576,SIGNOFF PASS with the release bars; frozen held base layers and M6 to M9
make_signoff5,2026-12-23,both,make signoff from a clean checkout with the lock beside it (releases 1.0 1.1 1.2),26.1,0,1.8,,0,,8e30e4d,exit 0 after 11920 s: SIGNOFF PASS on all nine configurations with the lock compared and records matched; every project check passed; hand-off written; all nine routed DEFs byte-identical to the earlier runs
release_1_2_lookup2,2026-12-23,mgt_lookup,sign-off --release (revision B),32.2,0,1.8,,0,1933,8e30e4d,SIGNOFF PASS with the release bars
release_1_2_top2,2026-12-23,mgt_top,sign-off --release (revision B),26.8,0,9.6,,0,2651,8e30e4d,SIGNOFF PASS with the release bars
release_1_2_eco2,2026-12-23,mgt_top,sign-off --release (ECO'd top),26.1,0,9.3,,0,2651,8e30e4d,SIGNOFF PASS with the release bars; frozen held base layers and M6 to M9
traffic_window1,2026-12-23,mgt_lookup,simulation (revision B),,,,,,,on fdf4953 (uncommitted),all four pipes take a header at edges 29322 to 32341 (26037.492 to 28718.364 ns) of the workload run; the same on the sign-off file list, revision B's RTL, the patched sources and from random and all-ones starts
mgt_lookup_1125b_window,2026-12-23,mgt_lookup,sign-off power only (revision B measured in the window),,,,,,,on fdf4953 (uncommitted),77.884 mW in the window (macros 67.945 of it: Liberty 55.945 and estimates 12.000); whole run 69.811 mW (mgt_lookup_1125b_whole)
revc_build1,2026-12-23,mgt_lookup,clock tree (stopped; revision C),,,,,,,on fdf4953 (uncommitted),each macro's gates in place of its buffer left an advance of -2.6 to 7.7 ps at FF (FLW-0943); the wrapper's ICGx1 at a 25 fF clock pin
revc_build2,2026-12-23,mgt_lookup,detailed route (revision C),11.2,0,9.3,,0,,on fdf4953 (uncommitted),macro gates sized to ICGx4 LVT: advance 46.5 to 55.9 ps at FF; the tree builder put a BUFx12f at the root where revision B has a BUFx8
revc_build3,2026-12-23,mgt_lookup,detailed route (revision C),11.7,0,12.5,,0,1946,on fdf4953 (uncommitted),root swapped to BUFx8 after the tree: mean register insertion 9.0 ps late at SS and 3.2 ps at FF against revision B; window power 33.836 mW; the block's sign-off then broke the slew limit on u_lookup0/mask_tag[1] by 3 ps
revc_e2_rootbuf,2026-12-23,mgt_lookup,detailed route (trial; revision C),,,,,,,on fdf4953 (uncommitted),BUFx8 given to the tree builder as its root (-root_buf): insertion -2.4 ps at SS and -3.4 ps at FF (flow parasitics)
revc_e3_notiming,2026-12-23,mgt_lookup,detailed route (trial; revision C),,,,,,,on fdf4953 (uncommitted),the same with the tree built without timing (-no_timing): -10.9 and -10.1 ps; dropped
revc_build5,2026-12-23,mgt_lookup,sign-off (revision C),10.0,0,13.5,,0,1939,on fdf4953 (uncommitted),root given to the tree builder and revision B's port cells held (335 of 336 ports): SIGNOFF PASS with the record written; window power 33.661 mW; insertion -0.9 ps at SS and -3.4 ps at FF (sign-off parasitics)
revc_cts_flat,2026-12-23,both,flat timing of the post-CTS partition under the ECO'd top (revision C),28.0,0,6.5,,,,on fdf4953 (uncommitted),func and shift at SS and FF passed before routing
revc_e9_e10_trunk,2026-12-23,mgt_lookup,detailed route (trials; revision C),,,,,,,on fdf4953 (uncommitted),the tree's trunk resized after the tree to BUFx12f (-2.3 and -4.4 ps) or BUFx8 (+11.6 and +2.1 ps): neither met both corners; dropped
mgt_top_1125c_full,2026-12-23,mgt_top,sign-off (revision C block),24.4,0,9.3,,0,2651,on fdf4953 (uncommitted),SIGNOFF PASS with the record written; 164.48 mW for the block in the window; the ECO'd top's DEF unchanged byte for byte
make_signoff6,2026-12-24,both,make signoff from a clean checkout with the lock beside it (releases 1.0 to 1.3),24.4,0,9.3,,0,,23595e7,SIGNOFF PASS on all eleven configurations with records matched; insertion-delay-1125c failed as listed (-3.4 ps at FF); exit 2 after 190.5 min; the hand-off step redid the release 1.1 top from the tree, byte-identical (runs/release_1_3.rst)
release_1_3_lookup,2026-12-24,mgt_lookup,sign-off --release (revision C),10.0,0,13.5,,0,1939,23595e7,SIGNOFF PASS with the release bars
release_1_3_top,2026-12-24,mgt_top,sign-off --release (revision C block),24.4,0,9.3,,0,2651,23595e7,SIGNOFF PASS with the release bars
mgt_top_1125b_eco_window,2026-12-24,mgt_top,sign-off power only (revision B block measured in the window),,,,,,,23595e7,341.37 mW with each partition at its own 77.884 mW in the window
revc_iso_grt,2026-12-24,mgt_lookup,global route (revision C with operand isolation; stage estimate),,,,,,,on 4bd8aaf (uncommitted),standard cells at global routing 8.07 mW in the window against 10.12 mW on the layout of 23595e7 (combinational 3.83 against 5.66 mW); tree wire 3148 um against 3589; insertion estimated -5.2 ps at SS and -6.7 ps at FF
revc_tree_trials1,2026-12-24,mgt_lookup,detailed route (tree trials on the isolated layout; estimates),,,,,,,on 4bd8aaf (uncommitted),insertion SS/FF against revision B from the flow's parasitics: clusters of 18 +16.3/+6.8; 24 +28.5/+9.7; 32 +27.6/+9.2; diameter 20 +17.0/+3.2; 30 -0.7/-4.6; 60 -4.6/-7.1; slew 40 +5.5/+0.5; 45 +3.1/-1.2; load ratio 0.8 +7.3/+1.7; no NDR -3.7/-6.1; trunk 8 um west -1.3/-4.1; 16 um west +1.9/-1.6; clock network 1.38 to 1.58 mW against 1.40
revc_recover1,2026-12-24,mgt_lookup,global route (power recovery trial on the layout of 23595e7),,,,,,,on 4bd8aaf (uncommitted),repair_timing -recover_power 100 after the tree: combinational 5.72 mW against 5.66 and setup 3.3 ps against 16.2 ps after the tree; not used
revc_trunk16_signoff,2026-12-24,mgt_lookup,sign-off (revision C with isolation and the trunk 16 um west),15.6,0,13.5,,0,1976,on 4bd8aaf (uncommitted),every check passed but record (the recorded figures were 23595e7's); window power 31.654 mW; insertion +1.3 ps at SS and -2.7 ps at FF (sign-off parasitics)
revc_top_pre1,2026-12-24,mgt_top,sign-off (revision C block on that partition),,,,,,,on 4bd8aaf (uncommitted),stopped: electrical failed on the top's slew into u_lookup0/tw_row[6] (326.7 ps against 308.6 ps) and its driver (320.7 against 320 ps); the partition's pin read 9.8 fF against revision B's 1.0 fF with its port cell 45 um from the pin
revc_port_reach,2026-12-24,both,sign-off (revision C partition with its port cells beside their pins; the block on it),14.1,0,13.8,,0,1969,on 730137a,partition SIGNOFF PASS (31.664 mW in the window; insertion +1.5 ps at SS and -2.5 ps at FF); block mgt_top_1125c_pre passed every check but power and ir and levels (which read the partition's report while its own run rewrote it) and record (power not measured); power and ir passed in a run of their own (29.831 mW without the partitions' own power, which that run did not add)
revc_trials2,2026-12-24,mgt_lookup,global route and detailed route (the trials of flow/stage_power/trials.txt),,,,,,,on 730137a,runs/power_stages_1125c.txt: power recovery 8.070 and 8.103 mW of standard cells against 8.086 mW and slack +10.1 and +9.6 ps against +14.3 ps at global routing; tree trials moved the clock network -0.01 to +0.13 mW and the insertion estimate up to +29.8 ps at SS
make_signoff7,2026-12-24,both,make signoff from a clean checkout with the lock beside it (releases 1.0 to 1.3),21.9,0,9.3,,0,,6749b53,SIGNOFF PASS on all eleven configurations with records matched; every project check passed (insertion +1.5 and -2.5 ps); exit 0 after 175 min; every released DEF byte for byte; revision C's partition a9659ef5d6f4 (runs/release_1_3.rst)
release_1_3_lookup2,2026-12-24,mgt_lookup,sign-off --release (revision C),14.1,0,13.8,,0,1969,6749b53,SIGNOFF PASS with the release bars
release_1_3_top_c1,2026-12-24,mgt_top,sign-off --release (revision C block),21.9,0,9.3,,0,2651,6749b53,SIGNOFF FAIL on levels and record only: run beside the partition's --release run, it found no run that had judged the partition's GDS and counted the block at 29.831 mW without the partitions
release_1_3_top_c2,2026-12-24,mgt_top,sign-off --release (revision C block),21.9,0,9.3,,0,2651,6749b53,SIGNOFF FAIL on levels and record only: the hand-off step had merged the partition's GDS again after the partition's sign-off
mgt_lookup_1125c_full2,2026-12-24,mgt_lookup,sign-off (revision C) on the re-merged GDS,14.1,0,13.8,,0,1969,6749b53,SIGNOFF PASS with the record matched
release_1_3_top_c3,2026-12-24,mgt_top,sign-off --release (revision C block),21.9,0,9.3,,0,2651,6749b53,SIGNOFF PASS with the release bars
make_signoff8,2026-12-24,both,make signoff from a clean checkout with the macros' check derate (releases 1.0 to 1.3),,,,,,,a0bd066,started 20:43 on the layouts of this session (every released routed DEF came out byte for byte as in the release 1.3 record); see the README for the configurations that had passed when revision D was recorded
revd_top1,2026-12-24,mgt_top,detailed route (revision D top),29.4,0,17.8,80 edges after repair,0,37411,221fc2f,new layout on revision B's flow over revision C's views; 18627 cells; targets check passed; a repeat came out byte for byte the same
mgt_top_1125d_full,2026-12-24,mgt_top,sign-off (revision D block),27.0,0,16.2,,0,2703,221fc2f,every check passed but record (no row yet); 156.31 mW in the window
mgt_top_1125d_rec,2026-12-24,mgt_top,sign-off --record (revision D block),27.0,0,16.2,,0,2703,221fc2f,SIGNOFF PASS with the record written
flat_timing_1125d,2026-12-24,both,flat timing (revision D block with revision C partitions),20.8,0,13.8,,,,221fc2f,func and shift at SS and FF passed with the macros' checks at 55 ps
mgt_top_eco_slack,2026-12-24,mgt_top,sign-off slack only (release 1.0 ECO'd top with the derate),19.9,0,5.9,,,,a0bd066,PASS; its full run in make_signoff8 was still running when this ran
mgt_top_1125c_slack,2026-12-24,mgt_top,sign-off slack only (revision C block with the derate),21.9,0,9.3,,,,a0bd066,PASS; its full run in make_signoff8 was still running when this ran
