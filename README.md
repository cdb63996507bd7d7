# Sacele-MGT

Sacele-MGT is the multicast group table of a 192-link fabric element. Each core
cycle it takes four 10-bit group IDs, one from each ingress link group, and
returns four 192-bit link masks nine cycles later. Four identical lookup pipes
(mgt_lookup, hardened once and placed four times) each hold a copy of the
group tables for 1,024 groups, kept as compressed records (run lists and
two-level bitmaps) or full masks. The top (mgt_top) holds the master tables,
the table controller and scrubber that keep the copies equal to them, the
AXI4-Lite registers and the link-state masking. The kit is ASAP7 and the core
clock is 1.0625 GHz.

<img src="runs/mgt_top_eco.png" alt="ECO'd block on the updated kit: four lookup partitions along the south edge, top logic and master SRAMs along the north" width="320">

The design was closed on the kit as installed, frozen, and then taken onto
the updated kit (fractional drives and SLVT sequential cells banned, M1 to M5
wire capacitance up by 12%) by a scripted ECO on each frozen routed
database. Only SIGNOFF PASS of the ECO'd configurations
(`signoff/mgt_lookup_eco.toml`, `signoff/mgt_top_eco.toml`) signs the job
off. **Release 1.0 is commit 60db9c2**: from a clean checkout of it, `make
signoff` gave SIGNOFF PASS on the frozen and the ECO'd configurations of
both levels with every project check passing, and `signoff run --release`
passed on both ECO'd configurations ([runs/release_1_0.rst](runs/release_1_0.rst)).
The job is signed off.

## Targets and results

ECO'd figures come from the runs `mgt_lookup_eco_record` and
`mgt_top_eco_record` and the project's scripts on the same layouts (commit
60db9c2, and the same in the release run `make_signoff2`); frozen figures from `mgt_lookup_record4`, `mgt_top_record2` and
`flat_timing1`, all in [runs/runs.csv](runs/runs.csv) and
[runs/signoff.csv](runs/signoff.csv). Timing is at SS (0.63 V, 100 C) with
5% OCV, hold also at FF.

| Target | Specification | Partition, ECO'd (frozen) | Top, ECO'd (frozen) | Run or script |
|---|---|---|---|---|
| Throughput | at least 4.25 G lookups/s | | 4.25 (4 lookups a cycle) | bench, test=workload |
| Latency, group ID to mask at the pins | at most 12 core cycles | | 9 | bench, test=workload |
| Setup slack, func, 28 ps uncertainty | at least 0 | +31.1 ps (+47.2) | +19.9 ps (+33.1) | sign-off slack |
| Hold slack, SS and FF, 8 ps uncertainty | at least 0 | +13.1 ps (+6.3) | +5.9 ps (+7.3) | sign-off slack |
| Flat timing across the hierarchy, func and shift, SS and FF | at least 0 | | func +23.9 ps setup, +3.0 ps hold; shift met (+43.8, +2.7) | `make flat-timing-eco`, `flat-timing` |
| Banned cells after the ECO | none at any level | 0 (4,808 FILLERxp5) | 0 (6,054 FILLERxp5) | scripts/banned_cells.py |
| Outline, pins, macro placement after the ECO | as frozen | unchanged | unchanged | sign-off frozen, scripts/macro_placement.py |
| Cells after synthesis | planned 12,571 and 11,113 | 12,571 (N_RUN = 12) | 11,113 own | sign-off size |
| SLVT share of cells | at most 28% | 1.2% (1.1%) | 6.5% (5.6%) | scripts/slvt_share.py |
| Partition outline and utilization | 1:2, starting at 56% | 60.318 x 120.960 um core, 55.8% at start, 58.6% after the ECO | | scripts/check_floorplan.py |
| Block aspect | about 2:1 | | 1.43:1, a miss (see the specification, section Aspect ratio) | scripts/check_floorplan.py |
| Channels between partitions | at most 10 um | | 5.01 um | scripts/check_floorplan.py |
| Pin edges | headers south, masks north, AXI and links west | met | met | scripts/check_floorplan.py |
| Routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power only | M6 | M7 | scripts/check_floorplan.py, sign-off routing |
| Static IR drop | 3% a rail, shared as 0.7% and 2.3% | 0.541% (0.541%) | 1.92% (1.91%) | sign-off ir |
| Power on the workload, TT | | 66.6 mW (66.6) | 292.4 mW for the block (292.2) | sign-off power |
| DRC and router markers | none beyond a stock block's | 0 | 0 | sign-off drc, routing |
| Scan | full scan, chains of about 700 at most | 4 chains of 369 to 370 | 6 own chains of 605 to 606 | `make scan-sim-eco`, `scan-sim` |
| No control output unknown after reset | | | pass, 1,496 cycles | `make reset-sim` |
| Coverage, all runs | 90% of lines and branches | 100% | 99.25% lines, 98.92% branches | sign-off coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

Figures that rest on the SRAM macros' single typical view, power and IR
among them, are estimates. The mutants that sign-off still counts as
survivors only add macro reads; the bench's own macro-read check catches
them (`make macro-reads-test`), which sign-off's bench may not run because
it reaches inside the design.

## Status

RTL freeze stands at commit 553ef4e, the last change to `rtl/`. No RTL
change was needed for the ECO. The outlines at the freeze are:

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| mgt_lookup | 62.478 x 123.120 | 60.318 x 120.960 | 55.8% of the core at the start (cells with scan flops, plus macros); 58.5% frozen and 58.6% ECO'd |
| mgt_top | 269.298 x 188.190 | 264.978 x 183.870 | set by the four partitions, 5 um channels and the 55.08 um north strip, not by area; partitions, macros and cells fill 75.7% of the core |

Closed:

- Frozen design: both levels scanned, clock-tree built, routed and streamed
  to GDS, SIGNOFF PASS at both levels (recorded again after scan_en was
  timed in the shift mode).
- Kit update: `make kit` derives it from the installed kit
  ([runs/kit_update.rst](runs/kit_update.rst)).
- ECO of both levels on the updated kit, SIGNOFF PASS at both levels with the
  [frozen] tables, and the project's checks on the ECO'd design: flat timing,
  scan shift through all 22 chains, the reset simulation, SLVT share,
  floorplan targets, banned count and macro placement
  ([runs/mgt_lookup_eco.rst](runs/mgt_lookup_eco.rst),
  [runs/mgt_top_eco.rst](runs/mgt_top_eco.rst)).
- Review findings F1 to F4 (scan_en timed in shift, mutants that only add
  macro reads, worst-path excerpts in `runs/paths_*.txt`, flat hold after
  the ECO) are in [doc/design_review.rst](doc/design_review.rst).
- Release 1.0: `make signoff` from a clean checkout of 60db9c2 (run
  make_signoff2) and `signoff run --release` on both ECO'd configurations
  passed; the figures above came out the same.
- DRC coverage: two more draws of the DRC windows on each ECO'd GDS passed
  ([runs/drc_coverage.rst](runs/drc_coverage.rst)).

Open:

- The block aspect is 1.43:1 against about 2:1. The specification explains
  why the fixed arrangement cannot reach it.
- Both levels stay far below the early cell estimates (12,571 against
  22,000 in a partition at the largest N_RUN the architecture allows, and
  11,113 against 14,000 in the top). No logic was added to reach them.
- Sign-off's DRC runs on a sample of windows. Three draws together covered
  61.5% of the partition's windows and 32.2% of the top's.
- Sign-off's mutant runs count the three mutants that only add macro reads
  as survivors, because the macro-read check reaches inside the design and
  runs only in the project's own bench.

`signoff/pending` holds the block aspect miss alone.

## Building

The tools the project needs are the sign-off command `signoff` (installed on
the build machine, and the only judge of sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenSTA (`sta`), Verilator, KLayout, Python 3, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command. Model tests, the testbench with coverage and mutants at both levels, the reset check, the partition through global placement with its checks and equivalence, early sign-off at both levels, and the floorplan checks. `.ci/run` runs it step by step. |
| `make signoff` | Rebuilds every level from a clean checkout to GDS, then the kit update and the ECO of each level, runs `signoff` on the four configurations and the project's own checks on the frozen and the ECO'd design, and writes the hand-off views. |
| `make kit` | Derives the updated kit into `build/kit`. |
| `make handoff` | Writes the hand-off views of both levels, frozen and ECO'd, into `build/handoff`. |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | Self-checking testbench |
| `model/` | Reference model in Python and the generator of `tests/cases/` |
| `tests/` | Generated test cases and the inputs of the project's own checks |
| `constraints/` | SDC of each level, with the func and shift modes |
| `flow/` | Flow settings and Tcl hooks of each level, and the ECO scripts (`flow/eco`) |
| `tools/` | Everything that names a particular tool |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs, run records, pictures and report excerpts |
