=========================
Sacele-MGT design review
=========================

The plan was reviewed against the block's targets before design work began.
Each finding is a concrete case worked through the plan that fails, and each
was fixed in the plan. R1 to R13 come from the first review and S1 to S4 from
a second reading of the fixed plan. F1 to F4 come from the review of the
first full pass, before the kit update's ECO, G1 to G5 from the review
of the plan for the 1.125 GHz grade, M1 to M5 from the review of the
plan for revision B's spare cells and its metal-only ECO, and P1 to P4 from
the review of the plan for revision C's power recovery. Every fix is part of *Sacele-MGT
specification* and *Sacele-MGT interface*. The last column names the
testbench run (formats to idle), the landing check (floorplan-check,
mgt_lookup-check, early-top, reset-sim, function-lookup and function-top for
the mutants) or the sign-off run that covers the case.

All ten testbench runs and every check of both levels passed in their
sign-off runs (mgt_lookup_record3 and mgt_top_record), and flat timing of
the block passed in both modes at both corners (run flat_timing1).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 56% the partition core is 65.4 x 130.8 um (2,400 um2 of cells and
       2,388 um2 of macros), but a column of three 128x64 macros and one
       64x64 is 128.8 um before halos, so the macros did not fit.
     - high
     - Columns of ptr and two record banks (100.8 um plus halos), and the
       three dense macros in a row along the north edge between them.
     - floorplan-check (macro places, keep-outs, utilization) and
       mgt_lookup-check (illegal macros), at N_RUN = 12 only
   * - R2
     - A 40 ps macro clock advance set at SS shrinks to about 23 ps at FF,
       while the single macro view keeps its 50 ps hold, leaving about
       -10 ps on an address from a scan flop.
     - high
     - A clock branch of its own for the macros, at least 40 ps ahead of
       the registers at FF.
     - Partition hold at FF, +6.3 ps with 54 to 63 ps of advance
       (mgt_lookup_record3). Top hold +7.3 ps (mgt_top_record), flat
       timing hold +2.7 ps at FF (flat_timing1)
   * - R3
     - With VDD and VSS bumps alternating on one 50 um lattice, each rail had
       one bump per 5,000 um2, and the top's share of the IR limit was too
       small for the current it carries, while the partition needed far
       less than its share.
     - high
     - 0.7% in the partition and 2.3% in the top, each rail on its own
       50 um lattice, each bump fed over its pad.
     - Partition ir, 0.541% (mgt_lookup_record3). Top ir, 1.91% on VDD and
       1.86% on VSS (mgt_top_record)
   * - R4
     - A reset on every flop costs about 2,400 gates on D in a pipe (about
       9%), pushing out about two run decoders, and most of those resets
       cannot be observed.
     - medium
     - Reset only control state and the output registers.
     - Synthesis, 12,571 cells (mgt_lookup_record3). Mutants in
       function-lookup and function-top (passed in mgt_lookup_record3 and
       mgt_top_record)
   * - R5
     - Four 1:2 partitions in a row are already 2.1:1, and the north strip
       must clear the 46.8 um master dense macro, so the block cannot reach
       2:1.
     - medium
     - None within the arrangement the specification fixes. The aspect
       (1.43:1) is reported as a miss with this cause.
     - The top's outline script prints the aspect, and the floorplan check
       reports it as a miss on the routed top (targets-check). CI's
       floorplan-check runs on the partition only
   * - R6
     - A lookup in cycle n and none in n+1 left lookup n's 209 bits on the
       mask outputs in cycle n+10 with valid low, and gated registers never
       saw their reset, so mask<p>_err was unknown after power-up.
     - high
     - Output registers load every cycle with the data ANDed with valid, and
       a register with a reset has it in its gate enable too.
     - idle, reset-sim
   * - R7
     - With records addressed by word the store held 512 records plus 64
       dense rows, so only 576 of 1,024 groups could be non-empty.
     - high
     - Half-word addressing with a 10-bit first half-word and a 3-bit length,
       records of at most seven half-words in at most four banks, capacity
       stated, and the packer reports an overflow.
     - formats, full_table
   * - R8
     - Writing one entry by read-modify-write copied a corrupt master entry
       (group 4) to every copy when the driver changed group 5 in the same
       word. Repairs that always won could starve the driver, and random
       power-up parity did the same.
     - high
     - Whole pointer words from the driver's copy, the slot after each repair
       for a waiting command, duplicate reports dropped, reports for a bad
       master word dropped until it is written, reports off until the driver
       enables them after clear-all.
     - parity, updates
   * - R9
     - Parity injection could land on a background walk write, which the
       walk then repaired, so the test saw nothing.
     - medium
     - Injection applies to the next accepted driver write command, and
       walk_pause stops the walk.
     - parity
   * - R10
     - The dense parity array returned the new bit when a dense word was
       written in the cycle a lookup read it, so the old word failed its
       check and an ordinary update dropped a cell on every link.
     - high
     - The array is read with the same address at the same edge as the dense
       macros.
     - collisions
   * - R11
     - An AXI transfer was accepted at the edge where the cfg reset took
       effect, because ready was still high from its pin register, and the
       transfer and its response were lost.
     - high
     - The synchronized reset clears the ready outputs after their pin
       registers, and from revision D the responses too.
     - cfg_reset
   * - R12
     - A cfg reset during a clear-all (960 words) left the status idle while
       the controller was busy, so the next command was lost or ran on
       changed data.
     - high
     - Status and last result kept in the table controller, each command
       copied at acceptance, SLVERR for a command while busy.
     - cfg_reset
   * - R13
     - A core reset between the master write and the copies' write left a
       copy stale with good parity, which no check can find, since the reset
       reaches the partitions after the top.
     - high
     - After every core reset the scrubber copies every word from the
       master, and STATUS.syncing reads 1 until it ends.
     - core_reset
   * - S1
     - An asynchronously asserted reset could reach synchronous reset inputs,
       clock-gate enables and the AXI ready outputs inside their setup
       window.
     - high
     - Three-flop synchronizers on each reset, fully synchronous, and the
       ready outputs (from revision D every s_axi output) cleared by the
       synchronized reset flop.
     - reset-sim, core_reset, cfg_reset, early-top (reset constraints),
       partition setup and hold (mgt_lookup_record3), top crossings
       (mgt_top_record)
   * - S2
     - A driver command served during the synchronizing pass could read a
       copy word not yet synchronized, or be overwritten by the pass with a
       stale value.
     - high
     - Commands are accepted during the pass and held until it ends.
     - core_reset, collisions
   * - S3
     - A command waiting behind a repair could be written with the next
       command's data, since the driver saw it as finished and rewrote the
       data registers.
     - high
     - busy means a driver command is outstanding, and the holding register
       takes the command and its data before the OKAY response.
     - parity, updates
   * - S4
     - Headers sent just after core_rst_n rose were silently lost, because no
       document said from which edge they are taken.
     - high
     - Headers are accepted from edge R+5, and a header is tested in exactly
       that cycle.
     - core_reset
   * - F1
     - scan_en was timed in no sign-off mode. Both modes held it by case
       analysis and only the layout's own mode gave it a ten-cycle
       multicycle path, so the scan-enable tree (about 1,500 scan flops and
       the clock gates' test enables in a partition, 3,600 in the top) was
       never checked at the tester's 100 MHz.
     - medium
     - The shift mode times scan_en as an input on the 10 ns clock and holds
       only test_mode. The frozen layouts meet it (setup +6.59 ns and
       +5.59 ns at SS).
     - runs scan_en_lookup and scan_en_top, the shift mode of every sign-off
       run, flat timing in shift
   * - F2
     - Three mutants survived (the top's u_lookup2 pointer_read[1] stuck at
       1, and in the partition pointer_read[0] stuck at 1 and entry_dense
       stuck at 1). Each only adds macro reads, which no port shows.
     - medium
     - The specification says when each macro is read, and the bench checks
       every pipe macro's read enable against it. Sign-off's bench may not
       reach inside the design, so the check runs in the project's own bench
       runs, and sign-off's mutant runs still count those mutants.
     - make macro-reads-test (three RTL copies with a read enable forced
       high fail, the RTL passes); tb/run.sh and the four-state runs
   * - F3
     - The run records named no worst path, so it was not clear where the
       margin went.
     - low
     - scripts/worst_paths.py writes the worst func setup path at SS and hold
       path at FF of a sign-off run, and the records carry them for each
       level, frozen and ECO'd.
     - runs/paths_*.txt (frozen and ECO'd, both levels)
   * - F4
     - Flat hold at FF was +2.7 ps on the frozen design against +6.3 ps in
       the partition alone, and the ECO changes every wire's load.
     - medium
     - The partition's ECO repairs hold to a 12 ps margin (+13.1 ps at FF
       after the ECO), and flat timing runs on the ECO'd design too. Flat
       hold there is +3.0 ps, on hdr2_group[8] into u_lookup2's ingress
       register: the header port's zero minimum delay against the
       partition's later clock, not a path inside the partition.
     - make flat-timing-eco (run flat_timing_eco1)
   * - G1
     - The top's worst functional path had no budget and no lever:
       scan_in[14] across the north strip into u_lookup3's scan input had
       +19.9 ps at 941.18 ps, 216 ps of it the strip, so about -32 ps at
       888.89 ps. The partition's 470 ps scan-port budget copied the block
       pin's figure and left the strip nothing.
     - high
     - The partition's scan budgets are the block pins' plus the run across
       the strip measured on the grade's routed top (660 ps in, 640 ps out;
       specification, section Partition budgets of the 1.125 GHz grade).
       The strip's 32 scan nets get planned repeaters, fixed before
       placement. The chains' ends stay where the stitching by place puts
       them, at most 49.7 um and 57.9 um from their pins (release 1.0: 72.5
       and 78.8 um), since the grade keeps release 1.0's pins; that part of
       the fix is not done.
     - scripts/strip_run.tcl on mgt_top_1125_record (179.6 ps in,
       175.6 ps out, runs strip_run1 and strip_run2); sign-off slack of
       mgt_top_1125 (+30.9 ps, scan_in[15] into u_lookup3) and flat timing
       (make flat-timing-1125); runs/paths_mgt_top_1125.txt
   * - G2
     - A fresh implementation does not win back the ECO's cost, so the same
       flow lands near -21 ps in the partition.
     - high
     - A trial at 888.89 ps synthesized and placed the released RTL on the
       updated kit and reported every stage's slack: every stage was
       positive (E5's run-decoder OR +20.5 ps, prefix counts +42.9 ps, E6
       +97.8 ps), so no RTL was changed. The closed partition keeps
       +26.3 ps of setup at SS.
     - run mgt_lookup_1125_trial1 and make stage-slack-1125 (specification,
       section Trial and pipe); sign-off of mgt_lookup_1125
   * - G3
     - The floorplan script derives the die from the synthesized area, so a
       faster grade would move the die, the pins and the partition pitch.
     - high
     - The grade takes release 1.0's die and core as fixed numbers and
       release 1.0's pins as placed. Its starting utilization was measured
       (56.0% against 55.8%). The padding that the router needed was judged
       at global route (overflow from 2,305 edges to 341).
     - make targets-check-1125 (outline_fixed, pins), floorplan-check-1125
       in CI; runs mgt_lookup_1125_route1 to route3
   * - G4
     - A parameter cannot carry a partition change, and the SDCs and design
       files hold 941.18 ps and the port budgets as fixed numbers.
     - medium
     - The grade has its own constraints, design files, layout settings and
       sign-off configurations, and would have its own RTL files in
       rtl/grade_1125. Shared scripts changed only where release 1.0's
       commands stay the same.
     - release 1.0 rebuilt in the release 1.1 run, the ECO'd partition's DEF
       byte for byte release 1.0's
   * - G5
     - The time accounting left out flat timing (+23.9 ps at 941.18 ps) and
       the cfg_clk ports, which lose 105 ps.
     - medium
     - Flat timing of the grade runs in func and shift at SS and FF, and
       the trial's record gives the crossings and the cfg_clk paths. The
       cfg_clk gate's enable, short at the first top, gets its clock
       delayed by a buffer; the AXI ports keep about 800 ps.
     - make flat-timing-1125 (func setup +28.8 ps at SS, hold +15.0 ps
       at FF); make stage-slack-1125
   * - M1
     - Spare flops set dont_touch stop the clock tree builder (ODB-0370), so
       with spare flops on the ungated roots neither level of revision B
       gets a clock tree.
     - high
     - Spare gates and tie cells are dont_touch from their placement on.
       The spare flops are dont_touch from the resizer on, free while the
       trees are built, and dont_touch again after them; their chain
       connections keep them meanwhile.
     - the clock tree stage of mgt_lookup_1125b and mgt_top_1125b; make
       spare-report-1125b (35 spare flops on core_clk in the partition, 40
       on core_clk and 12 on cfg_clk at the top, all on their trees)
   * - M2
     - The incremental router moves neighbouring wires and clock trunks
       whatever their wire type, and M6 carries every east-west wire over
       the master SRAM row, so one moved neighbour breaks the held M6 to M9.
     - high
     - The changed nets are routed in a session of their own from revision
       B's DEF with every other net held as special wiring, and only their
       wiring is spliced in. A net with wiring on M6 keeps it and gains a
       branch. Revision B keeps M6 off region west.
     - sign-off frozen of mgt_top_1125b_eco (base_layers and the layers M6
       to M9, V5 to V8); runs/eco_lookup_error_irq.rst
   * - M3
     - The unit regions keep every non-member out, so spares created after
       global placement land outside region west, and the register block's
       inputs near x = 5 um are 28 um from any island.
     - high
     - An island inside a unit region joins that region's group. Region
       west has five islands, three of them at its west edge.
     - make spare-report-1125b (farthest register 15.5 um from an island in
       the partition, 17.0 um at the top); make targets-check-1125b
   * - M4
     - The islands near u_regs cannot hold the patch: the cfg side alone
       needs about 44 gates and 2 cfg_clk flops.
     - high
     - The patch is mapped as a trial onto revision B's synthesized netlist
       before its placement, counting only nets that exist there (47 cells
       on the cfg side, 6 on the core side), and region west's islands
       hold half as much again (125 gates, 10 AO22, 12 cfg_clk flops).
     - make eco-irq-trial; runs/revision_b.rst (trial);
       runs/eco_lookup_error_irq.rst (spares used and left per island)
   * - M5
     - A patch written from mask<p>_err fails the top's equivalence proof,
       where the partitions are black boxes, and the plan named the
       revision cell u_axi_regs/u_revision, which matches nothing.
     - medium
     - The event comes from the error-report registers (report_valid_q),
       held one to one to mask<p>_err by a check in the patched testbench;
       the cell is u_regs/u_revision.
     - sign-off equiv and rtl of mgt_top_1125b_eco; make bench-1125b-eco
       (the check runs in every run there, under MGT_REPORT_CHECK; the
       sign-off bench cannot reach into the design, so it runs without it)
   * - P1
     - The plan's measures cannot reach its target. Each of the nine macros
       has its read and write clock pins on the ungated core_clk, and the
       kit's Liberty charges 1.345 pJ on every edge of each, whatever the
       enables: 18 pins at 2.69 pJ a cycle is 54.5 mW at 1.125 GHz, beside
       the specification's fixed 12 mW of macro estimates. The standard cells
       hold too little for a 10% cut by gating the expanders alone, and the
       fetch stage's body register is shared by the record and dense
       formats, so there is little to split.
     - high
     - The profile comes first. The macro clocks are the first measure: each
       clock pin is gated by its own macro's enable through the clock-gate
       wrapper. Splitting the expanders is dropped as a planned measure; the
       run decoders and the bitmap's prefix counts are isolated by format
       instead, once the profile of the gated partition showed the mask
       expansion as the largest unit of the standard cells.
     - runs/power_profile_1125b_window.txt (by group and macro); sign-off
       power of mgt_lookup_1125c; runs/power_stages_1125c.txt
   * - P2
     - The measured figure is mostly idle. The workload run lasts 32,368
       cycles and lookups run in about 3,000 of them, so a whole-run average
       scales a gain in the lookup cycles by about 0.09.
     - high
     - Revision C's configurations measure in the traffic window ([power]
       from_ns and to_ns), revision B is measured in the same window by a run
       of its own, and the target is set on the window: at most 75% of
       revision B's. The whole-run figure is kept beside it.
     - make traffic-window and traffic-window-test; make power-1125b
       (signoff/measure); sign-off power of mgt_lookup_1125c; make power-1125c
       (whole run)
   * - P3
     - A 10 ps tolerance on the partition's insertion delay exceeds the frozen
       top's flat hold margin of +5.1 ps at FF: 62% of the block's registers
       are in the partitions, so a partition tree 10 ps shorter moves the mean
       about 6 ps and fails flat hold on link_up into u_link_in, and nothing
       can be repaired in a top frozen on every layer.
     - high
     - Revision B's clock root cell is kept, the mean register insertion
       delay stays within 3 ps of revision B's at SS and FF, the port arcs are
       listed beside revision B's views, and a tree setting is accepted only
       when flat timing at SS and FF passes on the post-CTS partition under
       the ECO'd top. The macro gates take the place of the buffer beside
       each macro, so the register tree's delay from the port is unchanged.
     - make insertion-delay-1125c, flat-timing-1125c-cts, flat-timing-1125c,
       clock-report-1125c and view-arcs-1125c
   * - P4
     - The plan listed a mutant bar missed by power-enable mutants as
       pending, but a pending row gives SIGNOFF OPEN, which the release bars
       refuse.
     - medium
     - The clause is dropped: a survivor gets a better test outside the
       locked files, or stays within the bars.
     - sign-off mutants of mgt_lookup_1125c; make bench-1125c-mutants-test
       (the project's bench fails on six mutants of the enables and the
       isolation)
