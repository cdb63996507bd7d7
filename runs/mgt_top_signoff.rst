=================
Top: full sign-off
=================

These are the whole sign-off runs of the routed top
(``signoff run signoff/mgt_top.toml -j 8``), with the routed partition's
LEF, Liberty and GDS standing for each of u_lookup0 to u_lookup3 and the
partition's own run giving their power.

First run
=========

The first whole run (mgt_top_full, an earlier session) passed slack, IR,
DRC, LVS and the rest of the layout, but failed five checks.

* ``mutants``: with no mutant on, the parity and collisions runs failed on
  the flattened RTL that the check simulates (``REPAIRS 3, expected 2`` at
  edge 5068), while they passed on the RTL itself.
* ``crossings``: scan_in into the partitions' scan_in pins was taken as
  asynchronous in func mode.
* ``placement``: the check stopped with a vector index error on the top's
  database.
* ``levels`` and ``record``: the partition had been rebuilt after its own
  run, and the top had no recorded row.

With sign-off 1.6d, placement and crossings passed on the same kind of
layout (run mgt_top_quick2) with no change of ours.

The mutants failure came from one line of the scrub queue,
``load_word[11*slot[i] +: 11] = report_word[11*i +: 11]``. Flattened, this
write becomes a select at a negative index, which the check's simulator
evaluates wrongly: the second copy's report was loaded as 0x000, so a
duplicate report of that word was not recognized and was queued again. Each
entry now compares its own slot number, so every part-select has a constant
base. An equivalence proof of the old module against the new one closed all
454 points.

Second and third runs
=====================

Run mgt_top_full2 had the new scrub queue. Its mutants met both bars (26 of
30 and 16 of 20), and only the pending row, which no longer matched a
failure, kept the check from passing. IR failed at 3.546% (VDD) and 2.641%
(VSS), since the partitions now count with their own run's 66.6 mW each. The
new power grid is in *Top: power grid*. The same round removed the scan
ports' multicycle paths in func mode, so those ports now meet the
specification's budgets with no exception.

Run mgt_top_full3, on the new grid, passed IR at 1.91% and 1.86% and every
other check but two::

    FAIL  electrical   11 of 13 items passed, 55 s
            fail slew/func/SS: 1 pins over; worst macro_clock_buffer_root/A 0.3532 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 55 s
            fail setup/func/SS: -0.012973 ns (at least 0), cfg_rst_n to u_cfg_rst_sync.stage1$_DFF_P_/D; 2 of 8174 endpoints miss, by 0.0211 ns in all

* The master macros' clock branch was fed from the core_clk port's own net,
  the feed that gave the advance nearest its aim. The port is about 200 um
  west of the macros, and the port's driver could not keep the slew on that
  wire. The top now leaves the port's net out of the feeds it tries, and
  feeds the branch from clknet_1_0_0_core_clk (70.8 to 110.8 ps of advance
  at FF).
* cfg_rst_n's budget counted from cfg_clk, whose launch keeps the clock
  gate's source latency of about 400 ps under ``-ignore_clock_latency``.
  Both resets now count from core_clk at its port.

A trial layout with both fixes passed slack, electrical and clocks, with
+33.1 ps of setup and +7.3 ps of hold (run mgt_top_trial3).

Final run
=========

On the layout of commit 7540b9e, with the testbench's new checks for the
surviving mutants, every check passed (run mgt_top_record, with
``--record``)::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS mgt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A longer excerpt is in ``runs/mgt_top_signoff_excerpt.txt``. Flat timing
of both levels' final netlists and parasitics together (run flat_timing1)
passed in both modes at both corners.

==============================  ============  ============  ============
Figure                          mgt_top_full  mgt_top_full3 mgt_top_record
==============================  ============  ============  ============
Setup slack, SS (ps)            +59.6         -13.0         +33.1
Hold slack, SS and FF (ps)      +4.4          +5.9          +7.3
IR drop, VDD / VSS (%)          1.555 (1)     1.91 / 1.86   1.91 / 1.86
Power (mW)                      (1)           292.2         292.2
Mutants caught                  (2)           26/30, 16/20  29/30, 20/20
Flat timing, worst hold (ps)    (not run)     +4.1 (3)      +2.7
==============================  ============  ============  ============

(1) Before sign-off gave each partition the power of its own run.
(2) The runs without a mutant failed.
(3) On the layout of mgt_top_full2.

What is not checked here: the SRAM macros have only a typical view and a
stub layout, so every figure through them is an estimate, and the DRC deck
ran on a sample of 103 of the die's 513 windows.
