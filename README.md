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

<img src="runs/mgt_top_routed.png" alt="Routed block: four lookup partitions along the south edge, top logic and master SRAMs along the north" width="320">

The frozen design on the kit as installed gives SIGNOFF PASS at both levels,
and the project's own checks pass. The block is **not signed off**, because
the kit-update ECO, on which sign-off of the job rests, is not built yet. See
[Status](#status).

## Targets and results

All figures come from commit 7540b9e: the partition's sign-off run
`mgt_lookup_record3`, the top's `mgt_top_record`, and the project's scripts
on the same layouts, as recorded in [runs/runs.csv](runs/runs.csv) and
[runs/signoff.csv](runs/signoff.csv). Timing is at SS (0.63 V, 100 C) with 5%
OCV, hold also at FF.

| Target | Specification | Partition | Top | Run or script |
|---|---|---|---|---|
| Throughput | at least 4.25 G lookups/s | | 4.25 (4 lookups a cycle) | bench, test=workload |
| Latency, group ID to mask at the pins | at most 12 core cycles | | 9 | bench, test=workload |
| Setup slack, func, 28 ps uncertainty | at least 0 | +47.2 ps | +33.1 ps | sign-off slack |
| Hold slack, SS and FF, 8 ps uncertainty | at least 0 | +6.3 ps | +7.3 ps | sign-off slack |
| Flat timing across the hierarchy, func and shift, SS and FF | at least 0 | | func +43.8 ps setup (SS), +2.7 ps hold (FF); shift met | `make flat-timing` |
| Cells after synthesis | about 22,000 and 14,000 | 12,571 (N_RUN = 12) | 11,113 own | sign-off size |
| SLVT share of cells | at most 28% | 1.1% | 5.6% | scripts/slvt_share.py |
| Partition outline and utilization | 1:2, starting at 56% | 60.318 x 120.960 um core, 55.8% at start | | scripts/check_floorplan.py |
| Block aspect | about 2:1 | | 1.43:1, a miss (see the specification, section Aspect ratio) | scripts/check_floorplan.py |
| Channels between partitions | at most 10 um | | 5.01 um | scripts/check_floorplan.py |
| Pin edges | headers south, masks north, AXI and links west | met | met | scripts/check_floorplan.py |
| Routing layers | partition M1 to M6, top M1 to M7, M8 and M9 power only | M6 | M7 | scripts/check_floorplan.py, sign-off routing |
| Static IR drop | 3% a rail, shared as 0.7% and 2.3% | 0.541% | 1.91% VDD, 1.86% VSS | sign-off ir |
| DRC and router markers | none beyond a stock block's | 0 | 0 | sign-off drc, routing |
| Scan | full scan, chains of about 700 at most | 4 chains of 369 to 370 | 6 own chains of 605 to 606 | `make scan-sim` |
| No control output unknown after reset | | | pass, 1,496 cycles | `make reset-sim` |
| Coverage, all runs | 90% of lines and branches | 100% | 99.25% lines, 98.92% branches | sign-off coverage |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

Figures that rest on the SRAM macros' single typical view, power and IR
among them, are estimates.

## Status

RTL freeze stands at commit 553ef4e, the last change to `rtl/`. From there
an RTL change needs a reason from a report, a review or a failing test,
written in its commit. The outlines at the freeze are:

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| mgt_lookup | 62.478 x 123.120 | 60.318 x 120.960 | 55.8% of the core at the start (cells with scan flops, plus macros); 58.5% at sign-off |
| mgt_top | 269.298 x 188.190 | 264.978 x 183.870 | set by the four partitions, 5 um channels and the 55.08 um north strip, not by area; partitions, macros and cells fill 75.7% of the core |

Closed:

- Both levels are scanned, clock-tree built, routed and streamed to GDS. The
  whole sign-off passes at both levels in every mode and corner, with the
  top's `levels` check against the partition's own run.
- The project's own checks pass on the same layouts: flat timing, the scan
  shift simulation through all 22 chains, the four-state reset simulation,
  the SLVT share and the floorplan targets.
- `make signoff` rebuilt every level from a clean checkout of 48cb076 and
  gave SIGNOFF PASS at both levels with every script passing (run
  make_signoff1). Its last step, the hand-off views, stopped on two pin
  scripts copied to one name. With that fixed (2d266c3), `make handoff`
  writes GDS, LEF, Liberty, netlist, SPEF, SDC and the pin script of each
  level.
- CI runs coverage and mutants at both levels.

Open:

- The kit-update ECO and its own sign-off configuration are not built, so
  the job is not signed off. The partition's 979 one-site gaps, which only
  the banned FILLERxp5 can fill, are the first item for it.
- The block aspect is 1.43:1 against about 2:1. The specification explains
  why the fixed arrangement cannot reach it.
- Both levels stay far below the estimated cell counts (12,571 against
  22,000 in a partition at the largest N_RUN the architecture allows, and
  about 11,100 against 14,000 in the top). No logic was added to reach them.
- One top mutant and two partition mutants change nothing at the ports and
  survive; [tb/README.rst](tb/README.rst) gives the reasons.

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
| `make signoff` | Rebuilds every level from a clean checkout to GDS, runs `signoff` on each and the project's own checks, and writes the hand-off views. |
| `make handoff` | Writes the hand-off views of both levels into `build/handoff`. |

`build/` may be a link to a folder elsewhere. Nothing under it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macros/` holds the SRAM models |
| `tb/` | Self-checking testbench |
| `model/` | Reference model in Python and the generator of `tests/cases/` |
| `tests/` | Generated test cases and the inputs of the project's own checks |
| `constraints/` | SDC of each level, with the func and shift modes |
| `flow/` | Flow settings and Tcl hooks of each level |
| `tools/` | Everything that names a particular tool |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Table of runs, run records, pictures and report excerpts |
