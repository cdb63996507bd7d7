=====================================================
Top: metal-only ECO for the lookup-error interrupt
=====================================================

The ECO maps the lookup-error interrupt (*Sacele-MGT interface*, section
Lookup-error interrupt) onto revision B's routed top, in the variant
``eco_irq`` of ``build/mgt_top_1125b`` (``make mgt_top_1125b-eco``). Its
sign-off configuration is ``signoff/mgt_top_1125b_eco.toml``, whose [frozen]
table starts from revision B's routed DEF. Each run has its row in runs.csv.

Mapping
=======

The added logic (``eco/lookup_error_irq/eco_delta.v``) takes 49 gates and 4
flops on the spare masters. Each takes the nearest free spare of its
function, a flop one on its clock; seven spare buffers split new connections
longer than 45 um; the revision bits 0 and 1 move between their tie cells
(ID revision 0x01 to 0x02). 60 spares are used:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Island
     - Spares used (of the island's cells)
   * - w0, w1, w3, w4
     - 10, 5, 13 and 18, all in region west: the write and read decodes, the
       OR into s_axi_rdata[2], IRQ_STATUS[2] (spare_w0_dff1), IRQ_ENABLE[2]
       (spare_w4_dff0) and the irq OR
   * - b2 to b6
     - 1, 3, 1, 1 and 1 in the pipes' bands: the OR of the four
       report_valid_q and lookup_error_q (spare_b3_dff0), and leg buffers
   * - s00, s01, s10, s20, s40
     - 1, 2, 2, 1 and 1 in the strip: lookup_error_last_q (spare_s01_dff1)
       and leg buffers

412 spares are left, 101 of them in region west; ``make spare-report-1125b``
lists what is left of each function in every island
(``build/checks/spares_1125b/mgt_top_eco.txt``).

Routing
=======

110 nets change their pins. Each loses its wiring and is routed again on M2
to M5 in a session of its own from the patched DEF with the other 19,982
nets held as special wiring, and only their wiring goes back into the
patched DEF. Two nets that hold wiring on M6 (_03492_, the QN of
u_regs.ar_address_q[5], and _03599_, the QN of g_pipe[1].report_valid_q,
both scan-chain hops) keep all of it and gain a branch from their own pin
nearest the new load. The spliced wiring holds 5,632 paths on M1 to M5 and
2,808 vias of VIA12 to VIA45 alone.

Failed attempts
===============

* eco_irq1: the first mapping connected a used spare flop's QN to a new
  net beside its chain net, and left the old tie nets of leg buffers out of
  the changed nets: 18 shorts at their pins. A used spare flop's QN now
  keeps its chain net, which carries the new load too.
* eco_irq2: sign-off's frozen check failed on layer M6 and V5:

  ::

      fail layer/M6: 3 changes: _03498_ (VIA56 gone from 4.428 173.84), _03499_ (VIA56 gone from 28.716 161.168), _03502_ (VIA56 gone from 26.652 161.36)

  Routing a net again from its pins drops its M6 wiring. Revision B now
  keeps M6 off region west, and a net that still holds wiring on M6 gets a
  branch instead (the mapping stops on one that would lose a pin).
* eco_irq3: the idle tie of revision bit 0 had no pin access (DRT-0073),
  shut in by its neighbours' wiring; revision B now stands the pairs apart
  and keeps M2 clear over each idle tie until its routing ends.
* eco_irq4: three end-of-line markers on M2 between two changed nets at
  the A2 and B pins of spare_w2_ao211, left in both routing passes. The
  mapping leaves that spare out (``eco/lookup_error_irq/avoid.txt``), and
  eco_irq5 routed with no marker.

Result
======

eco_irq5 on revision B's top (mgt_top_1125b_eco_full1): every check passed
but levels, as for revision B's top in the same session. The frozen check
read the start and the end the same in base layers, ports, pins, pin order,
outline, clock tree and every shape of M6 to M9 and V5 to V8; its figures
are cells_added 0, cells_resized 0, cells_moved 0 and nets_rerouted 110, and
cells_removed 2. The instance lists of both DEFs and of both netlists are
the same, with the same masters and places. The two cells counted are the
revision cell's bit 0 TIEHI and bit 1 TIELO: the ECO moves bit 0's net to
its TIELO and bit 1's to its TIEHI (revision 0x01 to 0x02), which leaves
those two ties with no net on any pin, and sign-off's netlist of the end
lists them with no connection. Both are still placed and routed as before,
and each is now the idle tie of its pair. The masks that change are M1 to
M5 and V1 to V4.

Equivalence proved the ECO'd netlist equal to the patched RTL synthesized,
and the rtl check passed against the patched RTL. The patched testbench's
12 runs passed on the patched RTL and on the ECO'd netlist. Setup +26.1 ps
at SS and hold +9.3 ps at FF (revision B: +26.8 and +9.6 ps); flat timing
+33.1 ps setup and +5.1 ps hold in func. The paths into the registers that
the ECO drives, flat (``make eco-irq-paths``,
runs/eco_lookup_error_irq_paths.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - IRQ_STATUS[2] (spare_w0_dff1/D), cfg_clk
     - +511.3 ps
     - +65.1 ps
     - +657.4 ps
     - +37.0 ps
   * - IRQ_ENABLE[2] (spare_w4_dff0/D), cfg_clk
     - +800.8 ps
     - +159.8 ps
     - +1,280.5 ps
     - +73.5 ps
   * - lookup_error_last_q (spare_s01_dff1/D), core_clk
     - +568.9 ps
     - +188.5 ps
     - +709.4 ps
     - +89.5 ps
   * - lookup_error_q (spare_b3_dff0/D), core_clk
     - +308.2 ps
     - +110.8 ps
     - +550.5 ps
     - +53.1 ps
   * - s_axi_rdata[2] (D)
     - +155.3 ps
     - +208.8 ps
     - +511.6 ps
     - +99.7 ps
   * - irq (D)
     - +1,184.6 ps
     - +155.4 ps
     - +1,467.0 ps
     - +74.5 ps

Scan shift passes through all 22 chains of the ECO'd top, the used spare
flops among them, and the reset simulation passes on the patched RTL.
