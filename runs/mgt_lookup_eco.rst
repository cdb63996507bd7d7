=================================
Lookup partition: kit-update ECO
=================================

The ECO takes the frozen routed partition (run mgt_lookup_record3) onto the
updated kit (*Kit update: derived views*). The frozen logic holds no banned
cell, so the work is the fill, the one-site gaps that only FILLERxp5 could
fill, and the slower M1 to M5 wires. ``make mgt_lookup-eco`` runs it; the
sign-off configuration is ``signoff/mgt_lookup_eco.toml``.

Gap closing
===========

The frozen final layout has 1,139 one-site gaps between placed cells, counted
on the frozen layout by the ECO's first trial (an earlier layout had 979).
With the fill taken out and only the updated kit read, the placer treats a
one-site gap as illegal. It moved 1,394 cells, 799 um in all, to close every
gap, most by one or two sites. 70 cells in the crowded middle of the
partition moved across up to 12 rows (7.6 um at most), since no nearer
place was free. Their 3,715 nets were routed again.

First runs
==========

* mgt_lookup_eco1: the detailed route ended with one M5 short at (31.25,
  30.5) um, in the crowded middle, between two rerouted nets ("more nets
  than tracks"). The router then restarted on that one marker for ten
  minutes without a change, and the run was stopped. With the route given a
  time limit and the marker's two nets routed again from their global routes,
  the route was clean, but the fill stopped (DPL-0050) because it was given
  RVT fillers only and the LVT rows need their own.
* mgt_lookup_eco2 (fillers of all three Vts): sign-off passed 27 checks and
  failed three. ``frozen`` could not read its start, the frozen DEF, whose
  FILLERxp5 the updated LEF no longer has, and its clock tree check listed 13
  clock buffers that the gap closing had moved by one to nine sites.
  ``design`` failed on the bench's macro-read probe, which is bound inside
  the design (now only in the project's own bench runs, see
  *Sacele-MGT design review*, F2). ``record`` had no row yet.
* mgt_lookup_eco3: the clock tree's 144 buffers and gates are locked and kept
  from repair, and [frozen] starts from the frozen layout with only the fill
  taken out (written by the ECO's first step). Every check passed but
  ``record``.
* Two runs of the same input then left 2 and 15 router markers before their
  mending, because the route's time limit made the result depend on the
  machine's load. The route now ends by itself (a quick route that leaves
  its last markers to the mending step): no marker was left, and two runs of
  the same input gave the same figures (eco_quick and the recorded run).

Result
======

Run mgt_lookup_eco_record (``signoff run signoff/mgt_lookup_eco.toml -j 6
--record``, layout of commit 2002587) gave SIGNOFF PASS. Excerpt in
``mgt_lookup_eco_signoff_excerpt.txt``, worst paths in
``paths_mgt_lookup_eco.txt``.

==========================  ==================  ==================
Figure                      Frozen (record3)    ECO'd (eco_record)
==========================  ==================  ==================
Setup slack, func, SS       +47.2 ps            +31.1 ps
Hold slack, FF              +6.3 ps             +13.1 ps
Banned instances            4,808 (FILLERxp5)   0
One-site gaps               1,139               0
Cell area                   1,883.9 um2         1,885.0 um2
Power, workload, TT         66.58 mW            66.62 mW
IR drop                     0.541%              0.541%
Clock latency, skew         259 ps, 19 ps       265 ps, 20 ps
Router markers, DRC         0, 0                0, 0
Mutants                     29/30, 19/20        29/30, 19/20
==========================  ==================  ==================

Right after the gap closing, with the updated wire values, the router's own
extraction gave -13.8 ps of setup and +6.7 ps of hold. One round of repair
on extracted wires brought them to +11.1 ps and +12.2 ps there, and sign-off
reads +31.1 ps and +13.1 ps. The worst setup path still runs from the
fetched record words (u_fetch.body) through the run decoders to the E5 mask
register, now with 836 ps of data path against 807 ps before, so the slower
wires cost 16 ps of setup slack in all. Hold was repaired to the 12 ps margin that keeps flat timing across
the hierarchy clear.

Not checked here: the DRC deck ran on 36 of the 91 windows, as sign-off draws
them.
