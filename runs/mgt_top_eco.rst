====================
Top: kit-update ECO
====================

The top's ECO runs the same script as the partition's (*Lookup partition:
kit-update ECO*) on the frozen routed top (run mgt_top_record), with the
ECO'd partition's LEF, Liberty and GDS in place of the frozen ones. The
partition's pins and outline are unchanged, so the four partition instances
and the four master macros stay exactly where they were. ``make
mgt_top-eco`` runs it; the sign-off configuration is
``signoff/mgt_top_eco.toml``, whose levels check reads the ECO'd partition's
run.

First runs
==========

* mgt_top_eco1: sign-off passed 27 checks, IR at 1.92% among them. It failed
  ``frozen`` (27 clock buffers moved by the gap closing), ``design`` (the
  bench's macro-read probe, since moved out of the sign-off bench),
  ``levels`` (the partition's run of that time had failed) and ``record``.
* mgt_top_eco2: with the clock tree held in place, the placement check
  stopped the ECO on six one-site gaps that lay between two held clock
  buffers, or a held clock buffer and a tap::

      GAP clkbuf_8_3_0_core_clk BUFx6f LOCKED | clkbuf_9_3_0_core_clk BUFx6f LOCKED
      GAP TAP_TAPCELL_ROW_506_1_746 TAPCELL FIRM | clkbuf_0__05008_ BUFx8 LOCKED

  The ECO now frees the tap beside such a gap, or else the clock buffer east
  of it, and places again. Three taps and three clock buffers moved by one
  site, and the [frozen] table names the three buffers with that reason.

Result
======

Run mgt_top_eco_record (``signoff run signoff/mgt_top_eco.toml -j 8
--record``, layout of commit 8c8c5a9) gave SIGNOFF PASS, with ``frozen``
allowing the three named buffers and ``levels`` passing against
mgt_lookup_eco_record. Excerpt in ``mgt_top_eco_signoff_excerpt.txt``, worst
paths in ``paths_mgt_top_eco.txt``.

The gap closing moved 1,182 cells and routed 3,058 nets again, with no
router marker left. The slower wires then left the router's own extraction
with 1,903 pins at or near a slew or capacitance limit, nearly all on the
long nets of the north strip and the table-write buses. Four rounds of
repair added about 390 repeaters where those wires run, took two rounds
back that lost setup, and kept the other two.

==========================  ===================  ===================
Figure                      Frozen (record)      ECO'd (eco_record)
==========================  ===================  ===================
Setup slack, func, SS       +33.1 ps             +19.9 ps
Hold slack, FF              +7.3 ps              +5.9 ps
Banned instances            6,054 (FILLERxp5)    0
Cell area                   2,434 um2            2,538 um2
Power, workload, TT         292.2 mW             292.4 mW
IR drop, VDD                1.91%                1.92%
Clock latency, skew         474 ps, 70 ps        478 ps, 69 ps
Router markers, DRC         0, 0                 0, 0
Mutants                     29/30, 20/20         29/30, 20/20
==========================  ===================  ===================

The worst setup path is the same kind as before: a scan input at the
block's pins to a partition's scan_in pin, which in func mode keeps the
470 ps port budget (scan_in[14] to u_lookup3, +19.9 ps). The worst hold
path runs from link_up[28] into its first register (+5.9 ps at FF), also a
port budget. Flat timing of the ECO'd block passed in func and shift at SS
and FF (run flat_timing_eco1): func setup +23.9 ps at SS and hold +3.0 ps
at FF, against +43.8 ps and +2.7 ps frozen.

Not checked here: the DRC deck ran on 103 of the top's 513 windows, as
sign-off draws them; two further draws are in *Design rule checks: window
coverage*.
