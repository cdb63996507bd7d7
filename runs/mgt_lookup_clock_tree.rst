=====================================
Lookup partition: first clock trees
=====================================

These runs built the clock tree of the lookup partition on its resized
placement and decided how the nine table macros are clocked. The register
tree is built of LVT buffers with ``-max_skew 20``, after the macros' clock
pins have been taken off the clock net. The macros must then be clocked at
least 40 ps ahead of the mean register arrival at FF, as the specification's
macro clock advance asks.

First runs
==========

We first hung each macro on the register tree through one buffer (BUFx4)
beside its clock pins, fed from the tree net whose arrival came nearest the
aim of 50 ps at FF. The check at the end of the hook stopped the stage,
with five of the nine macros under the floor::

    Macro clocks: advance on the mean register arrival
      macro                fed from                      fast (ps)  slow (ps)
      u_rec0.u_macro       clknet_0_core_clk                  31.2       86.1
      u_ptr0.u_macro       clknet_0_core_clk                  29.1       84.0
      u_dense2.u_macro     clknet_1_0__f_core_clk              1.6       42.6
      u_dense1.u_macro     clknet_0_core_clk                  51.3      105.9

Two things went wrong. A macro's two clock pins load 50 fF, and the BUFx4
took 43 ps at FF and 90 ps at SS to drive them, against 20 ps and 40 ps for
a BUFx12f. And the register tree has few nets near the macro columns, since
its buffers sit among the registers between them. Most macros therefore ended
on the trunk, with up to 100 um of wire each, which slowed every register
by up to 20 ps and moved the aim with it.

Fix
===

The macros now get a small tree of their own, built in
``flow/common/macro_clock_advance.tcl``: a BUFx12f beside each macro's clock
pins, a BUFx12f for each core edge that macros stand at (west, east and
north), and a BUFx16f root. The root is fed from one net of the register
tree. The first twelve nets from the clock port down are each timed, and the
one whose least advance stays above 40 ps and whose mean is nearest 50 ps is
kept. Where even the clock port leaves a macro under 40 ps, the register tree
is delayed at its root by one buffer at a time.

The first branch was timed before its buffers were legalized. The buffers of
the dense macros, whose pin channels have no rows, then moved up to 30 um,
and the advance that the branch really gave was 24 to 35 ps at FF. The
buffers are now legalized before they are timed. On the final placement,
after the grid changes of *Lookup partition: power grid*, the clock port
alone leaves one macro just short of the floor, and one buffer at the root
of the register tree brings every macro above it::

    Macro clocks: fed from core_clk                     advance 40.0 to 50.5 ps (fast)
    Macro clocks: register tree delayed by 1 buffers, least advance 49.5 ps (fast)

The table is by placement estimates, after the repairs of the clock tree
stage.

==============================  ================  ==============  ==============
Figure                          Buffer per macro  Branch, timed   Branch and one
                                                  before legal    delay, final
==============================  ================  ==============  ==============
Advance at FF (ps)              1.6 to 51.3       45.7 to 52.7    49.5 to 60.0
Advance at SS (ps)              42.6 to 105.9     78.3 to 88.0    91.7 to 99.8
Register tree latency, SS (ps)  236 to 241        226 to 231      226 to 232
Register skew by the tree (ps)  5.4               4.7             5.7
Hold buffers, clock tree stage  (not reached)     280             302
Setup slack after repair (ps)   (not reached)     +36.2           +35.5
Hold slack after repair (ps)    (not reached)     +10.2           +10.0
==============================  ================  ==============  ==============

The advance at SS is larger than the specification's estimate of about
70 ps, because the branch's wires scale less between the corners than the
tree's buffers do. It costs setup only on the short paths into the macros,
and sign-off's setup slack stays at +47 ps.

Not checked here
================

The advance is measured on estimated wires. Sign-off's hold check at FF, on
extracted wires, is what confirms it. The macros' single typical view makes
every figure that involves them an estimate.
