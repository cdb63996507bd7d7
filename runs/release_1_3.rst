===========
Release 1.3
===========

Release 1.3 holds revision C of the 1.125 GHz grade: revision B's ECO'd top,
its DEF unchanged, with four copies of a partition whose macro clocks are
gated and whose mask expansion is isolated by format. It is commit 6749b53,
built from a clean checkout of that commit with build/ empty and the
specification's lock beside it (run make_signoff7, exit 0 after 175
minutes). An earlier record at 23595e7 (make_signoff6) is kept below.

What the run gave
=================

* Releases 1.0, 1.1 and 1.2 were rebuilt and signed off again, side by
  side: SIGNOFF PASS on all nine of their configurations, the lock compared
  and the records matched.
* SIGNOFF PASS on mgt_lookup_1125c and mgt_top_1125c, the lock compared and
  the records matched. The partition draws 31.66 mW in the traffic window
  (goal at most 58.41 mW), the block 156.5 mW; revision B's measurement
  runs give 77.88 and 341.37 mW.
* Every project check passed, make insertion-delay-1125c among them
  (+1.5 ps at SS, -2.5 ps at FF against the 3 ps bound). Flat timing of
  the post-CTS partition under the ECO'd top: func +24.4 ps setup at SS,
  +7.6 ps hold at FF; of the routed block: +24.6 ps and +4.5 ps; shift met.
* The hand-off views of every design were written into build/handoff, and
  the hand-off step no longer redid any top (the partitions' views are now
  written only when their inputs change).
* signoff run --release passed on mgt_lookup_1125c (run
  release_1_3_lookup) and, at the third run, on mgt_top_1125c. On mgt_top_1125c the first --release run
  (release_1_3_top), started beside the partition's, failed levels ("no run
  of its own has judged this GDS") and with it record (power 29.831 mW
  without the partitions' own runs, against the recorded 156.49 mW); every
  other check passed. A second run alone (release_1_3_top2) failed the
  same way. The cause: the run's last step (hand-off) merged the
  partition's GDS again at 08:19, after the partition's sign-off run had
  judged it at 05:47; the new file differs only in its dates, but the
  block's levels check finds no partition run that judged it. The
  partition's sign-off was run again on that GDS (mgt_lookup_1125c_full,
  SIGNOFF PASS, 29 passed), and then the block's --release run
  (release_1_3_top3): SIGNOFF PASS with the release bars, 31 passed.
* Every released DEF came out byte for byte as in release 1.2. Revision
  C's partition is new (a9659ef5d6f4); its block's DEF is the ECO'd top's.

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
mgt_lookup_1125c       revision C               a9659ef5d6f4
mgt_top_1125c          revision C               bc8915305994
=====================  =======================  ============

From the logs::

  SIGNOFF PASS mgt_lookup_1125c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top_1125c: 31 passed; not applicable: antenna, rebuilt, faults
  LEF MATCH
  SS: mean register insertion B 250.5 ps, C 252.0 ps, difference +1.5 ps, limit 3.0 ps: PASS
  FF: mean register insertion B 144.3 ps, C 141.8 ps, difference -2.5 ps, limit 3.0 ps: PASS
  Flat timing func fast: setup 158.7 ps (TNS 0.0 ps), hold 4.5 ps

The other nine configurations gave the same SIGNOFF PASS lines as in the
earlier record below.

Earlier record (23595e7, make_signoff6)
=======================================

Release 1.3 holds revision C of the 1.125 GHz grade: revision B's ECO'd top,
its DEF unchanged, with four copies of a partition whose macro clocks are
gated. It was built at commit 23595e7 from a clean checkout of that commit,
with build/ empty and the specification's lock beside it (run
make_signoff6, exit 2 after 190.5 minutes, through the one listed miss).

What the run gave
-----------------

* Releases 1.0, 1.1 and 1.2 were rebuilt and signed off again, the
  releases side by side: SIGNOFF PASS on all nine of their configurations,
  the lock compared and the records matched.
* SIGNOFF PASS on mgt_lookup_1125c and mgt_top_1125c, the lock compared and
  the records matched. Revision C's partition draws 33.66 mW in the traffic
  window (goal at most 58.41 mW), the block 164.5 mW, where revision B's
  measurement runs give 77.88 and 341.37 mW.
* Every project check passed but one. make insertion-delay-1125c failed, as
  recorded in signoff/pending, with revision C's mean register insertion
  3.4 ps under revision B's at FF against the 3 ps bound (0.9 ps at SS).
  That listed miss is the run's only failing target, and release 1.3's
  partition is not signed off on that bound.
* The hand-off views of every design, revision C's partition and block
  among them, were written into build/handoff.
* signoff run --release passed on mgt_lookup_1125c and mgt_top_1125c (runs
  release_1_3_lookup and release_1_3_top).
* Every routed DEF came out byte for byte as in release 1.2, and revision
  C's partition as in its working run (revc_build5). Revision C's block
  DEF is the ECO'd top's.

The routed DEFs (sha256, first 12 digits):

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
mgt_lookup_1125c       revision C               166359b06b4c
mgt_top_1125c          revision C               bc8915305994
=====================  =======================  ============

From the logs::

  SIGNOFF PASS mgt_lookup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mgt_lookup_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS mgt_lookup_1125: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top_1125: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mgt_lookup_1125b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top_1125b: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS mgt_top_1125b_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS mgt_lookup_1125c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mgt_top_1125c: 31 passed; not applicable: antenna, rebuilt, faults
  LEF MATCH
  SS: mean register insertion B 250.5 ps, C 249.6 ps, difference -0.9 ps, limit 3.0 ps: PASS
  FF: mean register insertion B 144.3 ps, C 140.9 ps, difference -3.4 ps, limit 3.0 ps: FAIL
  make[1]: *** [Makefile:1066: insertion-delay-1125c] Error 1
  Flat timing func fast: setup 158.8 ps (TNS 0.0 ps), hold 4.0 ps

  --release mgt_lookup_1125c
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS mgt_lookup_1125c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  --release mgt_top_1125c
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mgt_top_1125c: 31 passed; not applicable: antenna, rebuilt, faults

What went wrong
---------------

The first start of the run (at the same commit's parent, b84de90) was
stopped after half an hour: two releases wrote the kit's checksum stamp at
once, and one release's stages behind the kit all failed. The stamp is now
written through a file of the shell's own (commit 9e257f9), and the run
was started again from an empty build/.

In the run recorded here, the last step (the clock report of release 1.0
and 1.1 and the hand-off) is a make session of its own. There the phony
view targets of each level ran again and wrote the partitions' views anew,
and the layout flow, which judges by dates, then redid tops from the clock
tree on, release 1.1's among them. The tops came out byte for byte as
before (the table holds after that step too), the hand-off views of every
design were written, and the step ended without an error.

The run's sign-off of revision C's block also ran revision C's partition
sign-off a second time, since its phony prerequisite is redone in that
make session (about 20 minutes).
