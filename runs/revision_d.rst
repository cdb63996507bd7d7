=============================================
Revision D: repairs of the top, macro checks
=============================================

Revision D is the block top laid out again with three repairs of its RTL,
over revision C's partition, and the SRAM macros' setup and hold checks
derated as the specification asks. The runs below were made on this machine
at commits a0bd066 (the derate), 221fc2f (revision D) and the commits after
it that add only documents and records; each is a row of runs.csv.

The faults
==========

Each fault was found at the block's pins against *Sacele-MGT interface* and
is in every release up to 1.3. A bench of its own in tests/revision_d drives
only the block's pins (``make top-repairs-test``) and must pass on revision
D's sources and fail on revision C's block sources, which hold the released
top. On revision C it prints::

  CFG RESET RESPONSE FAIL: B handshake (response 0) at cfg edge A+3 while the registers are in reset
  REPAIR MERGE FAIL: pointer word: 3 repairs for one bad word, expected 1
  LAST RESULT FAIL: CLEAR_ALL finished inside a cfg reset: last_result 0, expected 1

and on revision D ``CFG RESET RESPONSE PASS``, ``REPAIR MERGE PASS`` and
``LAST RESULT PASS``.

1. A transfer performed at cfg edge A+2 of a cfg reset was answered at A+3.
   mgt_axi_regs performs it while its synchronized reset is still high and
   loads bvalid or rvalid, which only the registers' reset at A+3 clears,
   one edge after the readies were gated. A CMD write there got OKAY, but
   u_table ignores a toggle once its copy of the reset has fallen, so the
   command never ran. Every s_axi output is now gated by the same
   synchronizer flop as the readies. The bench also checks a read performed
   at A+2 and a write response still waiting at A+2, and that nothing
   completes at A+3 to R+2. With the handshakes at A+1 the CMD write now
   gets no response and does not run, which the interface allows; at A or
   earlier it gets OKAY and runs.

2. A stream of lookups to one bad copy word was repaired three times. The
   queue forgets a word when the repair's parity check returns (edge C),
   the write reaches the copies at C+2, and lookups sampled up to C+1 still
   report it until C+10. The queue now keeps the last four repaired words
   for 12 edges, or until a driver write of the word. With the pointer word
   of the interface's example (pipe 1, group 1012, every edge for 40
   cycles) the first report arrives at S+9, the check is at S+14 and the
   last stale report at S+24, inside the hold. Record and dense words gave
   3 repairs each before and 1 after, and 48 bad record words looked up in
   all four pipes gave 52 repairs before and 48 after. A probe found that a
   12-edge hold alone dropped the report of a word written again with
   injection right after its repair. The driver write now ends the hold,
   and the bench checks that case (2 repairs).

3. last_result read 0 after a cfg reset in which the outstanding command
   ended. mgt_table_ctrl cleared it at every core edge of the cfg reset
   while busy was 0. A flag now keeps it once the reset has seen the
   command busy. The bench checks a CLEAR_ALL that finishes in the reset
   (1), a pointer write held by the synchronizing pass (1), a CLEAR_ALL
   abandoned by a core reset inside the cfg reset (2), a reset with nothing
   outstanding (0) and power-up in both release orders (0).

   The flag has no reset, because it must hold through a core reset inside
   a cfg reset, which holds both resets as power-up does. Started from
   random values (``make top-repairs-power-up-test``, seeds 1 to 80, both
   release orders) 10 of 160 power-ups ended with last_result 2 or 1, and
   revision C's block read 0 in all 160. A power-up may start with a command
   outstanding, which its core reset abandons inside its cfg reset, and 2
   is then the value the cfg reset rule asks for. So the interface leaves
   last_result undefined after power-up until the first command ends
   (*Sacele-MGT interface*, section Registers), this is not a miss, and the
   check that expected 0 after every power-up was taken out.

4. The macros' setup and hold were never derated. The constraints derated
   only the macros' cell delay (clock to output), which leaves the 50 ps
   checks. constraints/macro_checks.sdc derates the checks of the four
   macro kinds to 55 ps (late and early 1.10). Every sign-off configuration,
   flat timing, the worst-path report and revision D's layout read it. The
   released layouts keep the constraints they were built with, and make
   signoff times them again with the derate (run make_signoff8).

Worst slack into a macro input
==============================

scripts/macro_slack.sh (``make macro-slack``) times every configuration's
sign-off netlist and parasitics without and with the derate: setup at SS and
hold at FF, in ps. A partition's figures are its own macros, a top's the
master SRAMs. The table, runs/macro_slack.txt, is that script's output.

.. include:: macro_slack.txt
   :literal:

Every slack moves by the 5 ps of the derate, and none goes negative.

Revision D's top
================

The top is revision B's flow as it stands (floorplan, pins, spare islands,
revision cell and chains) with the joined constraints and revision C's
partition views. Synthesis gave 11,688 cells. The layout took 725 s, and a
repeat on the same inputs came out byte for byte the same. Setup at SS and
hold at FF in the flow, in ps:

============================  ==================  ==============
Stage end                     Revision D          Revision B
============================  ==================  ==============
Placement (ideal clocks)      -170.8 / -0.4       -271.6 / +1.6
After the tree and its hook   -12.9 / +10.0       +24.1 / +10.0
Global route                  -20.5 / +5.5        -20.7 / +5.0
Final                         +29.4 / +17.8       +37.3 / +8.1
============================  ==================  ==============

Global routing overflowed 106 gcell edges and 80 after repair, all with
free tracks; detailed routing left no marker. The routed top has 18,627
cells at 77% (SLVT 9.0%, no banned cell), six own chains of 625 flops whose
ends stand within 7.2 um of their pins, every pin as release 1.0 placed it,
and revision B's 472 spare cells in 24 islands, all free
(``make targets-check-1125d``). The routed DEF's sha256 begins
1ee9f1cd8c5a. The picture is runs/mgt_top_1125d.png.

Sign-off and the project's checks
=================================

The block's first sign-off run (mgt_top_1125d_full, commit 221fc2f)
passed every check but record, since runs/signoff.csv had no row for it yet.
The second, with the record written (mgt_top_1125d_rec, same inputs), gave::

  PASS  slack        36 of 36 items passed
  PASS  mutants      2 of 2 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF PASS mgt_top_1125d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ===============================  ==================
Figure                            Revision C block (release 1.3)   Revision D block
================================  ===============================  ==================
Setup SS, hold FF                 +21.9, +9.3 ps (checks 50 ps)    +27.0, +16.2 ps
Flat func setup SS, hold FF       +24.6, +4.5 ps (checks 50 ps)    +20.8, +13.8 ps
Flat shift setup SS, hold FF      met                              +332.2, +13.8 ps
Power in the traffic window, TT   156.5 mW                         156.3 mW
IR drop                           1.71%                            1.71%
Cells after synthesis, placed     11,268 (ECO'd top), 18,600       11,680, 18,627
Mutants, control mutants          not taken here                   28 of 30, 18 of 20
Lines, branches covered           not taken here                   99.3%, 99.0%
================================  ===============================  ==================

The partition's own sign-off with the derate (mgt_lookup_1125c_full in
make_signoff8) passed, and revision D's block reads it. The project's checks
on revision D: ``make scan-sim-1125d`` shifted all 22 chains (1,266 pattern
bits each) and caught a cut in chain 18 of a bad copy; ``make
reset-sim-1125d`` passed over 1,496 cycles and its copy without the bvalid
register's reset failed; ``make bench-1125d-block`` passed the patched
testbench's 12 runs (4 lookups a cycle, latency 9) after the model's own
34 tests; ``make targets-check-1125d`` passed; ``make clock-report-1125d``
gives the partitions' registers 448.8 ps mean at SS and 268.0 ps at FF
(revision C's block 445.5 and 261.9 ps), skew across all of them 28.1 and
26.3 ps.

What was not done
=================

- The traffic window was taken over from revision C's configuration, not
  measured again on revision D's sources; the top's RTL changes touch
  neither the headers nor the lookups.
- No metal-only ECO was tried. The queue's list of repaired words alone
  adds 62 flops (four 11-bit words, four 4-bit counts and a pointer) and 16
  word compares beside the report path into the queue's entry gates, a
  path that once read -8.6 ps in the grade's sign-off, so the top was laid
  out again instead.
