==================
Top: global route
==================

The top's first global route ran on the routed partition's views, with the
floorplan that its flow had through placement and the clock tree of *Top:
clock tree*. It stopped with 27,759 tracks of overflow. The router's own
lines for this record are in ``tools/logs``.

Cause
=====

The master SRAMs stood at the middle of the north strip, as the floorplan in
the specification placed them, over about 100 um of its width and 42 to
47 um of its 55 um height. A macro blocks M1 to M4, and the partitions block
M1 to M6, so east of the middle the only east-west tracks were M6 over the
SRAMs and M2, M4 and M6 in the 8 um band under them. The router counted
1,067 tracks there for 1,409 nets, which are the link status, table-write
and error buses of pipes 2 and 3, the register and command buses of the
table controller, and the dense macro's 521 pins, which faced east while the
controller's logic sat to their west. Counting nets by their placed extent
gave 1,000 to 1,300 across every line through the SRAM row and a peak of
1,964 beside the dense macro, but only about 220 east of x = 220 um.

Fixes
=====

Four changes, each checked at global route:

* ``flow/mgt_top/floorplan.tcl`` places the SRAMs in the north-east corner
  of the strip, all facing west: dense, ptr, rec0 and rec1 from west to
  east, rec1 flush with the core's east edge. Over pipe 3 few buses cross.
  The table controller stays west of them, in the middle of the strip, so
  the table-write buses keep similar lengths (about 100 um to pipe 0 and
  105 um to pipe 3).
* The dense macro gets a soft blockage of two channel widths west of its
  row halo, for its pin column, and each pipe's band region takes the gates
  that feed only its registers. These gates (216 a pipe, mostly the link
  AND of each mask bit) had been pushed out of the exclusive regions into
  the 5 um gaps between bands.
* The router's repair buffered 11,548 nets into and over the partitions
  against crosstalk, which no limit of ours asks for, and the routes
  overflowed by 151,265 tracks. The top turns those cures off (a hook in
  ``tools/hooks``). The repair then inserted 116 buffers.
* ``flow/mgt_top/fastroute.tcl`` keeps a 10% reserve on every layer
  instead of the platform's 25%, and ``global_route.tcl`` repairs only the
  hold ends that fail on global routes, which cut the hold buffers there
  from between 700 and 3,300 to about 100.

=================================================  ===============  ===============
Figure                                             SRAMs in middle  Final layout
=================================================  ===============  ===============
Tracks over capacity after global route            27,759           0
Tracks over the 10% reserve (free tracks left)     (not reached)    27 on 27 edges
Buffers from the repair at global route            (not reached)    about 100
Router markers after detailed route                (not reached)    0
=================================================  ===============  ===============

Note that the global router still reports a few gcell edges, one track
each, over its reserved capacity on every run: at the dense macro's pin
column, where the pins themselves take the M4 tracks, and at the east end of
the band under it. Every such edge has free tracks, and the detailed router
finishes with no marker in about 45 s. Runs with other reserves (5 to 25%),
more rerouting passes and eight seeds of the global router left between 1
and 92 such tracks and never none, so the residue is reported rather than
hidden by a smaller reserve. A lower reserve on M2 to M5 made it worse.
