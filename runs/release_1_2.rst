===========
Release 1.2
===========

Release 1.2 holds revision B of the 1.125 GHz grade (both levels, with spare
cells and the revision cell) and the metal-only ECO on revision B's top that
adds the lookup-error interrupt (ID revision 0x02). It was built at commit
8e30e4d from a clean checkout of that commit, with build/ empty and the
specification's lock beside it (run make_signoff5, exit 0 after 11,920 s).

What the run gave
=================

* Releases 1.0 (frozen and ECO'd) and 1.1 were rebuilt and signed off
  again: SIGNOFF PASS on mgt_lookup, mgt_top, mgt_lookup_eco, mgt_top_eco,
  mgt_lookup_1125 and mgt_top_1125, the lock compared.
* SIGNOFF PASS on mgt_lookup_1125b, mgt_top_1125b and mgt_top_1125b_eco,
  the lock compared and the records in runs/signoff.csv matched, so every
  figure below came out as in the working runs.
* Every project check passed: flat timing of every top (revision B +33.0 /
  +5.9 ps, ECO'd +33.1 / +5.1 ps in func), reset simulations, scan shift
  through all 4 and 22 chains of revision B and of the ECO'd top, both
  testbenches, the trial mapping, targets with chain ends, spare reports
  and clock reports, each negative test seen to fail on its bad input.
* The hand-off views of every design, revision B and the ECO'd top among
  them, were written into build/handoff.
* signoff run --release passed on all three new configurations, their
  records compared (runs release_1_2_lookup2, release_1_2_top2 and
  release_1_2_eco2).

From the logs of make_signoff5 and of the three --release runs::

  SIGNOFF PASS mgt_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mgt_lookup_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS mgt_lookup_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mgt_lookup_1125b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top_1125b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mgt_top_1125b_eco: 31 passed; not applicable: antenna, rebuilt, faults
  Flat timing func slow: setup 33.1 ps (TNS 0.0 ps), hold 19.2 ps
  Flat timing func fast: setup 156.1 ps (TNS 0.0 ps), hold 5.1 ps
  real	198m39.665s

  --release mgt_top_1125b_eco
  PASS  lock         1 of 1 items passed, 0 s
  PASS  slack        36 of 36 items passed, 299 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mgt_top_1125b_eco: 31 passed; not applicable: antenna, rebuilt, faults

The nine routed DEFs came out byte for byte as before (sha256, first 12
digits):

=====================  =======================  ============
Configuration          Routed DEF               sha256
=====================  =======================  ============
mgt_lookup             release 1.0, frozen      31523091f664
mgt_lookup_eco         release 1.0, ECO'd       c8678700c8b3
mgt_top                release 1.0, frozen      8e0632bc1004
mgt_top_eco            release 1.0, ECO'd       2b6d30423588
mgt_lookup_1125        release 1.1              af647bec1528
mgt_top_1125           release 1.1              f95a24120a29
mgt_lookup_1125b       revision B               e3daa51adbdd
mgt_top_1125b          revision B               f03b810fe9a1
mgt_top_1125b_eco      revision B, ECO'd        bc8915305994
=====================  =======================  ============

The first six are those of the release 1.1 run, the last three those of
the working runs in runs/revision_b.rst and runs/eco_lookup_error_irq.rst.

An earlier build at commit 6336576 (run make_signoff4, 8,496 s) gave the
same DEFs, but make signoff exited 2 there: revision B's top failed only
its record, because runs/signoff.csv held a power of 27.0 mW from a
working run whose levels check had not accepted the partition (306.2 mW
with it), and make then skipped the ECO's sign-off. The record was
corrected before this run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - mgt_lookup_1125b
     - mgt_top_1125b
     - mgt_top_1125b_eco
   * - Setup at SS, hold at FF
     - +32.2 / +1.8 ps
     - +26.8 / +9.6 ps
     - +26.1 / +9.3 ps
   * - Worst register-to-register, worst crossing (setup)
     - +62.6 / +44.0 ps
     - +52.3 / +65.2 ps
     - +52.6 / +64.5 ps
   * - Flat func, setup at SS and hold at FF
     -
     - +33.0 / +5.9 ps
     - +33.1 / +5.1 ps
   * - Power on the workload at TT, IR drop
     - 69.8 mW, 0.569%
     - 306.2 mW for the block, 2.008%
     - 306.2 mW, 2.008%
   * - Block core_clk register skew, SS / FF
     -
     - 45.4 / 32.4 ps at the top, 22.0 / 18.2 ps in the partitions
     - 45.4 / 32.1 ps, 22.0 / 18.2 ps
   * - Partition clock pins, spread at SS / FF
     -
     - 6.9 / 4.0 ps (221.3 to 228.2 ps at SS)
     - 6.9 / 4.1 ps
   * - signoff run --release (records compared)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
