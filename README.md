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

<img src="runs/mgt_lookup_placed.png" alt="Placed lookup partition" width="160">

The design is **not signed off**. See [Status](#status).

## Targets and results

Partition figures come from the sign-off run `mgt_lookup_record` (commit
06d8422, SIGNOFF PASS), top figures from the run `mgt_top_full` (commit
e95c2b2 with the top's layout scripts of that time), as recorded in
[runs/runs.csv](runs/runs.csv). Both levels are ASAP7 at SS with 5% OCV.

| Target | Specification | Partition | Top | Run |
|---|---|---|---|---|
| Throughput | at least 4.25 G lookups/s | | 4.25 (4 lookups a cycle) | bench, test=workload |
| Latency, group ID to mask at the pins | at most 12 core cycles | | 9 | bench, test=workload |
| Setup slack, func, SS, 28 ps uncertainty | at least 0 | +47.2 ps | +59.6 ps | sign-off slack |
| Hold slack, SS and FF, 8 ps uncertainty | at least 0 | +6.3 ps | +4.4 ps | sign-off slack |
| Cells after synthesis | about 22,000 and 14,000 | 12,571 (N_RUN = 12) | 11,109 own | sign-off size |
| SLVT share | at most 28% | 1.4% | 9.8% placed | scripts/slvt_share.py |
| Partition outline | 1:2, 56% starting utilization | 60.3 x 121.0 um core, 55.8% | | flow/mgt_lookup/floorplan.tcl |
| Block aspect | about 2:1 | | 1.43:1, a miss (four 1:2 partitions in a row plus the north strip) | scripts/check_floorplan.py |
| Channels between partitions | at most 10 um | | 5.01 um | scripts/check_floorplan.py |
| Static IR drop | 3% a rail, shared 0.7% and 2.3% | 0.541% | 1.555% | sign-off ir |
| DRC and router markers | none beyond a stock block's | 0 | 0 | sign-off drc, routing |
| Scan chains | full scan, chains of about 700 at most | 4 of 369 to 370 | 6 of 605 to 606 | tools/scan_sim.sh |

## Building

The tools the project needs are the sign-off command `signoff` (installed on
the build machine, and the only judge of sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | The test command. Model tests, the testbench with mutants at both levels, the partition through global placement with its checks and equivalence, early sign-off at both levels, and the floorplan checks. `.ci/run` runs it step by step. |
| `make signoff` | Rebuilds every level from a clean checkout to GDS and runs `signoff` and the project's own checks. |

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
