===============
Top: power grid
===============

The top's first whole sign-off with the partition's own power (run
mgt_top_full2) failed the IR check on both rails. The rest of the layout
checks passed.

::

    FAIL  ir           0 of 2 items passed, 428 s
            fail drop/VDD: 3.5457 % (at most 2.3), 24.8 mV at u_lookup0 (33.399, 69.207)
            fail drop/VSS: 2.641 % (at most 2.3), 18.5 mV at u_lookup3 (235.863, 68.823)

Cause
=====

Sign-off gives each hardened partition the power of its own run, 66.6 mW
(run mgt_lookup_record), so the four partitions draw 266 of the block's
292 mW. The drop analysis places each partition's current on its M6 pin
stripes at the partition's centre, and the worst node of each rail was that
centre node in one of the partitions.

Two runs of the IR check alone located the drop:

* With every M9 strap fed every 10 um, as if the bumps were everywhere, VSS
  still dropped 1.83% (run mgt_top_ir_dense). Most of the drop therefore lay
  below M9, between the M8 straps and the partitions' M6 pins.
* The four copies differed by more than 2x, from 5.3 mV in u_lookup1 to
  12.8 mV in u_lookup3 in that run. The M7 straps were at 10.8 um, which
  does not divide the 67.488 um partition pitch, so the nearest strap of a
  rail lay 0.5 um from one copy's centre and about 5 um from another's, and
  the current ran that far along a 0.288 um M6 pin stripe.

VDD was worse than VSS because the VDD lattice has no bump column inside
the west 50 um. Its bumps at x = 0 found no VDD strap under their pads,
because the first VDD M9 strap was 8.16 um from the die edge.

Fixes
=====

All in ``flow/mgt_top/pdn.tcl``:

* The M7 pitch is a sixth of the partition pitch (11.248 um), offset so that
  a VSS and a VDD strap stand 0.4 um either side of every copy's centre.
* M8 and M9 carry no signals, so their straps are 2.0 um wide, the widest
  the kit's rules allow (2.4 um stopped pdngen with PDN-0107), at the same
  8 um pitch.
* The M9 straps start at the core edge, which puts a VDD strap 6.16 um from
  the west die edge, under the pads of the west bump column.

The feed points in ``signoff/mgt_top.toml`` were then regenerated from the
new DEF by ``scripts/bump_sources.py``: 143 VDD points (130 before) and 160
VSS points.

Results
=======

===================================  =========  =========  ===========
Run                                   VDD drop   VSS drop   Worst node
===================================  =========  =========  ===========
mgt_top_full2 (10.8 um M7, 1.6 um)    3.546%     2.641%     u_lookup0
mgt_top_ir1 (M7 at partition centre)  3.015%     under 2.3  u_lookup0
mgt_top_ir2 (and M9 from core edge)   2.386%     under 2.3  u_lookup2
mgt_top_ir3 (and M8, M9 at 2.0 um)    1.91%      1.86%      u_lookup2
===================================  =========  =========  ===========

Run mgt_top_ir3 also passed drc (no markers outside the 14 rules that stock
blocks break), grid and routing. The limit is the top's share, 2.3%, of the
specification's 3%, and the partition's own drop (0.541%, run
mgt_lookup_record) comes on top of it.
