# Sacele-MGT

Sacele-MGT is the multicast group table of a 192-link fabric element. Each core
cycle it takes four 10-bit group IDs, one from each ingress link group, and
returns four 192-bit link masks nine cycles later. Four identical lookup pipes
(mgt_lookup, hardened once and placed four times) each hold a copy of the
group tables for 1,024 groups, kept as compressed records (run lists and
two-level bitmaps) or full masks. The top (mgt_top) holds the master tables,
the table controller and scrubber that keep the copies equal to them, the
AXI4-Lite registers and the link-state masking. The kit is ASAP7. The block
comes in two speed grades: 1.0625 GHz (release 1.0) and 1.125 GHz (release
1.1, its revision B with spare cells and a metal-only ECO in release 1.2,
revision C, whose partition is re-hardened for power, and revision D, whose
top is laid out again with three repairs over revision C's partition), all
on the same floorplan and pins.

<img src="runs/mgt_top_1125d.png" alt="Revision D's block, the database for tape-out: four lookup partitions along the south edge, top logic and master SRAMs along the north" width="320">

Release 1.0 was closed on the kit as installed, frozen, and then taken onto
the updated kit (fractional drives and SLVT sequential cells banned, M1 to M5
wire capacitance up by 12%) by a scripted ECO on each frozen routed
database. **Release 1.0 is commit 60db9c2** and is signed off: from a clean
checkout of it, `make signoff` gave SIGNOFF PASS on the frozen and the
ECO'd configurations of both levels with every project check passing, and
`signoff run --release` passed on both ECO'd configurations
([runs/release_1_0.rst](runs/release_1_0.rst)).

The 1.125 GHz grade is implemented in full on the updated kit from synthesis
on, with release 1.0's RTL, outlines and pins, and its own constraints and
layout settings (`signoff/mgt_lookup_1125.toml`, `signoff/mgt_top_1125.toml`).
Both levels pass sign-off (runs `mgt_lookup_1125_record` and
`mgt_top_1125_record`, commit 6d350e3). **Release 1.1 is commit 5fd9745**: from a clean checkout of it with the
lock beside it, `make signoff` rebuilt release 1.0 (its ECO'd partition
byte for byte as released) and the grade, gave SIGNOFF PASS on all six
configurations with the lock compared and every project check passing, and
`signoff run --release` passed on both configurations of the grade
([runs/release_1_1.rst](runs/release_1_1.rst)). Both grades are signed off.

**Release 1.2 is commit 8e30e4d** and is signed off
([runs/release_1_2.rst](runs/release_1_2.rst)): revision B of the 1.125 GHz
grade, which carries spare-cell islands at both levels and a revision field
that metal alone changes, and a metal-only ECO on revision B's top that
adds the lookup-error interrupt (IRQ_STATUS[2], ID revision 0x02). From a
clean checkout of it with build/ empty and the lock beside it, `make
signoff` (run make_signoff5) rebuilt releases 1.0, 1.1 and 1.2, gave SIGNOFF
PASS on all nine configurations with the lock compared and every project
check passing, and wrote the hand-off views of each design. Every routed
DEF came out byte for byte as before, releases 1.0 and 1.1 as released.
`signoff run --release` then passed on revision B's partition and top and
on the ECO'd top, which is revision B's first metal-only revision.

**Release 1.3 is commit 6749b53**: revision C of the 1.125 GHz grade, whose
partition gates its macro clocks and isolates its mask expansion by format,
and draws 31.66 mW in the traffic window against revision B's 77.88 mW,
under the ECO'd revision B top, unchanged. From a clean checkout of it
with build/ empty and the lock beside it, `make signoff` (run
make_signoff7, exit 0 after 175 minutes) rebuilt releases 1.0 to 1.2 and
revision C side by side, gave SIGNOFF PASS on all eleven configurations
with the lock compared and the records matched, every project check passed
(the insertion delay among them: +1.5 ps at SS and -2.5 ps at FF against
revision B), and every released DEF came out byte for byte as before
([runs/release_1_3.rst](runs/release_1_3.rst)). `signoff run --release` passed on both
(on the block after the partition's sign-off was run again on its GDS,
which the hand-off step had merged anew; see the release record).
An earlier record of release 1.3 at 23595e7 (run make_signoff6) missed the
insertion-delay bound by 0.4 ps at FF and was not signed off on it; the
second pass closed that and took the standard cells' power further
([runs/revision_c.rst](runs/revision_c.rst)).

**Revision D is the database for tape-out** (commit 221fc2f): revision
B's top laid out again over revision C's partition, with three repairs of the
top's RTL, and with the SRAM macros' setup and hold checks derated to 55 ps
wherever they are timed. Its block passes sign-off (run mgt_top_1125d_rec,
over revision C's partition run mgt_lookup_1125c_full) and the project's
checks on it ([runs/revision_d.rst](runs/revision_d.rst)). Releases 1.0 to
1.3 stay as released and carry the three faults that revision D repairs: a
transfer performed at cfg edge A+2 of a cfg reset is answered at A+3 (so a
CMD write there gets OKAY and never runs), a stream of lookups to one bad
copy word is repaired and counted up to three times, and last_result reads
0 after a cfg reset in which the outstanding command ended. They also lacked
the macros' check derate. `make signoff` from a clean checkout of a0bd066
(run make_signoff8, on this machine's build, whose every released routed DEF
came out byte for byte as released) times every configuration again with
it. When revision D was recorded it had given SIGNOFF PASS, records matched,
on ten of the eleven configurations (every partition, mgt_top, mgt_top_eco,
mgt_top_1125, mgt_top_1125b and mgt_top_1125b_eco), and flat timing, scan
and reset checks of releases 1.1 and 1.2 had passed with unchanged worst
slacks. The full run of mgt_top_1125c (revision C's block) had not started,
so its slack check was run alone with the derate and passed (run
mgt_top_1125c_slack, setup +21.9 ps and hold +9.3 ps as at release 1.3). No
slack went negative (section Macro checks).

<img src="runs/mgt_top_1125b_spares.png" alt="Revision B's top with its 24 spare islands marked" width="320">

### Revision B and the metal-only ECO

Figures from the runs mgt_lookup_1125b_full, mgt_top_1125b_rec,
mgt_top_1125b_eco_full and flat_timing_1125b (commit 6336576), the same in
the release 1.2 run make_signoff5 at 8e30e4d, whose record check compared
them; release 1.1 from its records. Setup at SS, hold at FF; a cell
reads "partition / top".

| Target | Specification | Release 1.1 | Revision B | ECO'd top | Run or script |
|---|---|---|---|---|---|
| Setup slack, func | at least 0 | +26.3 / +30.9 ps | +32.2 / +26.8 ps | +26.1 ps | sign-off slack |
| Hold slack | at least 0 | +7.0 / +17.2 ps | +1.8 / +9.6 ps | +9.3 ps | sign-off slack |
| Worst register-to-register, crossing | | +62.0 / +59.0, +37.5 / +94.8 ps | +62.6 / +52.3, +44.0 / +65.2 ps | +52.6, +64.5 ps | runs/paths_*_1125b*.txt |
| Flat func, setup and hold | at least 0 | +28.8, +15.0 ps | +33.0, +5.9 ps | +33.1, +5.1 ps | `make flat-timing-1125b` |
| Spare cells | about 2% and 3%, every register within 20 um of an island | none | 275 in 16 islands (2.1%), 472 in 24 (4.2% of synthesized cells); 15.5 / 17.0 um | 60 used, 412 left | `make spare-report-1125b` |
| Region west's islands | at least 60 gates, 2 AO22, 4 cfg_clk flops | | 125 gates, 10 AO22, 12 cfg_clk flops | 46 used | `make spare-report-1125b` |
| Chain ends from their scan pins | within 10 um | 47.1 um / not held | 6.4 / 7.2 um | 7.2 um | `make targets-check-1125b` |
| Held masks after the ECO | M6 to M9, V5 to V8, base layers | | | unchanged; M1 to M5, V1 to V4 changed | sign-off frozen |
| IR drop, power on the workload at TT | 0.7% and 2.3% | 0.569% / 2.01%, 306.7 mW | 0.569% / 2.008%, 306.2 mW | 2.008%, 306.2 mW | sign-off ir, power |
| Scan, reset, testbench | | pass | 4 and 22 chains; reset; 10 runs | 22 chains; reset; 12 runs | `make scan-sim-1125b`, `reset-sim-1125b`, `bench-1125b(-eco)` |

### Revision C: power recovery of the partition

Revision C re-hardens the partition of the 1.125 GHz grade for power as a
drop-in under the ECO'd revision B top, whose DEF it keeps byte for byte.
Each macro's read and write clock is gated by that macro's own enable,
because the kit's Liberty charges every macro clock pin on every edge, and
the run decoders and the bitmap's prefix counts see their inputs only for
an entry of their own format (`rtl/revision_c`). Power is judged in the
traffic window, the 3,020 cycles in which all four pipes look up (`make
traffic-window`), where revision B draws 77.88 mW a partition. The further
measures were judged by stage before routing (`make power-stages-1125c`,
[runs/power_stages_1125c.txt](runs/power_stages_1125c.txt)): operand
isolation is kept; power recovery in repair and the tree's clustering,
slew and rule settings gained nothing worth their cost. Figures from the
release run make_signoff7 at 6749b53 (runs mgt_lookup_1125c_full,
mgt_top_1125c_full, mgt_lookup_1125c_whole) and revision B's measurement
runs ([runs/revision_c.rst](runs/revision_c.rst)). Power is at TT and an
estimate, since it rests on the macros' Liberty and the specification's
per-macro estimates.

| Figure | Target | Revision B | Revision C | Run or script |
|---|---|---|---|---|
| Partition power, traffic window | at most 75% of revision B's (58.41 mW) | 77.88 mW | 31.66 mW (40.7%) | sign-off power, goal power_mw |
| of it macros (Liberty, estimates) | | 55.95, 12.00 mW | 11.81, 12.00 mW | scripts/power_profile.py |
| of it clock network, registers, combinational | | 1.56, 2.85, 5.52 mW | 1.31, 2.81, 3.74 mW | scripts/power_profile.py |
| Partition power, whole run | | 69.81 mW | 16.20 mW (23.2%) | sign-off power (measurement runs) |
| Block power, traffic window | reported | 341.4 mW | 156.5 mW | sign-off power (revision B: measurement run) |
| Setup, partition / block | at least 0 | +32.2 / +26.1 ps | +14.1 / +21.9 ps | sign-off slack |
| Hold, partition / block | at least 0 | +1.8 / +9.3 ps | +13.8 / +9.3 ps | sign-off slack |
| Flat func, setup and hold | at least 0 | +33.1, +5.1 ps | +24.6, +4.5 ps | `make flat-timing-1125c` |
| Mean register insertion, SS and FF | within 3 ps of revision B's | 250.5, 144.3 ps | 252.0, 141.8 ps (+1.5, -2.5) | `make insertion-delay-1125c` |
| Abstract, clock root, port cells | revision B's | | same LEF; BUFx8 root; 335 of 336 port cells, each within 10 um of its pin | `make lef-compare-1125c`, `port-cells-check` |
| Cells after synthesis, utilization | | 12,814, 62.8% | 13,394, 63.2% | sign-off size, placement |
| SLVT share, banned cells | at most 28%, none | 7.8%, 0 | 10.0%, 0 | scripts/slvt_share.py, banned_cells.py |
| IR drop, window | 0.7% | 0.570% | 0.18% (block 1.71%) | sign-off ir |

### Revision D: repairs of the top

Revision D's top is revision B's flow with the repaired RTL (`rtl/revision_d`)
and the joined constraints, over revision C's partition. Each repair has a
bench at the block's pins that fails on revision C's block and passes on
revision D's (`make top-repairs-test`). Figures from the sign-off runs
mgt_top_1125d_rec and mgt_lookup_1125c_full and the project's checks on
them (commit 221fc2f); revision C's block from release 1.3.

| Figure | Target | Revision C block (release 1.3) | Revision D block | Run or script |
|---|---|---|---|---|
| AXI response in a cfg reset | no handshake at A+3 to R+2 | answered at A+3 | none | `make top-repairs-test` |
| Repairs of one bad word looked up 40 times | 1 | 3 | 1 | `make top-repairs-test` |
| last_result after a cfg reset in which the command ended | 1 (2 if a core reset abandoned it) | 0 | 1 (2) | `make top-repairs-test` |
| last_result after power-up | undefined until the first command ends | 0 | undefined until the first command ends | interface, section Registers (STATUS) |
| Macro setup and hold checks | 55 ps (derated 10%) | 50 ps | 55 ps | constraints/macro_checks.sdc |
| Setup, hold of the block | at least 0 | +21.9, +9.3 ps (the same with checks at 55 ps, run mgt_top_1125c_slack) | +27.0, +16.2 ps | sign-off slack |
| Flat func, setup and hold | at least 0 | +24.6, +4.5 ps (checks at 50 ps) | +20.8, +13.8 ps; shift met | `make flat-timing-1125d` |
| Cells after synthesis, placed, utilization | | 11,268 (ECO'd top) | 11,680, 18,627, 76.8% | sign-off size, placement |
| SLVT share, banned cells | at most 28%, none | | 9.0%, 0 | `make targets-check-1125d` |
| Spares | revision B's islands | 412 left | 472 in 24 islands, all free | `make targets-check-1125d` |
| Block power, traffic window; IR | reported; 2.3% | 156.5 mW; 1.71% | 156.3 mW; 1.71% | sign-off power, ir |
| Scan, reset, testbench | | 22 chains; reset; 12 runs | 22 chains; reset; 12 runs | `make scan-sim-1125d`, `reset-sim-1125d`, `bench-1125d-block` |
| Mutants caught | 26 of 30 and 14 of 20 | | 28 of 30, 18 of 20 | sign-off mutants |

### Macro checks

The SRAM macros have a single typical view whose 50 ps setup and hold the
specification derates by 10%. The constraints had derated only the macros'
clock to output; constraints/macro_checks.sdc now takes their checks to
55 ps, and every sign-off configuration, flat timing, the worst-path report
and revision D's layout read it. The released layouts keep the constraints
they were built with and were timed again with the derate. Worst slack into
a macro input, setup at SS and hold at FF, from each configuration's
sign-off netlist and parasitics (`make macro-slack`,
[runs/macro_slack.txt](runs/macro_slack.txt)):

| Configuration | Setup SS, checks 50 / 55 ps | Hold FF, checks 50 / 55 ps | Run |
|---|---|---|---|
| mgt_lookup | +312.1 / +307.1 | +39.4 / +34.4 | mgt_lookup_full |
| mgt_lookup_eco | +282.2 / +277.2 | +42.3 / +37.3 | mgt_lookup_eco_full |
| mgt_lookup_1125 | +240.5 / +235.5 | +35.5 / +30.5 | mgt_lookup_1125_full |
| mgt_lookup_1125b | +226.8 / +221.8 | +42.3 / +37.3 | mgt_lookup_1125b_full |
| mgt_lookup_1125c | +282.6 / +277.6 | +29.7 / +24.7 | mgt_lookup_1125c_full |
| mgt_top | +208.7 / +203.7 | +94.4 / +89.4 | mgt_top_full |
| mgt_top_eco | +134.7 / +129.7 | +94.1 / +89.1 | mgt_top_eco_slack |
| mgt_top_1125 | +127.6 / +122.6 | +78.1 / +73.1 | mgt_top_1125_full |
| mgt_top_1125b | +121.6 / +116.6 | +78.5 / +73.5 | mgt_top_1125b_full |
| mgt_top_1125b_eco | +121.6 / +116.6 | +78.5 / +73.5 | mgt_top_1125b_eco_full |
| mgt_top_1125c | +121.6 / +116.6 | +78.5 / +73.5 | mgt_top_1125c_slack |
| mgt_top_1125d | +164.8 / +159.8 | +58.8 / +53.8 | mgt_top_1125d_full |

A partition's row is its own table macros, a top's the four master SRAMs.
Every slack moves by the derate's 5 ps and none goes negative. The rows of
mgt_top_eco and mgt_top_1125c come from sign-off runs of the slack check
alone, since their full runs in make_signoff8 had not ended when these were
taken (mgt_top_eco's has since passed); the table was put together from
three runs of the script.

## Targets and results

Figures of the 1.125 GHz grade come from the runs `mgt_lookup_1125_record`,
`mgt_top_1125_record` and `flat_timing_1125` and the project's scripts on the
same layouts (commit 6d350e3, the same in the release 1.1 run
`make_signoff3` on 5fd9745); release 1.0's ECO'd figures from
`mgt_lookup_eco_record`, `mgt_top_eco_record` and `flat_timing_eco1`
(commit 60db9c2, the same in the release run `make_signoff2`); frozen
figures from `mgt_lookup_record4`, `mgt_top_record2` and `flat_timing1`,
all in [runs/runs.csv](runs/runs.csv) and [runs/signoff.csv](runs/signoff.csv).
Timing is at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty,
hold at SS and FF with 8 ps. A cell reads "partition / top". The slacks in
this table and in the revision B and C tables above come from runs that
timed the SRAM macros' checks at 50 ps; make_signoff8 timed every
configuration again with them at 55 ps (section Macro checks below).

| Target | Specification | 1.125 GHz grade | Release 1.0, ECO'd (frozen) | Run or script |
|---|---|---|---|---|
| core_clk, cfg_clk | 888.89 ps and 941.18 ps grades, cfg_clk divided by two | 888.89 ps, 1,777.78 ps | 941.18 ps, 1,882.36 ps | sign-off goals period_ns |
| Throughput | 4.5 and 4.25 G lookups/s | 4.5 (4 lookups a cycle) | 4.25 | bench, test=workload; goal lookups_gps_1125 |
| Latency, group ID to mask at the pins | 9 core cycles (at most 12) | 9 | 9 | bench (every result's edge) |
| Setup slack, func | at least 0 | +26.3 / +30.9 ps | +31.1 / +19.9 ps (+47.2 / +33.1) | sign-off slack |
| Worst register-to-register setup | | +62.0 / +59.0 ps | +31.1 / +23.9 ps (+47.2 / +45.8) | scripts/worst_paths.py, runs/paths_*.txt |
| Worst crossing between the levels, setup | | +37.5 / +94.8 ps | +49.2 / +162.2 ps (+51.7 / +167.3) | scripts/worst_paths.py |
| Hold slack, SS and FF | at least 0 | +7.0 / +17.2 ps | +13.1 / +5.9 ps (+6.3 / +7.3) | sign-off slack |
| Flat timing across the hierarchy, func and shift, SS and FF | at least 0 | func +28.8 ps setup, +15.0 ps hold; shift met | func +23.9 ps, +3.0 ps (+43.8, +2.7); shift met | `make flat-timing-1125`, `flat-timing-eco`, `flat-timing` |
| Partition clock pins, block-wide core_clk register skew, SS | balanced | pins within 8.4 ps, skew 38.1 ps (FF 9.7, 35.4) | pins within 38.3 ps, skew 61.7 ps (FF 34.8, 58.0) | `make clock-report` |
| Port budgets | the specification's, in ns | as release 1.0 | met | sign-off constrained |
| Outline, pins | release 1.0's for the grade | both fixed: die 62.478 x 123.120 and 269.298 x 188.190 um, every pin as in release 1.0 | as frozen after the ECO | `make targets-check-1125`, sign-off frozen |
| Banned cells | none on the updated kit | 0 / 0 | 0 / 0 | scripts/banned_cells.py |
| Cells after synthesis | planned 12,571 and 11,113 | 12,814 / 11,130 | 12,571 / 11,113 | sign-off size |
| SLVT share of cells | at most 28% | 6.7% / 9.2% | 1.2% / 6.5% (1.1% / 5.6%) | scripts/slvt_share.py |
| Partition utilization | 56% at the start | 56.0% at the start, 58.8% placed, 62.3% at sign-off | 55.8% at the start, 58.6% after the ECO | floorplan log, scripts/check_floorplan.py |
| Block aspect | about 2:1 | 1.43:1, a miss | 1.43:1, a miss (see the specification, section Aspect ratio) | scripts/check_floorplan.py |
| Channels between partitions | at most 10 um | 5.01 um | 5.01 um | scripts/check_floorplan.py |
| Pin edges | headers south, masks north, AXI and links west | met | met | scripts/check_floorplan.py |
| Routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power only | M6 / M7 | M6 / M7 | scripts/check_floorplan.py, sign-off routing |
| Static IR drop | 0.7% and 2.3% | 0.569% / 2.01% | 0.541% / 1.92% (0.541% / 1.91%) | sign-off ir |
| Power on the workload, TT | | 69.9 mW / 306.7 mW for the block | 66.6 / 292.4 mW (66.6 / 292.2) | sign-off power |
| DRC and router markers | none beyond a stock block's | 0 / 0 | 0 / 0 | sign-off drc, routing |
| Scan | full scan, chains of about 700 at most | 4 chains of 369 to 370 / 6 own of 605 to 606, all 22 shifted | the same | `make scan-sim-1125`, `scan-sim-eco` |
| No control output unknown after reset | | pass, 1,496 cycles | pass, 1,496 cycles | `make reset-sim-1125`, `reset-sim` |
| Coverage, all runs | 90% of lines and branches | 100% / 99.25% lines, 98.92% branches | the same | sign-off coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 / 29 of 30, 20 of 20 | the same | sign-off mutants |

Figures that rest on the SRAM macros' single typical view, power and IR
among them, are estimates. The mutants that sign-off still counts as
survivors only add macro reads; the bench's own macro-read check catches
them (`make macro-reads-test`), which sign-off's bench may not run because
it reaches inside the design. The top's worst func setup in both grades is a
scan port into a partition, which carries no data in func; the rows for the
worst register-to-register path and the worst crossing give the functional
margin beside it.

## Status

RTL freeze stands at commit 553ef4e for `rtl/`. Neither the kit-update ECO
nor the faster grade needed an RTL change (`rtl/grade_1125` holds none);
revision B's one RTL change, the revision cell, is in `rtl/revision_b`, and
the lookup-error interrupt is a patch in `eco/lookup_error_irq`. Revision
C's RTL changes are whole files in `rtl/revision_c`: the two 1r1w SRAM
wrappers with their clock gates, the partition top that passes scan_en to
them, and the mask expansion with its operand isolation. Revision D's are
whole files in `rtl/revision_d`: the register block with its gated
responses and ID revision 0x03, the top with the lookup-error interrupt,
the table controller that keeps last_result through a cfg reset, and the
scrub queue with its list of repaired words. Revision D needs no metal-only
ECO; the lookup-error interrupt's patches and ECO scripts
(`eco/lookup_error_irq`, `flow/mgt_top_1125b_eco`) stay in the build
because they make the ECO'd revision B top of releases 1.2 and 1.3, and
revision D carries the interrupt in its own RTL.

Closed:

- Release 1.0 (frozen, ECO'd), signed off at 60db9c2, as recorded in
  [runs/release_1_0.rst](runs/release_1_0.rst). Its review findings F1 to
  F4 are in [doc/design_review.rst](doc/design_review.rst).
- The 1.125 GHz grade: a trial at 888.89 ps with every stage's slack
  (no RTL change was needed), both levels implemented in full on the updated
  kit at release 1.0's outlines and pins, the partition's scan budgets
  derived from the strip run and the strip's repeaters planned, the
  partition clock pins balanced, SIGNOFF PASS at both levels with the
  grade's goals, and the project's checks on the grade: flat timing, scan
  shift through all 22 chains, the reset simulation, SLVT share, floorplan
  targets with the fixed outline and pins, banned count and clock report
  ([runs/mgt_lookup_1125.rst](runs/mgt_lookup_1125.rst),
  [runs/mgt_top_1125.rst](runs/mgt_top_1125.rst), specification section
  Speed grade 1.125 GHz, review rows G1 to G5).
- Release 1.1: `make signoff` from a clean checkout of 5fd9745 with the
  lock beside it (run make_signoff3) and `signoff run --release` on both
  grade configurations passed; every figure above came out the same.
- The review of release 1.0: worst register-to-register and crossing paths
  added to its records, its release record says the lock was not compared,
  and the top's ECO is stamped on the partition GDS's content.

- Revision B and its metal-only ECO (release 1.2): spare islands at both
  levels, the revision cell, chains ending within 10 um of their pins, the
  trial mapping, the ECO on spares with its own routing session, and
  release 1.2 signed off at 8e30e4d by one `make signoff` from a clean
  checkout and `signoff run --release` on its three configurations
  ([runs/release_1_2.rst](runs/release_1_2.rst),
  [runs/revision_b.rst](runs/revision_b.rst),
  [runs/eco_lookup_error_irq.rst](runs/eco_lookup_error_irq.rst),
  specification section Revision B and the metal-only ECO, review rows M1
  to M5). Each hand-off now carries the script that placed its pins.

- Revision C of the 1.125 GHz grade (release 1.3): the traffic window,
  revision B's power profile and measurement in it, the macro clock gates
  with the macros' branch built through them, operand isolation in the
  mask expansion, the further measures judged by stage before routing with
  the window's activity, revision B's clock root and port cells (each
  beside its pin), the mean register insertion delay within 3 ps of
  revision B's at SS and FF (the trunk buffer moved 16 um), SIGNOFF PASS on
  revision C's partition (31.66 mW in the window against revision B's
  77.88 mW) and on its block, the project's checks on both, and release 1.3
  from one `make signoff` at 6749b53
  ([runs/release_1_3.rst](runs/release_1_3.rst),
  [runs/revision_c.rst](runs/revision_c.rst), specification section
  Revision C and power recovery, review rows P1 to P4).

- Revision D, the database for tape-out: the three repairs of the top's
  RTL, each with a bench at the block's pins that fails on revision C's
  block (`make top-repairs-test`, in CI), the macros' setup and hold checks
  derated to 55 ps in every configuration's sign-off, flat timing and the
  worst-path report, every configuration timed again with it (run
  make_signoff8), revision D's top laid out again, SIGNOFF PASS on its
  block, and the project's checks on it
  ([runs/revision_d.rst](runs/revision_d.rst), specification sections
  Scrubber, Configuration reset alone and Memories, interface sections
  Revisions, Configuration reset and Error reports and repairs).

Open:

- Revision D's traffic window is revision C's, not measured again on
  revision D's sources.

- Sign-off's frozen check refuses a start equal to the final layout, so
  revision C's block holds its ports, netlist and clock tree in sign-off,
  and its layers only by the byte comparison of its DEF with the ECO'd
  top's (a 'tool:' row in `signoff/pending`, tried again at release 1.3
  and at revision D, with every layer held, with the same result).
- Revision C's mean register insertion delay is 2.5 ps under revision B's
  at FF against the 3 ps bound: met, with 0.5 ps to spare. Revision B's
  tree has a late tail of registers at FF that revision C's lacks.
- Sign-off's mutants of revision C's block leave a survivor in the top's
  table controller (mgt_table_ctrl.v line 222: the first stage's term of
  pipe_other stuck at 0, which lets a sync word in behind a walk step or
  repair in the first stage). The testbench never offers a sync word there,
  so a directed bench of the controller (`make sync-order-test`, added
  after the release commit) now offers one and fails on that mutant, and
  the same rule is bound into `make bench-1125c-block`. Sign-off's mutant
  check runs only the testbench, so it still counts the mutant as a
  survivor, within the bars. It came up in this draw, not in release 1.2's.
- The patched testbench's check of the error-report registers against
  mask<p>_err runs in `make bench-1125b-eco` only, since sign-off's bench
  may not reach inside the design.
- Revision B's top holds 4.2% spares against the planned 3%, since 24
  islands were needed to keep every register within 20 um of one.

- The block aspect is 1.43:1 against about 2:1 in both grades. The
  specification explains why the fixed arrangement cannot reach it.
- In release 1.1's partition the scan chains' first and last flops stand
  up to 49.7 and 57.9 um from their scan pins; revision B brings them within
  6.4 um, and release 1.1 stays as released.
- Both levels stay far below the early cell estimates (12,814 against
  22,000 in a partition and 11,130 against 14,000 in the top). No logic was
  added to reach them.
- Sign-off's DRC runs on a sample of windows. Three draws covered 61.5% of
  release 1.0's partition windows and 32.2% of its top's, the grade was
  drawn once a run, and for release 1.2 three draws covered 59.3% of
  revision B's partition and five covered 43.1% of the ECO'd top, 97 of
  the 224 windows under the ECO's wiring
  ([runs/drc_coverage.rst](runs/drc_coverage.rst)).
- Sign-off's mutant runs count the three mutants that only add macro reads
  as survivors, because the macro-read check reaches inside the design and
  runs only in the project's own bench.

- make signoff's hand-off step merges the partitions' GDS again (new dates,
  same content), after which a block's `--release` run finds no partition
  run that judged that file until the partition's sign-off is run again.
  The GDS merge should be stamped on content as the views now are.
- flow/mgt_lookup_1125c/config.mk's comment gives the trunk shift's
  figures from before the port cells moved (+1.3 / -2.7 ps); the release's
  are +1.5 / -2.5 ps.

`signoff/pending` holds the block aspect miss and the frozen check's
refusal of an unchanged layout.

## Building

The tools the project needs are the sign-off command `signoff` (installed on
the build machine, and the only judge of sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenSTA (`sta`), Verilator, KLayout, Python 3, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command. Model tests, the testbench with coverage and mutants at both levels, the reset check, the partition of each grade through global placement with its checks and equivalence, early sign-off, the floorplan checks, and revision D's repair benches and reset check. `.ci/run` runs it step by step. |
| `make signoff` | Rebuilds every level from a clean checkout to GDS, the releases side by side with a log each in `build/signoff_logs`: release 1.0 (frozen, then the kit update and the ECO of each level), the 1.125 GHz grade, its revision B and the metal-only ECO, revision C, and revision D's top, runs `signoff` on the twelve configurations and the project's own checks on each design, the macro-slack table, and writes the hand-off views. |
| `make signoff-top-1125c` | Revision C's partition and block through their sign-off (revision B's ECO'd top first). |
| `make signoff-top-1125d` | Revision D's top laid out and its block, over revision C's partition, through sign-off. |
| `make top-repairs-test` | The benches of revision D's three repairs at the block's pins, on revision D's sources (must pass) and revision C's (each must fail). |
| `make macro-slack` | Worst setup and hold slack into the SRAM macros' inputs of every configuration's sign-off run, without and with the derate of their checks. |
| `make power-stages-1125c` | Revision C's layout trials of `flow/stage_power/trials.txt`, each judged at global routing with the traffic window's activity and its insertion delay estimated, into `runs/power_stages_1125c.txt` (`make stage-power-1125c STAGE=... VARIANT=...` for one stage). |
| `make signoff-top-1125b-eco` | Revision B, partition first, then its top and the ECO'd top, through their sign-off. |
| `make kit` | Derives the updated kit into `build/kit`. |
| `make signoff-top-1125` | The 1.125 GHz grade alone, partition first, through its sign-off. |
| `make handoff` | Writes the hand-off views of both levels, frozen, ECO'd and 1.125 GHz, into `build/handoff`. |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macros/` holds the SRAM models, `rtl/revision_b/` revision B's own files (the revision cell), `rtl/revision_c/` revision C's (the gated SRAM wrappers, the partition top and the isolated mask expansion), `rtl/revision_d/` revision D's (the repaired top), and `rtl/grade_1125/` would hold the faster grade's own files (none) |
| `tb/` | Self-checking testbench |
| `model/` | Reference model in Python and the generator of `tests/cases/` |
| `tests/` | Generated test cases, the inputs of the project's own checks, and the directed benches of revision C (`tests/revision_c`) and revision D (`tests/revision_d`) |
| `constraints/` | SDC of each level and grade (`*_1125.sdc`), with the func and shift modes, and the SRAM macros' check derates (`macro_checks.sdc`), which sign-off reads after each |
| `flow/` | Flow settings and Tcl hooks of each level, the ECO scripts (`flow/eco`), the 1.125 GHz grade's (`flow/*_1125`), revision B's (`flow/revision_b`, `flow/*_1125b`), its metal-only ECO (`flow/mgt_top_1125b_eco`), revision C's (`flow/revision_c`, `flow/mgt_lookup_1125c`, and the stage power estimates in `flow/stage_power`) and revision D's top (`flow/mgt_top_1125d`) |
| `eco/` | The lookup-error interrupt as patches of revision B's RTL, the testbench and the model, and its added logic for the metal-only ECO |
| `tools/` | Everything that names a particular tool |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs, run records, pictures and report excerpts |
