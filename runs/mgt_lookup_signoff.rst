==================================
Lookup partition: full sign-off
==================================

These are the full sign-off runs of the routed lookup partition
(``signoff run signoff/mgt_lookup.toml -j 8``). The configuration reads the
final DEF and GDS of the flow, the synthesized netlist, and the activity of
the testbench's workload run for power and IR.

Runs that stopped
=================

The first run stopped at the final netlist, which its Verilog reader
refused::

    ERROR: Cannot add cell `\macro_clock_east' because a signal with the same
    name was already created

The macro clock branch had given each buffer and its output net the same
name. The buffers are now called ``macro_clock_buffer_NAME`` and their nets
``macro_clock_NAME``. The second run stopped because the testbench, which
tests the partition inside the whole block, instantiates the top's master
macros, whose models the configuration did not list. They were added as
``[[macro]]`` entries with their models only.

The third run passed every layout check, while the testbench still failed
on the RTL, so power and IR could not be measured. Our own estimate of the
drop then led to the grid changes of *Lookup partition: power grid*, which
sign-off confirmed with ``--only power,ir``.

Final run
=========

On the final layout (commit 06d8422), every check passed except
``record``, which needs a row in ``runs/signoff.csv``. A run with
``--record`` wrote that row and passed::

    PASS  slack        36 of 36 items passed, 150 s
    PASS  clocks       10 of 10 items passed, 718 s
    PASS  ir           2 of 2 items passed, 974 s
    PASS  drc          3 of 3 items passed, 1014 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mgt_lookup: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both runs read the testbench as it stood in the working tree at the time,
with changes that were not yet committed, and a longer excerpt is in
``runs/mgt_lookup_signoff_excerpt.txt``.

==========================  ===========  ===========
Figure                      First clean  Final
                            layout       layout
==========================  ===========  ===========
Setup slack, SS (ps)        +36.7        +47.2
Hold slack, FF (ps)         +10.1        +6.3
Clock skew (ps)             (not read)   19.2
Port skew (ps)              (not read)   14.6
Clock slew (ps)             (not read)   20.8
IR drop (%)                 (not run)    0.541
Power (mW)                  (not run)    66.6
Router markers              0            0
DRC violations              0            0
Cell area (um2)             1,886        1,884
Utilization (%)             (not read)   59.2
==========================  ===========  ===========

The macro clock advance on the final layout, with extracted wires, is 54.4
to 62.7 ps at FF and 92.9 to 104.7 ps at SS on the mean register arrival.

Not checked here
================

The table macros have a single typical view and no layout, so every timing
and power figure that involves them is an estimate, and drc and lvs take
them as their LEF pins. The DRC deck ran on 36 of the die's 91 windows.
Glitch power is left out. Flat timing across the block, which reads hold a
few ps worse than the partition alone, is the top's to run.
