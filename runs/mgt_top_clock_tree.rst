================
Top: clock tree
================

The top's tree is built by the tree builder from the core_clk port at the
west end of the north strip. Its sinks are the top's 3,637 registers, the
cfg_clk gate and the clock pins of the four partitions, whose timing views
carry the partition's own insertion delay (about 240 ps at SS and 150 ps at
FF in the final views). The builder balances the top's registers against
that delay. The master SRAMs are taken off the clock before the tree and
hung on a branch of the register tree after it, ahead of their registers.
The figures below are read from the flow's own extraction unless sign-off is
named.

Reset inputs
============

The first tree left setup at -49.4 ps on the first stage of each reset
synchronizer. The reset pins had their 470 ps budget counted from the mean
register arrival (about 390 ps at SS), while the latency-free bound of
940 ps on the same path counts no clock latency at the register, so the tree
was counted once on the launch side alone. The reset inputs now count from
the clock edge itself, and the path has about +330 ps. These pins keep no
port budget in sign-off, since the bound is their only constraint.

Estimates against extraction
============================

On placement estimates the first tree put the partitions' flops about 10 ps
after the top's registers at SS. Global routing then read the top's deep
register tree (up to 13 levels, about 390 ps) nearly 100 ps slower and the
short branches to the partition pins only 35 ps slower, so its hold repair
inserted 3,289 buffers on the partition-to-top paths. Extraction after
detailed routing read the register tree at 419 ps, between the two.

The tree had been built with doubled width and spacing on its upper nets,
which the global router dropped on crowded nets. Built with default-width
nets (``-apply_ndr none``), the tree's estimate and its extraction differ by
about 10 ps, and hold buffers at global route fell to a few hundred. The
routed layout then missed hold by 1.7 ps at header inputs into u_lookup3,
so the flow now repairs setup and hold to 5 ps on extracted wires after
detailed routing, and global routing repairs only the ends that fail.

Scan ports in capture
=====================

With the partition's final views, whose insertion delay grew by about
20 ps, setup failed by 12.0 ps from scan_in[12] across the strip to
u_lookup3's scan_in[0], under the 470 ps func budget. The scan ports carry
data only in shift, and the partition's timing model still holds these arcs
because it was written with scan_en free. scan_in and scan_out now get ten
cycles outside shift, as scan_en and test_mode already had in the layout's
mode, which times them at 10 ns. A false path of their setup would have
made sign-off take scan_in as an asynchronous input.

Balance on the final layout
===========================

===========================================  ==========  ==========
Clock arrival (ps, extraction)               SS          FF
===========================================  ==========  ==========
Mean of the top's core_clk registers         394         232
Partition clock pins                         161 to 199  97 to 125
Partition flops (pin plus view's latency)    about 420   about 257
Master SRAM clock pins                       240 to 289  150 to 185
SRAM advance on the register mean            105 to 155  47 to 82
===========================================  ==========  ==========

The partitions' flops are clocked about 25 ps after the top's registers at
both corners, and every SRAM clock pin is at least 40 ps ahead of the
registers at FF, which covers the SRAMs' 50 ps input hold with the advance.

=====================================  ================  ==============
Figure                                 First clean route Final layout
=====================================  ================  ==============
Setup slack, extracted, SS (ps)        +24.3             +47.6
Hold slack, extracted (ps)             +10.6             +8.7
Hold buffers at global route           3,289             about 120
Router markers                         0                 0
=====================================  ================  ==============
