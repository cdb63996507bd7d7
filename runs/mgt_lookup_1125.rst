=======================================
Lookup partition: 1.125 GHz grade
=======================================

The grade's partition is implemented in full on the updated kit from
synthesis on, in ``build/mgt_lookup_1125`` (``make mgt_lookup_1125-final``),
at 888.89 ps, with release 1.0's outline and pins as fixed numbers. Its
sign-off configuration is ``signoff/mgt_lookup_1125.toml``. Each run below
has its row in runs.csv. Slacks are at SS in func; hold at FF.

Trial
=====

mgt_lookup_1125_trial1 synthesized and placed the released RTL with release
1.0's flow settings on the updated kit. Synthesis gave 12,823 cells and
estimated the clock met with 5 ps to spare; the floorplan measured 1,694.6
um2 of cells and 2,387.6 um2 of macros in the fixed 60.318 x 120.960 um core,
56.0% starting utilization (release 1.0: 55.8%). Placement met setup by
+20.5 ps with ideal clocks. ``runs/stage_slack_1125_trial_mgt_lookup_placed.txt``
has the slack of every stage (``scripts/stage_slack.tcl``); the least are
E5's run-decoder OR (+20.5 ps) and prefix counts (+42.9 ps), then E5's other
registers (+47.5 ps), E6 (+97.8 ps) and E2 (+101.3 ps). The scan ports had
+70.9 ps in and +59.9 ps out at the first budgets (700 and 650 ps). No stage
was negative, so no RTL was changed (*Sacele-MGT specification*, section
Trial and pipe).

Routing
=======

* mgt_lookup_1125_route1, release 1.0's settings: global routing left
  2,305 gcell edges over the adjusted capacity (M3 1,316 and M5 1,014 tracks,
  against 614 edges in release 1.0's run), and the router left 227 markers
  after two rounds, 186 of them end-of-line faults, most on M2, all between
  x = 20 and 40 um and y = 35 and 45 um, in the E5 logic. The fill first
  stopped on odd gaps, since every filler of the updated kit is an even
  number of sites wide, until the three-site tap filler was allowed.
* route2: a density addon of 0.20 (target 0.57 against 0.80) spread the
  cells over the whole core but left 2,086 edges and 192 markers in the same
  place: the cells' pins, not the wires' total, were the problem.
* route3: a site of padding on each side of every cell in global and
  detailed placement. Global routing left 555 edges, the route was clean in
  three rounds and the flow's final setup was +6.5 ps.

Sign-off and margins
====================

* mgt_lookup_1125_try1 (route3's layout): every check passed but record,
  with +6.0 ps of setup and +6.8 ps of hold.
* margin1 (a trial build): repair margins of 15 ps for setup and hold left
  hold at a chain's first flop 25 ps short at SS. The scan_in budget of
  700 ps, counted from the mean register arrival, and the later clock of
  that gated flop left the scan input between 64 and 90 ps of delay at SS,
  too narrow for repair. With 640 ps it passed (+13.8 ps in the flow).
* mgt_lookup_1125_full1: scan budgets 640 and 650 ps, margins 15 ps:
  +22.0 ps setup and +13.4 ps hold.
* The strip run measured on the grade's top (run strip_run1: 185.9 ps in,
  209.4 ps out) set the budgets to 660 and 640 ps. Hold at the scan inputs'
  first flops then has less room (repair: RSZ-0064 within its margin).
* The final layout places every pin where release 1.0's routed partition
  has it (``flow/mgt_lookup_1125/pins_1_0.tcl``).

Result
======

mgt_lookup_1125_record (commit 6d350e3): SIGNOFF PASS with 28 checks, the
record written. Setup +26.3 ps at SS (scan_in[3] into
u_dense.parity_bits[181], through the hold buffers of a chain's first
flop), hold +7.0 ps at FF (a scan input too); the worst register-to-register
path has +62.0 ps (E4 into E5's prefix counts) and the worst crossing
+37.5 ps (tw_sel[0] into u_table_write), ``runs/paths_mgt_lookup_1125.txt``. Shift setup
+6.65 ns. Cell area 1,904.7 um2, 62.3% of the core at sign-off (58.8%
placed, without taps and fill), IR drop 0.569%, power 69.9 mW on the
workload at TT, mutants 29 of 30 and 19 of 20, coverage 100% of lines and
branches, 0 DRC and router markers. At global route on the closed layout
every stage keeps positive slack, E5's run-decoder OR the least (+31.1 ps;
``runs/stage_slack_1125_mgt_lookup_global_route.txt``).
