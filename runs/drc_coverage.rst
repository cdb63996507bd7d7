======================================
Design rule checks: window coverage
======================================

Sign-off's DRC on ASAP7 runs the flow's KLayout deck on a sample of windows:
the die is cut into equal windows of at most 10 um, and a die of more than
36 windows is checked on 36 of them or a fifth, whichever is more. On the
ECO'd GDS of both levels the check ran again with two other draws
(``signoff run signoff/<level>_eco.toml -j 3 --only drc --seed 2`` and
``--seed 3``), beside the draw of the recorded runs. ``scripts/drc_windows.py``
finds each drawn window from the extent of the layers that the window clips,
and counts the windows the three draws covered together.

============  =======  ==============  ===========  ==========================
Level         Windows  Each draw       Three draws  Markers beyond stock rules
============  =======  ==============  ===========  ==========================
mgt_lookup    91       36              56 (61.5%)   0 in each draw
mgt_top       513      103             165 (32.2%)  0 in each draw
============  =======  ==============  ===========  ==========================

Every draw passed. The markers that the deck reports all lie in the rules
that stock blocks break too, which sign-off does not judge: 26,346, 26,941
and 27,058 in 13 or 14 rules for the partition, and 96,944, 97,530 and
101,672 in 15 rules for the top. No marker outside those classes was found.

The draws favour windows with standard cells. At the top, the band of rows
along the partitions' north edges was drawn in full and the north strip in
large part, while the partitions' own area (y 20 to 120 um) was drawn only in a few
windows, since that layout is the partition's GDS, which its own runs
check. In the partition, the windows over the macro columns at the west and
east edges and the dense row were drawn least. Windows never drawn (``.``),
from the top row of the die down::

  mgt_lookup
  ##...##  y 113.6
  ##..#.#  y 104.2
  .....#.  y 94.7
  #####..  y 85.2
  .#####.  y 75.8
  .#####.  y 66.3
  .#####.  y 56.8
  .####..  y 47.4
  .######  y 37.9
  .######  y 28.4
  ..####.  y 18.9
  ..####.  y 9.5
  ...###.  y 0.0

  mgt_top
  ####.#.....#...#......#....  y 178.3
  .###...###.########.#.#....  y 168.4
  .###.....#########.###....#  y 158.5
  ####..##..########.###...#.  y 148.6
  ###########################  y 138.7
  ###########################  y 128.8
  .......#....#..#...........  y 118.9
  ...........#........#...#.#  y 109.0
  ....#.........#.#....#.....  y 99.0
  #.............#....#....#..  y 89.1
  ....#......................  y 79.2
  ........#......#........##.  y 69.3
  ...#####..............#...#  y 59.4
  ..#..#.###..#........#..#..  y 49.5
  ...........................  y 39.6
  ...........................  y 29.7
  .....#..#..###.............  y 19.8
  ....#........##...........#  y 9.9
  ##.##..#..#....##..#.......  y 0.0

Not checked: the 35 partition windows and 348 top windows that none of the
three draws took. The deck itself is the flow's, and no other deck was run.

Release 1.2
===========

Revision B's partition and the ECO'd top were drawn again in the same way,
from the release 1.2 build's GDS (DEFs e3daa51a and bc891530, commit
6336576): the recorded draw of runs mgt_lookup_1125b_full and
mgt_top_1125b_eco_full, seeds 2 and 3 on the partition
(``signoff run signoff/mgt_lookup_1125b.toml -j 3 --only drc --seed N``),
and seeds 2 to 5 on the ECO'd top, since the ECO's wiring on M1 to M5 is
the new layout there.

==================  =======  =========  ============  ===================
Level               Windows  Each draw  Drawn         Markers not judged
==================  =======  =========  ============  ===================
mgt_lookup_1125b    91       36         54 (59.3%)    21,962 to 22,779 in
                                        in 3 draws    13 rules
mgt_top_1125b_eco   513      103        221 (43.1%)   93,199 to 98,125 in
                                        in 5 draws    16 rules
==================  =======  =========  ============  ===================

Every draw passed, with no marker outside the stock classes. The ECO's 110
rerouted nets cross 224 of the top's windows, and 97 of them were drawn by
at least one of the five draws. The router reported no marker on those
nets in the ECO's routing session (an empty ``5_eco_routed_nets_drc.rpt``).
The ECO'd top's windows never drawn, from the top row down::

  ####.#.#..##...####...####.  y 178.3
  ####.#.###.###.####.#.#....  y 168.4
  .###.#...#############..#.#  y 158.5
  #####.##..############..###  y 148.6
  ###################.#######  y 138.7
  ###########################  y 128.8
  .......#....#..#....##.#...  y 118.9
  ........#..#........#...#.#  y 109.0
  ....#...#.....#.#..#.#.....  y 99.0
  #....#........#....#...##..  y 89.1
  ....##.#...............#...  y 79.2
  ....##..#......##.......##.  y 69.3
  ...######.......#.....#...#  y 59.4
  ..#..#.###.##..#.....##.##.  y 49.5
  .#.......#.......#.#.......  y 39.6
  .....#...........#......#..  y 29.7
  .....#..##.###............#  y 19.8
  ....###......###..........#  y 9.9
  ######.#..#..#######.#..#.#  y 0.0

Not checked: 37 of revision B's partition windows, 292 of the ECO'd top's,
127 of them under the ECO's wiring. Revision B's top before the ECO was
drawn once, in its recorded run.
