================================
Lookup partition: power grid
================================

The partition is given 0.7% of static drop per rail (4.9 mV at the TT
supply of 0.7 V). Sign-off's IR check could not run on the first routed
layout, because it takes its activity from the testbench's workload run,
which was failing on the RTL. We therefore estimated the drop ourselves in
the layout tool, on the routed database at TT: the timer's default activity, each
table macro at its specification figure (1.5 mW and 1.0 mW), and the grid
fed at its M6 pins, as sign-off feeds it.

Cause
=====

With the platform's grid (M5 strap pairs every 5.4 um) the estimate gave
20.1 mW, an average drop of 0.49 mV and a worst drop on VDD of 14.5 mV
(2.07%). The average was low, and every point over the limit sat in one of two
places: the rows west of ``u_dense0`` above ``u_rec1``, and the channel east
of ``u_dense2``. Those rows end at a macro halo up to 5.3 um past the last
M5 strap, and the M1 and M2 rails are only 18 nm wide, about 45 ohm/um, so
the current of the cells at the row ends flows a long way in thin metal.

Fix
===

``flow/mgt_lookup/pdn.tcl`` halves the M5 pitch to 2.7 um. A first try kept
the platform's offset, which put a strap pair 0.05 um from the pin edge of
``u_ptr1``, and the router left 28 markers on M4 there, at pins hemmed in by the
straps. The script now finds the pin
edge of every macro, takes it modulo the pitch, and centres the strap pairs
in the widest gap, 0.217 um clear of every pin edge.

Once the testbench's workload ran, sign-off measured this layout itself
(``--only power,ir``). Its power is 66.5 mW, of which the macros take
64.6 mW (their Liberty internal power and the specification's figures), and
the worst drop now sat at the dense macros::

    ir_drop_pct = 0.694   ir_drop_mv = 4.859
    u_dense0.u_macro  VDD  18.25 107.95  0.695141

The macros draw their current through their M4 rails from the M5 straps
that cross them, and those straps reach the M6 pins only every 5.4 um. The
M6 pitch is therefore halved as well.

=================================  ==============  ===============  ===============  ===============
Figure                             M5 and M6 at    M5 at 2.7 um,    M5 at 2.7 um,    M5 and M6 at
                                   5.4 um          stock offset     centred          2.7 um, centred
=================================  ==============  ===============  ===============  ===============
Worst drop, own estimate (mV)      14.5            1.6              3.2              (not run)
Worst drop (mV, sign-off)          (not run)       (not run)        4.86             3.79
Worst drop (%, sign-off)           (not run)       (not run)        0.694            0.541
Router markers                     0               28               0                0
Global route over adjusted cap.    294 edges       482 edges        253 edges        798 edges
Setup slack, sign-off (ps)         +36.7           (not reached)    +45.4            +47.2
Hold slack, sign-off (ps)          +10.1           (not reached)    +11.4            +6.3
=================================  ==============  ===============  ===============  ===============

Our own estimate of the middle columns was made on the routed database
before fill, with the new clock buffers not yet joined to the supplies, and
with the timer's default activity, so it reads low against sign-off. Every
edge over the global router's adjusted capacity still had free tracks, and
the detailed route closed.

Not checked here
================

The macros' power is what their Liberty and the specification's figures
state, so every drop here is an estimate. The workload run gives activity
without cell delays, so glitch power is left out. The kit update raises
M1 to M5 capacitance by 12%, which adds switching power but little against
the macros' share.
