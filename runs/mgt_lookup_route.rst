==================================
Lookup partition: first routing
==================================

The first detailed route of the lookup partition ran on the clock tree of
*Lookup partition: first clock trees*, at M2 to M6, and left 98 markers
that six rounds of the router could not clear. Most were spacing faults and
shorts on M4 (65), the rest end-of-line and cut spacing faults on M5, V5
and M6. The router's own log is in ``tools/logs``.

Cause
=====

Every marker lay on the line x = 53.04 um between y = 94 and 101 um, which
is the west edge of ``u_rec3``, the top macro of the east column, whose pins
face west. The dense row overlaps the columns by 8.8 um in height, since the
core is 121 um tall and a column with the dense row would need 130 um. The
macro placement shared the space between the columns into three pin channels,
one west of each dense macro, so ``u_dense2`` ended exactly at ``u_rec3``
and its M1 to M4 blockage sat right against the pins of ``u_rec3`` in that
band.

Fix
===

``flow/mgt_lookup/macros.tcl`` now shares that space into four channels of
4.63 um, the fourth east of ``u_dense2`` for the east column's pins. The
whole flow ran again from the floorplan.

=====================================  ==============  ================
Figure                                 Three channels  Four channels
=====================================  ==============  ================
Setup slack, placed, SS (ps)           +54             +22.3
Setup slack, global route (ps)         +13.0           +17.9
Hold slack, global route (ps)          +12.3           +13.2
Global route over adjusted capacity    126 edges       294 edges
Router markers after detailed route    98              0
Setup slack, extracted (ps)            (not reached)   +13.3
Hold slack, extracted (ps)             (not reached)   +11.7
Standard cell area (um2)               1,937           1,937
=====================================  ==============  ================

The global router reports its overflow against capacity reduced by the
platform's layer adjustments, and every such edge still had free tracks, so
the detailed route closed in three rounds. The extracted slacks are the
flow's own, over both corners. Sign-off's run of the slack, electrical and
clocks checks on this layout passed, with +36.7 ps of setup slack and
+10.1 ps of hold slack.

Hold margin
===========

Sign-off read +6.3 ps of hold at FF on the final layout, and flat timing of
the block reads hold a few ps worse than the partition alone. A run with
``HOLD_SLACK_MARGIN`` at 15 ps instead of 10 ps added 638 hold buffers
against 562 and left the router with 194 markers, mostly end-of-line faults
on M2 to M4 in the crowded middle of the core (26 to 30 um by 28 to 41 um).
The margin stays at 10 ps.

Fill
====

Every row is filled, by the kit's fill and decap cells. Apart from fill,
the netlist holds no xp33, xp5 or xp67 cell and no SLVT flop, and SLVT
cells are 1.4% of the total. The routed layout still holds 969 one-site gaps
before fill (979 on the final layout of *Lookup partition: power grid*),
which only FILLERxp5 can fill, and the kit update bans that cell.
