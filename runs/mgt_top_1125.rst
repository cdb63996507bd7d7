============================
Top: 1.125 GHz grade
============================

The grade's top is implemented in full on the updated kit from synthesis on,
in ``build/mgt_top_1125`` (``make mgt_top_1125-final``), at 888.89 ps, on the
grade's routed partition, with release 1.0's outline and pins. Its sign-off
configuration is ``signoff/mgt_top_1125.toml``; its levels check reads the
grade's partition run. Each run below has its row in runs.csv. Slacks are
at SS in func; hold at FF.

First top
=========

mgt_top_1125_try1 laid out the released RTL with release 1.0's top settings
on the updated kit: slack passed, and power and IR waited for the
partition's run. mgt_top_1125_full1 added the first balancing of the
partition clock pins, to the latest pin after the tree (16.1 ps apart at SS
in the placement estimate, 2.7 ps after): setup +16.2 ps (cfg_phase into the
cfg_clk gate's enable), hold +7.9 ps, every check passed but levels, goals
(a formula named like an existing figure) and record. After routing the
pins were still 15.7 ps apart at SS (release 1.0: 38.3 ps), and the
partitions' registers came 30 ps ahead of the top's. Flat timing on it
(flat_timing_1125_try1) missed hold by 3.1 ps at FF on link_up into
u_link_in: the flat mean register arrival, from which the input budgets
count, takes in the early partition registers. The global-route table of
that layout is ``runs/stage_slack_1125_trial_mgt_top_global_route.txt``:
the cfg_clk gate's enable -4.5 ps and scan_in[14] into u_lookup3 -11.9 ps
in the global-route estimate, every crossing and cfg_clk path positive.

The strip
=========

scripts/strip_run.tcl measured the scan nets on full1: up to 185.9 ps from a
block scan input to the partition (scan_in[14] into u_lookup3) and 209.4 ps
from a partition to its block pin (strip_run1), which set the partition's
scan budgets to 660 and 640 ps. The repeaters of the 32 strip scan nets are
then planned before placement (``flow/mgt_top_1125/strip_repeaters.tcl``):

* left free, the placer pulled whole chains of them into the header band
  under the partitions and the strip run doubled (372 ps in the flow's
  extraction, mgt_top_1125_repeaters1);
* fixed at their planned spots in legs of at most 40 um, with the first
  beside the driver: 151 ps in and 186 ps out in the flow's extraction;
* scan_out chains first took a net of a new name to the block pin, which
  sign-off read as a loop with two drivers (full2): the block pin now keeps
  its net;
* the short nets into u_lookup0 first had no repeater, and their port
  buffers found no room at the west edge among the others' first repeaters
  and went as far as the header band (full3, scan_in[0] -18.0 ps): every net
  now gets one.

On the recorded layout the runs are 179.6 ps in and 175.6 ps out
(strip_run2), inside the budgets.

Clocks and margins
==================

* The pins are aimed at the top's mean register arrival less the
  partition's longest clock tree path from its slow view
  (``clock_balance.tcl``). On the recorded layout they arrive within 8.4 ps
  at SS and 9.7 ps at FF, and the partitions' registers within 0.6 ps of
  the top's mean at SS (``make clock-report``).
* Repair at global route took out cfg_phase's port buffer, which sign-off's
  port-buffer check then missed (full3); repair keeps every buffer.
* cfg_phase into u_cfg_gate then had -1.4 ps (full4): the gate's clock is
  delayed by one buffer (``gate_clock_delay.tcl``), which moves all of
  cfg_clk later by that buffer's delay; cfg_clk's registers are clocked
  about 90 ps after core_clk's mean at SS.
* The scrub queue's entry gates then had -8.6 ps, where the flow's own
  extraction read +15.3 ps: repair keeps 15 ps of setup after the tree and
  25 ps on extracted wires. scan_in[19] into u_table then missed hold by
  0.4 ps at FF: sign-off's mean register arrival at FF, from which the
  input budgets count, lies about 11 ps before the flow's, so repair keeps
  20 ps of hold on extracted wires.
* Both levels then took release 1.0's pins as placed (pins_1_0.tcl).

Result
======

mgt_top_1125_record (commit 6d350e3): SIGNOFF PASS with 29 checks, the
record written. Setup +30.9 ps at SS (scan_in[15] into u_lookup3), hold
+17.2 ps at FF; the worst register-to-register path has +59.0 ps (into a
scrub queue entry gate) and the worst crossing +94.8 ps (hdr3_valid into
u_lookup3), ``runs/paths_mgt_top_1125.txt``. Cell area 2,657.3 um2 (18,609
cells with taps and repairs), IR drop 2.01%, power 306.7 mW for the block on
the workload at TT, mutants 29 of 30 and 20 of 20, coverage 99.25% of lines
and 98.92% of branches, 0 DRC and router markers, the lookup-rate goal
4.5 G/s. Flat timing across the hierarchy (flat_timing_1125) passed in func
and shift at SS and FF: func setup +28.8 ps at SS, hold +15.0 ps at FF. The
scan shift passed through all 22 chains, the SLVT share is 9.2% of cells
(6.7% in the partition),
and no banned cell is placed.
