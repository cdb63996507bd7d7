=============================
Sacele-MGT integration notes
=============================

Sacele-MGT (mgt_top) is a hard block of 269.298 x 188.190 um that the chip
places once. Inside it the lookup partition mgt_lookup (62.478 x 123.120 um)
is hardened once and placed four times, as u_lookup0 to u_lookup3 from west
to east, in a row along the south edge with 5.01 um channels between them.
The top's logic and its four master SRAMs fill a 55.08 um strip along the
north edge. Headers come in at the south under their pipe, masks go out at
the north above it, and everything else is on the west edge beside the north
strip. The function at the ports is in *Sacele-MGT interface*.

The top routes signals on layers up to M7 and the partitions up to M6, and
M8 and M9 carry power only. The outline, pins and macro placement are the same
in the frozen and the ECO'd databases.

Ports
=====

Budgets count from the mean clock arrival at the block's registers. An input
budget is the latest arrival at the pin, and an output budget is the time
the chip needs after the pin before the next capturing edge. Every minimum
delay is 0. The block's constraints assume every input is driven by
BUFx2_ASAP7_75t_R and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 32 14 12 14 14

   * - Interface
     - Ports (p = 0 to 3)
     - Edge, layer
     - Clock
     - Input (ps)
     - Output (ps)
   * - Headers
     - hdr<p>_valid, hdr<p>_group, hdr<p>_tag (108 pins), under
       u_lookup<p>
     - South, M5
     - core_clk
     - 376
     -
   * - Masks
     - mask<p>_valid, mask<p>_tag, mask<p>_links, mask<p>_err (840 pins),
       above u_lookup<p>
     - North, M5
     - core_clk
     -
     - 423
   * - Link status
     - link_up
     - West, M4
     - core_clk
     - 470
     -
   * - Clock phase
     - cfg_phase
     - West, M4
     - core_clk
     - 470
     -
   * - AXI4-Lite
     - s_axi_*
     - West, M4
     - cfg_clk
     - 940
     - 940
   * - Interrupt
     - irq
     - West, M4
     - cfg_clk
     -
     - 940
   * - Scan and test
     - scan_en, test_mode, scan_in, scan_out
     - West, M4
     - core_clk
     - 470
     - 423
   * - Resets
     - core_rst_n, cfg_rst_n
     - West, M4
     - none
     - 470 to the first flop
     -
   * - Clock
     - core_clk
     - West, M4
     -
     -
     -

The west edge holds 349 pins. In shift mode (core_clk at 10 ns,
test_mode = 1) every port has 3,000 ps in and out, scan_en included, which
the tester switches between shift and capture on that clock. Every interface is
registered at the pins, and every data output is 0 while its valid is low.
Every s_axi output passes one AND gate after its pin register, inside the
940 ps budget. The gate's other input is the synchronized cfg reset, which
holds the output at 0 in a cfg reset as *Sacele-MGT interface*, section
Configuration reset, gives.

The latency from a header at the pins to its mask at the pins is 9 core_clk
cycles, against the specification's limit of 12, and each pipe takes one
header every cycle.

Clocks
======

core_clk is the only clock pin (1.0625 GHz, 941.18 ps). It enters at the west
edge at the end of the north strip. The top's tree drives the four partition
clock pins, the top's registers and the cfg_clk gate, and each partition
builds its own tree from its pin. The block's Liberty views give the
insertion delay from the pin to the registers.

cfg_clk is made inside, by a clock gate on core_clk whose enable is the
cfg_phase pin. The chip's clock controller must drive cfg_phase exactly as it
does for every other block on cfg_clk, high in every second core_clk cycle,
so that our cfg_clk edges fall on the same core_clk edges as the chip's.
cfg_phase is timed as a core_clk input and goes straight to the gate's enable
latch. The AXI4-Lite ports and irq are timed on cfg_clk (1,882.36 ps), which
the block's constraints declare as a divide-by-2 clock at the gate output.
There are no asynchronous clocks, and every crossing between cfg_clk and
core_clk is synchronous and timed. In test mode (test_mode = 1) the gate is
held open, cfg_clk is core_clk, and every flop is on one tree.

Insertion delay and skew
------------------------

The table gives the core_clk arrival at the clock pins of each group, with
both levels read flat (each partition's netlist and SPEF under its instance
name) in the func mode. Each pin is taken midway between its early and late
rising arrival, which is how the constraints count the port budgets, so the
5% OCV derate drops out. A cell gives the mean arrival and, after the slash,
the skew (latest minus earliest) in ps. The partition pins are timed at the
two buffers that each pin feeds, since a hierarchical pin has no timing node
of its own. The figures come from scripts/clock_report.tcl (`make
clock-report`), on the layouts and extractions of the frozen runs mgt_top_record2 and
mgt_lookup_record4 and the ECO'd runs mgt_top_eco_record and
mgt_lookup_eco_record, with the logs in build/clock_report. The TT figures are in the same logs.

.. list-table::
   :header-rows: 1
   :widths: 26 8 16 16 16 16

   * - Clock pins
     - Pins
     - Frozen, SS
     - ECO'd, SS
     - Frozen, FF
     - ECO'd, FF
   * - Top registers on core_clk
     - 3,309
     - 433.7 / 39.2
     - 439.3 / 42.6
     - 265.2 / 25.5
     - 268.4 / 25.6
   * - Top registers on cfg_clk
     - 328
     - 473.5 / 42.0
     - 477.6 / 42.5
     - 269.7 / 20.7
     - 272.2 / 21.1
   * - u_lookup0 registers
     - 1,479
     - 408.9 / 16.6
     - 416.2 / 18.2
     - 251.7 / 19.2
     - 256.2 / 20.0
   * - u_lookup1 registers
     - 1,479
     - 402.9 / 16.6
     - 409.4 / 18.2
     - 246.0 / 19.2
     - 250.1 / 20.0
   * - u_lookup2 registers
     - 1,479
     - 442.5 / 16.6
     - 452.9 / 18.2
     - 280.2 / 19.2
     - 288.0 / 20.0
   * - u_lookup3 registers
     - 1,479
     - 420.0 / 16.6
     - 428.3 / 18.2
     - 262.0 / 19.2
     - 267.9 / 20.0
   * - All partition registers
     - 5,916
     - 418.6 / 56.3
     - 426.7 / 61.7
     - 260.0 / 53.4
     - 265.5 / 58.0
   * - u_lookup0/core_clk
     - 1
     - 194.9
     - 197.8
     - 123.1
     - 125.1
   * - u_lookup1/core_clk
     - 1
     - 189.4
     - 191.6
     - 117.7
     - 119.3
   * - u_lookup2/core_clk
     - 1
     - 224.3
     - 229.9
     - 149.0
     - 154.1
   * - u_lookup3/core_clk
     - 1
     - 206.0
     - 210.1
     - 133.5
     - 136.8
   * - u_lookup0 macros (rclk, wclk)
     - 18
     - 308.6 / 12.8
     - 312.8 / 12.9
     - 191.8 / 9.4
     - 194.4 / 9.4
   * - u_lookup1 macros
     - 18
     - 302.5 / 12.8
     - 305.8 / 12.9
     - 186.1 / 9.4
     - 188.2 / 9.4
   * - u_lookup2 macros
     - 18
     - 342.8 / 12.8
     - 350.1 / 12.9
     - 220.7 / 9.4
     - 226.7 / 9.4
   * - u_lookup3 macros
     - 18
     - 319.7 / 12.8
     - 324.8 / 12.9
     - 202.1 / 9.4
     - 206.1 / 9.4
   * - Master SRAMs (clk)
     - 4
     - 238.4 / 36.6
     - 241.7 / 36.3
     - 155.4 / 28.8
     - 157.9 / 28.7

Each partition adds 214 to 218 ps from its pin to its registers at SS and
128 to 131 ps at FF (u_lookup0 at SS: 408.9 - 194.9 = 214.0 ps). The
partition's own sign-off run gives 258.6 ps at SS because its constraints
drive the clock pin from BUFx2_ASAP7_75t_R, where the block drives it from
the top's tree. The top's tree does not balance the four partition pins. They
arrive up to 35 ps apart at SS (u_lookup1 first, u_lookup2 last), so the
skew over every core_clk register in the block is 59.1 ps at SS and 53.4 ps
at FF (frozen), and 61.7 ps and 58.0 ps (ECO'd). The crossings between the
levels are timed flat with this skew in place (`make flat-timing`). The table
macros are clocked about 100 ps ahead of their partition's registers at SS
and 60 ps at FF, and the master SRAMs about 195 ps and 110 ps ahead of the
top's, as *Sacele-MGT specification*, section Macro clock advance, describes.

Resets
======

core_rst_n and cfg_rst_n are asynchronous, active low, and each is
synchronized inside by three flops on its own clock. They only need to reach
the first synchronizer flop, and they are not hold-checked. Each must be low
for at least 4 edges of its own clock (core_clk for core_rst_n, cfg_clk for
cfg_rst_n). Either may be applied alone, and the tables keep their contents
through both.

If R is the first core_clk edge at which core_rst_n is sampled high, the
first header accepted is the one sampled at edge R+5. Headers sampled from
five edges before the reset is first sampled until edge R+4 are dropped.
After a core reset the block spends about 960 core cycles copying its
tables to the partitions, and lookups of a word that was being written when
the reset came may return the old word until then. What the AXI4-Lite port
does in a cfg reset is in *Sacele-MGT interface*, section Configuration reset.

At power-up both resets must be asserted together. The driver then clears
the tables before any lookup is sent, as *Sacele-MGT interface*, section
Power-up, describes.

Power
=====

The block has one supply, VDD and VSS, with straps on M7, M8 and M9 over the
whole block and its supply pins on M9. The block's static IR analysis feeds it
from bumps: each rail on its own 50 um lattice, VDD bumps at multiples of
50 um from the block origin and VSS bumps offset by 25 um in both directions,
each fed over its pad on the M9 straps. The chip's bump map must match this
over the block, or the block's IR figures do not hold.

The specification allows 3% static drop per rail. The drops of the two
levels add, so 0.7% is given to each partition, measured from its own supply
pins, and 2.3% to the top, measured from the bumps to the partition pins and
the top's own cells. Drop in the chip's package and bumps is not included.
The analysis takes each SRAM at the specification's figure (128x64 register
file 1.5 mW, 64x64 1.0 mW, 256x64 2.0 mW, 64x256 3.0 mW, 57 mW for the 40
macros) and the cells at the activity of the testbench's workload run.

.. list-table::
   :header-rows: 1
   :widths: 22 14 26 38

   * - Level
     - IR budget
     - IR drop, VDD and VSS
     - Power on the workload (TT)
   * - mgt_lookup
     - 0.7%
     - 0.541%, 0.533%
     - 66.58 mW for each copy
   * - mgt_top
     - 2.3%
     - 1.915%, 1.862%
     - 292.2 mW for the whole block, each partition counted at 66.58 mW
   * - Block, worst case
     - 3%
     - 2.456%
     -

These are the frozen runs mgt_lookup_record4 and mgt_top_record2, and the
ECO'd runs give 0.541% and 1.916% for VDD. The block's worst
case adds the top's worst drop to the partition's, although the two do not
fall at the same place.

Scan
====

The block has full scan with 22 chains, all shifted on core_clk at up to
100 MHz with scan_en = 1 and test_mode = 1. Every clock gate's test enable is
scan_en, except the cfg_clk gate, which test_mode holds open. The resets are
synchronous, so the tester holds core_rst_n and cfg_rst_n high.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Block ports
     - Chains
     - Length
   * - scan_in[4p+3:4p], scan_out[4p+3:4p]
     - Chains 0 to 3 of partition u_lookup<p>, bit 4p+k to chain k
     - 369 or 370 flops
   * - scan_in[21:16], scan_out[21:16]
     - The top's own chains 0 to 5
     - 605 or 606 flops

Chains are stitched in layout, so the RTL ties scan_out to 0 and only the
netlists carry the chains. The six flops of the two reset synchronizers are
in no chain.

Kit update
==========

We close the block first on the ASAP7 kit as installed and freeze that
database. The foundry's yield review then updates the kit in two ways,
applied by script at build time:

* every fractional-drive cell (the xp33, xp5 and xp67 variants) is banned in
  all three Vts, and so is every SLVT flop,
* wire capacitance on M1 to M5 rises by 12%, in both the layer RC and the
  extraction.

The ECO'd database must hold no banned instance at any level and keeps the
outline, pins and macro placement of the frozen one, so the chip floorplan
does not change. Synthesis and the layout flow already leave out the
fractional-drive cells and SLVT flops, so the ECO mainly refills the one-site
gaps that only the banned FILLERxp5 could fill and repairs timing on the
slower wires. The table compares the sign-off reports of the frozen runs
(mgt_lookup_record4, mgt_top_record2) with those of the ECO'd runs
(mgt_lookup_eco_record, mgt_top_eco_record). Slack is the worst over both modes
and the three corners, and the clock latency is the mean register arrival of
the level's latest clock at SS, with the level timed alone.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - mgt_lookup, frozen
     - mgt_lookup, ECO'd
     - mgt_top, frozen
     - mgt_top, ECO'd
   * - Setup slack (ps)
     - +47.2
     - +31.1
     - +33.1
     - +19.9
   * - Hold slack (ps)
     - +6.3
     - +13.1
     - +7.3
     - +5.9
   * - Cell area (um2)
     - 1,883.9
     - 1,885.0
     - 2,434.0
     - 2,538.2
   * - Power on the workload (mW)
     - 66.58
     - 66.62
     - 292.2
     - 292.4
   * - IR drop, VDD (%)
     - 0.541
     - 0.541
     - 1.915
     - 1.916
   * - Clock latency (ps)
     - 258.6
     - 264.6
     - 473.5
     - 477.6

The kit update costs 16 ps of setup slack in the partition and 13 ps in the
top, 5 to 10 ps of insertion delay at SS and up to 5 ps of skew (see
`Insertion delay and skew`_), 104 um2 of cells in the top (4.3%), and almost
no power. Both ECO'd runs gave SIGNOFF PASS.

The ECO'd views must be used only with the updated kit, and the frozen views
only with the kit as installed. The SLVT share stays at or below 28% of cells
at every level in both.

Estimates
=========

The SRAM and register-file macros have a single typical view, which every
corner uses. Figures that rest on it are estimates: the power and IR drop of
both levels, every slack on a path that starts or ends at a macro (these get
twice the OCV derate), and the clock arrivals at the macro clock pins, whose
load is the same at every corner.

Hand-off views
==============

`make handoff` writes the views of the frozen database into
build/handoff/frozen/<level>, those of the ECO'd database into
build/handoff/eco/<level> and those of the 1.125 GHz grade into
build/handoff/1125/<level>, for the levels mgt_lookup and mgt_top (see The
1.125 GHz grade for which go with which kit).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - <level>.gds
     - Merged layout. mgt_top's holds the four partitions and the macros
   * - <level>.lef
     - Abstract with pins, obstructions on the routing layers and the power
       pins
   * - <level>_slow.lib, <level>_typical.lib, <level>_fast.lib
     - Timing models at SS (0.63 V, 100 C), TT and FF, each written in a
       session of its own from the level's constraints without
       set_driving_cell, so that the chip's drivers set the input slews.
       scan_en and test_mode are left free, so the models carry the
       functional and the shift arcs
   * - <level>.v
     - Netlist, scan stitched. mgt_top's instantiates u_lookup0 to u_lookup3
       as mgt_lookup
   * - <level>_SS.spef, <level>_TT.spef, <level>_FF.spef
     - Extracted parasitics of each corner
   * - <level>_func.sdc, <level>_shift.sdc
     - Constraints of each mode, as the level's sign-off run read them
   * - <level>.sdc
     - Source constraints, which select the mode by SIGNOFF_MODE
   * - pins.tcl
     - Pin placement script of the level

The run records are handed over with them.

The 1.125 GHz grade
===================

The faster grade (*Sacele-MGT specification*, section Speed grade
1.125 GHz) is a drop-in for the same chip floorplan: the same ports, pin
sides, pin shapes and places, pin order and outlines as release 1.0 at both
levels (``make targets-check-1125`` compares every pin with release 1.0's),
the same port budgets in ns, the same register map and cycle behaviour at
the pins, and latency 9 core cycles. core_clk is 888.89 ps and cfg_clk
1,777.78 ps, divided by two as before; scan shift stays at 10 ns. The
figures below come from the grade's recorded runs mgt_lookup_1125_record and
mgt_top_1125_record (commit 6d350e3) and the project's checks on their
layouts.

Views by grade and kit
----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 22 26 24

   * - Views
     - Grade
     - Kit
     - Folder
   * - Frozen release 1.0
     - 1.0625 GHz
     - as installed
     - build/handoff/frozen/<level>
   * - ECO'd release 1.0
     - 1.0625 GHz
     - updated (build/kit)
     - build/handoff/eco/<level>
   * - Release 1.1 grade
     - 1.125 GHz
     - updated (build/kit)
     - build/handoff/1125/<level>

Each folder holds the files of the table in Hand-off views. The ECO'd and
the 1.125 GHz views go with the updated kit's Liberty, LEF and GDS alone,
since their layouts hold no banned cell and were extracted with its +12%
wire capacitance. The frozen views go with the kit as installed. The two
grades' views must not be mixed within one block: the top's timing views
were written against its own grade's partition.

Clock insertion and skew at 1.125 GHz
-------------------------------------

Read flat as in Insertion delay and skew (``make clock-report``, logs
build/clock_report/1125_SS.log and 1125_FF.log); mean arrival and, after
the slash, skew in ps. The top's tree aims each partition clock pin at the
top's mean register arrival less the partition's longest clock tree path,
so the partitions' registers are clocked with the top's.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Clock pins
     - Pins
     - 1.125 GHz, SS
     - ECO'd 1.0, SS
     - 1.125 GHz, FF
     - ECO'd 1.0, FF
   * - Top registers on core_clk
     - 3,309
     - 419.9 / 38.1
     - 439.3 / 42.6
     - 250.9 / 19.6
     - 268.4 / 25.6
   * - Top registers on cfg_clk
     - 328
     - 510.1 / 49.2
     - 477.6 / 42.5
     - 291.2 / 26.4
     - 272.2 / 21.1
   * - All partition registers
     - 5,916
     - 420.5 / 19.7
     - 426.7 / 61.7
     - 258.1 / 28.1
     - 265.5 / 58.0
   * - u_lookup0/core_clk
     - 1
     - 209.5
     - 197.8
     - 130.3
     - 125.1
   * - u_lookup1/core_clk
     - 1
     - 215.9
     - 191.6
     - 131.7
     - 119.3
   * - u_lookup2/core_clk
     - 1
     - 213.1
     - 229.9
     - 133.0
     - 154.1
   * - u_lookup3/core_clk
     - 1
     - 217.9
     - 210.1
     - 140.0
     - 136.8
   * - Master SRAMs (clk)
     - 4
     - 234.8 / 39.5
     - 241.7 / 36.3
     - 157.5 / 31.0
     - 157.9 / 28.7

The four partition pins arrive within 8.4 ps of each other at SS and 9.7 ps
at FF (release 1.0 ECO'd: 38.3 and 34.8 ps). The skew over every core_clk
register of the block, top and partitions together, is 38.1 ps at SS
(401.8 to 439.9 ps) and 35.4 ps at FF (240.7 to 276.1 ps), against 61.7 and
58.0 ps in release 1.0. cfg_clk comes about 90 ps after core_clk's mean at
SS: the grade delays the cfg_clk gate's clock by one buffer so that its
enable cfg_phase meets setup, and the crossings between the two clocks are
timed with that skew in place (flat timing func +28.8 ps at SS).

Power and IR at 1.125 GHz
-------------------------

On the testbench's workload at 888.89 ps, the TT power is 69.9 mW for each
partition copy and 306.7 mW for the whole block (release 1.0 ECO'd: 66.6 and
292.4 mW). The static IR drop is 0.569% in the partition against its 0.7%
and 2.01% at the top against its 2.3%, with the same bump lattice as
release 1.0, so the block's worst case adds up to 2.58% of the 3%.

Revision B and its metal-only ECO (release 1.2)
===============================================

The tape-out database of the 1.125 GHz grade is now revision B's
(build/handoff/1125b/<level>), which keeps release 1.1's ports, pins,
outlines, budgets and register map and reads ID 0x4D47_5401. The ECO'd top
(build/handoff/1125b_eco/mgt_top) is revision B's top after the first
metal-only fix, used with revision B's partition, and reads ID 0x4D47_5402.
What the driver sees in each revision is in *Sacele-MGT interface*, section
Revisions: revision 0x02 adds IRQ_STATUS[2] and IRQ_ENABLE[2], the
lookup-error interrupt.

A metal-only fix changes the masks of M1 to M5 and of the vias V1 to V4 at
the top. Base layers, M6 to M9 and V5 to V8 stay as they are, which
sign-off's frozen check holds for the ECO'd top.

Spare islands
-------------

Each island holds one INV and one BUF of x2 and of x4, NAND2, NOR2, AND2,
OR2, XOR2, XNOR2, AO21, OAI21 and AO22, two to four scan flops and a TIEHI
and a TIELO. The top's five islands in region west (w0 to w4) hold more:
two INVx2, two NAND2, three NOR2, six AND2, two OR2, two AO21 and two AO22
each.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level, islands
     - Where
     - Flops
   * - Partition, g00 to g23
     - a grid over the logic between the macro columns, x 16.7, 31.2 and
       45.8 um, y 12, 35, 58 and 81 um
     - 2 each, core_clk
   * - Partition, n0 to n3
     - the north rows beside and between the dense macros, under the scan
       pins
     - 2, 3, 4 and 2, core_clk; they end the four chains
   * - Top, w0 to w4
     - region west: three at its west edge (y 168.5, 176.5, 183.5 um), one
       among the link-status registers and one among the register block's
     - 4, 2, 4 on cfg_clk (chain ends of chains 16 to 20), 2 on core_clk,
       2 on cfg_clk
   * - Top, b0 to b7
     - two in each pipe's band under the strip, y 134.8 um
     - 2 each, core_clk
   * - Top, s00 to s41
     - a grid over the strip, x 47 to 147 um, y 150 and 174 um
     - 2 each, core_clk
   * - Top, h0
     - the south band beside the partitions' reset register
     - 2, core_clk

``make spare-report-1125b`` lists each island's cells by function and what
is left after the ECO; runs/mgt_lookup_1125b_spares.png and
runs/mgt_top_1125b_spares.png mark them.

Revision C (release 1.3)
========================

Revision C is a new partition under the same top. The chip keeps the ECO'd
revision B top's masks (its DEF is unchanged byte for byte) and takes four
copies of revision C's partition, whose masks are all new. The top's
outline, pins, budgets, register map and ID (0x4D47_5402) stay as in the
ECO'd revision B, so the driver needs nothing new. Revision C's block
(build/handoff/1125c/mgt_top with build/handoff/1125c/mgt_lookup) is
release 1.3.

The partition's abstract is revision B's, its clock pin drives the same two
cells, and every port but mask_tag[4] has revision B's cell beside it,
within 10 um of its pin, so that the top's nets see revision B's pin loads
(inputs within 1 fF). Its mean register insertion delay is 1.3 ps later at
SS and 2.7 ps earlier at FF than revision B's, within the specification's
3 ps. In the traffic window each partition draws 31.7 mW at TT against
revision B's 77.9 mW; these are estimates that rest on the macros' Liberty
and the per-macro estimates. Inside the partition the run decoders and the
bitmap's prefix counts are isolated by format, which changes nothing at the
ports.

Revision D (tape-out database)
==============================

Revision D's top is a new layout of the block top over revision C's
partition, with three repairs of the top's RTL. The tape-out database of the
grade is revision D's block: build/handoff/1125d/mgt_top with four copies of
build/handoff/1125c/mgt_lookup. Its outline, pins, budgets, floorplan, spare
islands and chains are revision B's, and its ID reads 0x4D47_5403. What the
driver sees differently is in *Sacele-MGT interface*, section Revisions. In
short, nothing is answered in a cfg reset, a repaired word stays merged with
the reports of lookups that read it before the repair, and last_result is
kept through a cfg reset in which the outstanding command ends.

The SRAM macros' setup and hold checks are derated to 55 ps wherever they
are timed, in revision D's layout and in every configuration's sign-off, so
the hand-off SDC of each mode carries that derate. The source SDC handed
over with revision D's top is the grade's constraints joined with it.

Its spare islands are revision B's, all free, so a later metal-only fix of
revision D's top has the same cells to draw on as the first one had.

