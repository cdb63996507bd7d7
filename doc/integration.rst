=============================
Sacele-MGT integration notes
=============================

Sacele-MGT is a hard block of 269.3 x 188.2 um with four lookup
partitions along its south edge and the top's logic and master SRAMs in a
strip along its north edge. Headers come in at the south, masks go out at the
north, and everything else is on the west edge. These notes give what chip
integration needs to place, clock, power and test it. The function at the
ports is in *Sacele-MGT interface*.

Clocks
======

core_clk is the only clock pin (1.0625 GHz, 941.18 ps). It enters at the west
edge at the end of the north strip, and the block's tree is balanced inside.
The block's Liberty views give the insertion delay from the pin to the
registers.

cfg_clk is made inside, by a clock gate on core_clk whose enable is the
cfg_phase pin. The chip's clock controller must drive cfg_phase exactly as it
does for every other block on cfg_clk, high in every second core_clk cycle,
so that our cfg_clk edges fall on the same core_clk edges as the chip's.
cfg_phase is timed as a core_clk input with a 470 ps budget and goes straight
to the gate's enable latch. The AXI4-Lite ports and irq are timed on cfg_clk
(1,882.36 ps), which the block's constraints declare as a divide-by-2 clock
at the gate output. There are no asynchronous clocks, and every crossing
between cfg_clk and core_clk is synchronous and timed.

In test mode (test_mode = 1) the gate is held open, cfg_clk is core_clk, and
every flop is on one tree.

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
the reset came may return the old word until then. During a cfg reset the
AXI ready outputs are held low, and a response pending at the reset is lost.

At power-up both resets must be asserted together. The driver then clears
the tables before any lookup is sent, as *Sacele-MGT interface*, section
Power-up, describes.

Port timing
===========

Budgets count from the mean clock arrival at the block's registers. An input
budget is the latest arrival at the pin, and an output budget is the time
the chip needs after the pin before the next capturing edge. Every minimum
delay is 0. The block's constraints assume every input is driven by
BUFx2_ASAP7_75t_R and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 18 18

   * - Interface
     - Ports (p = 0 to 3)
     - Clock
     - Input (ps)
     - Output (ps)
   * - Headers
     - hdr<p>_valid, hdr<p>_group, hdr<p>_tag
     - core_clk
     - 376
     -
   * - Masks
     - mask<p>_valid, mask<p>_tag, mask<p>_links, mask<p>_err
     - core_clk
     -
     - 423
   * - Link status
     - link_up
     - core_clk
     - 470
     -
   * - Clock phase
     - cfg_phase
     - core_clk
     - 470
     -
   * - AXI4-Lite
     - s_axi_*
     - cfg_clk
     - 940
     - 940
   * - Interrupt
     - irq
     - cfg_clk
     -
     - 940
   * - Scan and test
     - scan_en, test_mode, scan_in, scan_out
     - core_clk
     - 470
     - 423
   * - Resets
     - core_rst_n, cfg_rst_n
     - none
     - 470 to the first flop
     -

In shift mode (core_clk at 10 ns, scan_en = 1, test_mode = 1) every port has
3,000 ps in and out. Every interface is registered at the pins, and every
data output is 0 while its valid is low. The AXI ready outputs pass one AND
gate after their pin registers, inside the 940 ps budget.

The latency from a header at the pins to its mask at the pins is 9 core_clk
cycles, against the specification's limit of 12, and each pipe takes one
header every cycle.

Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 16 54 14

   * - Edge
     - Pins
     - Layers
   * - South
     - hdr<p>_* under partition p, p = 0 to 3 from west to east (108 pins)
     - M5
   * - North
     - mask<p>_* above partition p (840 pins)
     - M5
   * - West
     - core_clk, cfg_phase, core_rst_n, cfg_rst_n, link_up, s_axi_*, irq,
       scan_en, test_mode, scan_in, scan_out (349 pins), beside the north
       strip
     - M4

The block routes signals on M1 to M7, and M8 and M9 carry its power only.
The outline, pins and macro placement are the same in the frozen and
ECO'd databases.

Power
=====

The block has one supply, VDD and VSS, with straps on M7, M8 and M9 over the
whole block and its supply pins on M9. The block's static IR analysis feeds it
from bumps: each rail on its own 50 um lattice, VDD bumps at multiples of
50 um from the block origin and VSS bumps offset by 25 um in both directions,
each fed over its pad on the M9 straps. The chip's bump map must match this
over the block, or the block's IR figures do not hold.

Of the specification's 3% static drop per rail, 0.7% is given to each
partition and 2.3% to the top, measured from the bumps. Drop in the chip's
package and bumps is not included. The analysis takes each SRAM at the
specification's figure (128x64 register file 1.5 mW, 64x64 1.0 mW, 256x64
2.0 mW, 64x256 3.0 mW, 57 mW for the 40 macros) and the cells at the
activity of the testbench's workload run. These are estimates. The partition
measures 0.541% on its final layout (run mgt_lookup_record). The top's figure,
and so the block's, waits for the top's sign-off run.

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

Hand-off views
==============

These views are handed over for the frozen database on the kit as installed
and for the ECO'd database on the updated kit. `make handoff` writes them for
the frozen database of each level into build/handoff. The ECO'd database is
not yet built.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Merged layout of the block with its four partitions and the macros
   * - LEF
     - Abstract of the block with pins, obstructions on M1 to M7 and the power
       pins on M9
   * - Liberty
     - Timing models of the block at SS (0.63 V, 100 C), TT and FF, one
       corner a session, written with scan_en and test_mode free so that they
       carry the functional and the shift arcs
   * - Netlist
     - Verilog of mgt_top with u_lookup0 to u_lookup3 as instances of the
       mgt_lookup netlist, scan stitched
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - The block's constraints for the func and shift modes

The pin orders and the run records are handed over with them.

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
does not change. What changes for integration is its timing and power.
Synthesis and the layout flow already leave out the fractional-drive cells
and SLVT flops, so the ECO's work is mainly to refill the one-site gaps that
only the banned FILLERxp5 could fill and to repair timing on the slower
wires. The Liberty view, the SPEF and the insertion delay all change.
The ECO'd views must therefore be used only with the updated kit, and the
frozen views only with the kit as installed. The SLVT share stays at or below
28% of cells at every level in both.
