==========================================
Revision C: power recovery of the partition
==========================================

Revision C re-hardens the lookup partition of the 1.125 GHz grade for power
and places it four times under revision B's ECO'd top, whose DEF is used as
it is. The runs below were made on this machine between commits fdf4953 and
the commit that adds revision C, and the further measures of the second
pass (operand isolation, the stage estimates and their trials, the clock
trunk and the port cells' places) after commit 4bd8aaf; each is a row of
runs.csv.

Measurement and profile
=======================

scripts/traffic_window.sh runs the workload with a probe of our own and
finds the edges at which all four pipes take a header: edges 29,322 to
32,341, 3,020 in a row (26,037.492 to 28,718.364 ns). The window came out
the same on the partition's sign-off file list, on revision B's RTL, on the
patched sources of the lookup-error interrupt and from random and all-ones
starts. With simulator seeds 2 and 3 the bench's own random draws move it
80 and 68 edges earlier, so it holds for the seed that sign-off's power run
uses. The simulator's own Verilator mode draws another random sequence and
put the window 72 to 78 edges late, so this step runs in Verilator
(tools/README.rst).

Revision B's partition was measured in that window by its own run
(signoff/measure/mgt_lookup_1125b_window.toml, run
mgt_lookup_1125b_window). The profile (runs/power_profile_1125b_window.txt,
scripts/power_profile.py) is the basis of every change::

  group                            mW      %
  clock network                 1.562    2.0
  registers                     2.854    3.7
  combinational                 5.524    7.1
  macros, Liberty              55.945   71.8
  macros, per-macro estimates  12.000   15.4
  total                        77.884  100.0

Each macro costs 6.06 mW in the window whatever it does, 4 x 1.345 pJ a
cycle on its read and write clock pins, so the RTL change of revision C
cites the line "macros, Liberty 55.945" of that profile.

Macro clock gates
=================

The first layout (revc_build1) stopped in the clock tree stage: with each
macro's two gates in the place of its BUFx12f, the advance on the mean
register arrival was -2.6 to 7.7 ps at FF against the 40 ps floor. The
wrapper's ICGx1 (RVT) drives the macro's 25 fF clock pin about 60 ps slower
than the buffer did. Each macro gate is now sized to ICGx4 (LVT) as it is
placed beside its pin, and the advance is 47.4 to 56.8 ps at FF::

  Macro clocks: 18 gates taken off the clock net
  Macro clocks: fed from core_clk                     advance 47.4 to 56.8 ps (fast)

Further measures, judged by stage
=================================

With the macro clocks gated, revision C's profile in the window
(run mgt_lookup_1125c_full at 23595e7) gave the standard cells 9.86 mW of
33.66 mW, and the mask expansion the largest unit of them: "u_expand 9361
cells, comb 3.5032 mW". Each further measure is a scripted stage of the
partition's layout and was judged before routing with the window's
activity (`make stage-power-1125c`):

* flow/stage_power/stage_netlist.tcl writes the stage's netlist from its
  database;
* tools/stage_activity.sh runs the workload with that netlist in all four
  pipes in the simulator, four states from X, finds the traffic window with
  the probe of tests/window, and dumps u_lookup0's nets in the window. The
  simulator's run puts the traffic 38 edges later than Verilator's (edges
  29,360 to 32,379), so the window is taken from its own run, and the
  script fails unless it holds the configured 3,020 edges over 2,680.872
  ns (`make stage-activity-test` shows it failing on a window one edge
  late). Verilator did not serve here: with the routed netlist every
  lookup came back with no links, and the cause was not found;
* flow/stage_power/stage_power.tcl reads the dump into the stage's
  database, with wires from the placement or from the global routes, and
  reports power by group at TT.

On the layout of 23595e7 the estimate at global routing gave the standard
cells 10.12 mW (clock network 1.62, registers 2.84, combinational 5.66),
where sign-off's extraction of the routed layout gave 9.86 mW (1.52, 2.82,
5.53), and the macros' Liberty 11.83 mW against 11.80 mW.

`make power-stages-1125c` runs the trials of flow/stage_power/trials.txt,
each a layout variant that takes the base's placement and redoes the tree
and what follows, and writes runs/power_stages_1125c.txt, with each trial's
insertion delay estimated from the flow's routed parasitics:

* Operand isolation (rtl/revision_c/mgt_lookup_expand.v): the run decoders
  see the body's run fields, and the bitmap's prefix counts its summary,
  only for an entry of their own format. At placement the combinational
  power fell from 5.12 to 3.50 mW, at global routing the standard cells
  from 10.12 to 8.07 mW. It is kept. A check bound into the project's bench
  (tests/revision_c/mgt_tb_isolation.sv) fails when run fields or a summary
  reach a unit of another format, and `make bench-1125c-mutants-test` shows
  it failing on both isolations removed.
* Power recovery in repair (flow/revision_c/power_recovery.tcl,
  POWER_RECOVERY_PERCENT): downsizing and threshold swaps on spare setup
  slack after the tree, then hold repaired again. Leakage at TT is
  0.02 mW of the standard cells, so the swaps save nothing there. With
  swaps the standard cells came to 8.070 mW against the base's 8.086 mW
  and the slack at global routing to +10.1 ps against +14.3 ps; downsizing
  alone gave 8.103 mW and +9.6 ps. Not used.
* The clock tree's clustering, slew aim and non-default rules: the clock
  network's power moved by -0.01 to +0.13 mW against the base's 1.40 mW,
  while the insertion estimate moved by up to +29.8 ps at SS and +12.7 ps
  at FF (clusters of 24 sinks). The tree keeps its settings.

The table, from the trials as the release commit builds them (every trial
on top of the base's isolation, trunk shift and port cells; run
revc_trials2)::

  trial        stage               wires          clock   regs   comb  macros  cells   total ins SS ins FF  settings
  ------------ ------------------- ------------- ------ ------ ------ ------- ------ ------- ------ ------  --------
  base         3_4_place_resized   placement      0.328  2.846  3.505  11.814  6.678  30.492   +2.3   -1.4  -
  base         5_1_grt             global routes  1.402  2.833  3.851  11.834  8.086  31.920   +2.3   -1.4  -
  recover      5_1_grt             global routes  1.402  2.825  3.844  11.834  8.070  31.904   +4.8   -0.3  POWER_RECOVERY_PERCENT=100
  recover_size 5_1_grt             global routes  1.402  2.831  3.870  11.835  8.103  31.938   +2.6   -1.1  POWER_RECOVERY_PERCENT=100 POWER_RECOVERY_ARGS=-skip_vt_swap
  cl18         5_1_grt             global routes  1.528  2.826  3.831  11.835  8.184  32.019  +22.0  +10.7  CTS_TRIAL_ARGS=-sink_clustering_size 18
  cl24         5_1_grt             global routes  1.392  2.829  3.908  11.834  8.129  31.964  +32.1  +11.3  CTS_TRIAL_ARGS=-sink_clustering_size 24
  cdia30       5_1_grt             global routes  1.434  2.840  3.844  11.835  8.118  31.952   +6.9   +0.2  CTS_TRIAL_ARGS=-sink_clustering_max_diameter 30
  cd60         5_1_grt             global routes  1.421  2.835  3.854  11.834  8.110  31.944   +1.8   -3.2  CTS_TRIAL_ARGS=-sink_clustering_max_diameter 60
  sl45         5_1_grt             global routes  1.431  2.827  3.877  11.834  8.134  31.968   +6.5   +1.4  CTS_TRIAL_ARGS=-max_slew 45
  lr08         5_1_grt             global routes  1.474  2.825  3.834  11.834  8.132  31.966  +14.2   +6.8  CTS_TRIAL_ARGS=-load_ratio 0.8
  ndrnone      5_1_grt             global routes  1.402  2.836  3.859  11.834  8.097  31.931   +5.0   +0.0  CTS_TRIAL_ARGS=-apply_ndr none
  tw0          5_1_grt             global routes  1.401  2.834  3.859  11.833  8.094  31.927   -3.5   -6.0  CLOCK_TRUNK_SHIFT=0 0
  tw8          5_1_grt             global routes  1.400  2.835  3.855  11.834  8.090  31.924   -0.9   -3.9  CLOCK_TRUNK_SHIFT=-8 0


Clock root and insertion delay
==============================

The tree builder put a BUFx12f at the root where revision B has a BUFx8
(revc_build2). Swapping the root after the tree was built (revc_build3)
kept the port's load but left the tree 9.0 ps late at SS and 3.2 ps at FF
against revision B, with one level more than revision B's seven. Given to
the tree builder as its root (-root_buf), the tree has seven levels and
comes within the 3 ps at SS, but the mean is still 3.4 ps early at FF::

  SS: mean register insertion B 250.5 ps, C 249.6 ps, difference -0.9 ps, limit 3.0 ps: PASS
  FF: mean register insertion B 144.3 ps, C 140.9 ps, difference -3.4 ps, limit 3.0 ps: FAIL

The spread explains it. At FF revision B's registers arrive between 136.8
and 151.8 ps and revision C's between 137.7 and 146.4 ps, so revision C
lacks revision B's late tail. Two further trees did not close it: built
without timing the tree came out 10.9 and 10.1 ps early, and resizing its
trunk after the tree gave -2.3 and -4.4 ps (BUFx12f) or +11.6 and +2.1 ps
(BUFx8), since the repair that follows moves with it. That was the state
of the first record of release 1.3 (23595e7), with the miss in
signoff/pending.

Operand isolation changed the placement, and the register tree came out
with 3,148 um of wire against 3,589 um, and 5.2 ps early at SS and 6.7 ps
at FF against revision B (estimated from the flow's parasitics, which read
revision B's tree 3.7 and 0.5 ps later than sign-off's extraction does).
The tree's own settings move SS about twice as far as FF (clusters of 24
sinks: +28.5 and +9.7 ps; a slew aim of 45 ps: +3.1 and -1.2 ps), which no
setting can turn into a shift inside 3 ps at both corners. Wire delay does
not change with the corner, so the trunk buffer that the root drives is
moved after the tree is built, before the port budgets are counted
(flow/revision_c/clock_trunk_shift.tcl): 8 um west gave -1.3 and -4.1 ps,
16 um west +1.9 and -1.6 ps (run revc_tree_trials1), and sign-off's
extraction read +1.3 and -2.7 ps (run revc_trunk16_signoff). With the port
cells beside their pins (see Port cells) the estimates are -3.5 and -6.0 ps
for the trunk where the tree builder put it, -0.9 and -3.9 ps at 8 um and
+2.3 and -1.4 ps at 16 um (the table above), and the release run's
sign-off extraction reads::

  SS: mean register insertion B 250.5 ps, C 252.0 ps, difference +1.5 ps, limit 3.0 ps: PASS
  FF: mean register insertion B 144.3 ps, C 141.8 ps, difference -2.5 ps, limit 3.0 ps: PASS

At the block, `make clock-report-1125c` reads both blocks flat. The
partition clock pins arrive as with revision B's partition (228.8 to
235.7 ps at SS, 135.3 to 139.4 ps at FF, within 0.2 ps of revision B's),
since the pin drives the same two cells. The partitions' registers arrive
at a mean of 444.3 ps at SS and 261.4 ps at FF (revision B 444.0 and
264.4 ps) with a skew of 13.8 and 8.7 ps inside each copy (19.2 and 15.0
ps), and the skew over every core_clk register of the block is 46.3 ps at
SS and 32.8 ps at FF (47.2 and 34.1 ps)::

  group                      pins      min     mean      max     skew
  u_lookup* registers        6056    257.1    261.4    269.0     11.9   (revision C, FF)
  u_lookup* registers        6056    255.8    264.4    274.0     18.2   (revision B, FF)

Port cells
==========

With revision C's first partition under the frozen top, the block's
sign-off broke the 320 ps slew limit on the top's net from
u_lookup0/mask_tag[1] (322.6 ps), where repair had given revision C a
BUFx3 (RVT) in the place of revision B's BUFx2 (LVT). Every port now keeps
revision B's cell (flow/revision_c/port_cells_b.txt, written by
scripts/port_cells.py from revision B's DEF), and repair leaves the cell and
the port's net alone, so that hold buffers go behind it. 335 of 336 ports
match. mask_tag[4] had an inverter at its port in revision B and keeps its
buffer. The port arcs of the views are listed beside revision B's by `make
view-arcs-1125c`. The largest differences are on mask_tag, whose bits come
through different logic (up to 112 ps at the largest load of the slow
table).

With operand isolation the placement left 148 port cells more than 10 um
from their pins, up to 67 um, and the wire between them went into the pins'
loads: tw_row[6] read 9.8 fF in the slow view against revision B's 1.0 fF,
and the block's sign-off broke the slew limit on the top's net into it
(326.7 ps against 308.6 ps) and on its driver (320.7 against 320 ps). Each
port cell further than PORT_CELL_REACH (10 um) from its pin is now moved
beside it after the tree, before repair and legalization. The inputs' pin
loads are then within 1 fF of revision B's (largest tw_data[10], 1.92
against 0.92 fF).

Results
=======

Sign-off runs mgt_lookup_1125c_full and mgt_top_1125c_full of the release
run make_signoff7 (commit 6749b53), both SIGNOFF PASS with their records
compared. Setup at SS, hold at FF. Power at TT, in the traffic window unless
marked. The first record of release 1.3 (23595e7, make_signoff6) is beside
it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Revision B
     - Revision C, 23595e7
     - Revision C, 6749b53
   * - Partition power in the window
     - 77.88 mW
     - 33.66 mW (43.2%)
     - 31.66 mW (40.7%, goal at most 58.41 mW)
   * - Partition power over the whole run
     - 69.81 mW
     - 16.39 mW
     - 16.20 mW (run mgt_lookup_1125c_whole)
   * - Partition macros in the window (Liberty, estimates)
     - 55.95, 12.00 mW
     - 11.80, 12.00 mW
     - 11.81, 12.00 mW
   * - Partition standard cells in the window
     - 9.94 mW (clock 1.56, registers 2.85, combinational 5.52)
     - 9.86 mW (clock 1.52, registers 2.82, combinational 5.53)
     - 7.86 mW (clock 1.31, registers 2.81, combinational 3.74)
   * - Partition setup, hold
     - +32.2, +1.8 ps
     - +10.0, +13.5 ps
     - +14.1, +13.8 ps
   * - Block setup, hold
     - +26.1, +9.3 ps (ECO'd top)
     - +24.4, +9.3 ps
     - +21.9, +9.3 ps
   * - Flat timing, func
     - +33.1, +5.1 ps
     - +30.6, +4.0 ps
     - +24.6, +4.5 ps
   * - Block power in the window
     - 341.4 mW (measurement run)
     - 164.5 mW
     - 156.5 mW
   * - Mean register insertion, SS and FF
     - 250.5, 144.3 ps
     - 249.6, 140.9 ps (-0.9, -3.4: missed)
     - 252.0, 141.8 ps (+1.5, -2.5)
   * - Cells after synthesis, cell area
     - 12,814, 1,932.7 um2
     - 12,713, 1,938.7 um2
     - 13,394, 1,968.5 um2
   * - Utilization
     - 62.8%
     - 62.9%
     - 63.2%
   * - SLVT share, banned cells
     - 7.8%, 0
     - 6.0%, 0
     - 10.0%, 0
   * - IR drop
     - 0.570% (window)
     - 0.24% (window); block 1.73%
     - 0.18% (window); block 1.71%

Every power figure rests on the macros' Liberty, which charges 1.345 pJ an
edge on each clock pin, and on the specification's 12 mW of per-macro
estimates, so it is an estimate. Of revision C's gain of 46.22 mW in the
window, 44.14 mW is the macros' Liberty clock-pin power and 2.08 mW the
standard cells, nearly all of it operand isolation (u_expand's
combinational power 2.09 mW against revision B's 3.46 mW).

The two survivors of sign-off's mutants in the partition and two in the
block change only what a macro reads or its idle pins behind a gate. They
stay within the bars, and the project's bench fails on each (`make
bench-1125c-mutants-test`).
