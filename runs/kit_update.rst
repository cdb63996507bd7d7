==========================
Kit update: derived views
==========================

The yield review bans every fractional-drive cell in all three Vts and every
SLVT sequential cell, and raises wire capacitance by 12% on M1 to M5.
``scripts/kit_update.py`` applies both to the installed ASAP7 platform and
writes the result to ``build/kit/``. ``make kit`` runs it again whenever the
script or the platform's ``config.mk`` changes, and the run takes about 16 s.
Nothing of the kit is committed.

Banned cells
============

A cell is banned when its drive is written ``xp`` and digits just before
``_ASAP7_75t_``, or when it is an SLVT cell whose Liberty holds an ``ff``,
``latch`` or ``statetable`` group or the ``clock_gating_integrated_cell``
attribute. The script takes the cell names from the Liberty and the LEF, so
FILLERxp5 (LEF only) is caught as well. It writes ``banned.txt`` (one name a
line) and ``dont_use.txt`` (six patterns for ``DONT_USE_CELLS``), and stops
if the patterns and the list do not match exactly the same cells.

=================================  =====  =====  =====
Kind                               LVT    RVT    SLVT
=================================  =====  =====  =====
xp33                               30     30     30
xp5 (FILLERxp5 among them)         16     16     16
xp67 (HB1 to HB4 among them)       9      9      9
xp25                               3      3      3
xp2, xp75                          2, 2   2, 2   2, 2
Flip-flops (DFF)                                  9
Scan flops (SDF)                                  8
Latches (DHL, DLL)                                6
Clock gates (ICG)                                 10
Total                              62     62     95
=================================  =====  =====  =====

219 of the kit's 636 cells are banned. SLVT latches and clock gates are
banned with the flops, because the specification counts them as flops, and
the design uses none of them in SLVT.

Views
=====

Every Liberty file that the platform's ``config.mk`` lists for WC, TC and BC
in LVT, RVT and SLVT (45 files) is read, gzipped or plain, and written plain
under the same base name. The three cell LEFs and the three cell GDS files
are written under their own names. The GDS cells are removed with KLayout's
``prune_cell``. After writing, the script reads every view back and checks
that it holds exactly the kit's cells less the banned ones.

=====================================  ================  ===============
View (each corner SS, TT, FF)          Cells in the kit  Cells after
=====================================  ================  ===============
AO Liberty, each Vt                    42                23
INVBUF Liberty, each Vt                37                31
OA Liberty, each Vt                    34                15
SIMPLE Liberty, each Vt                56                39
SEQ Liberty, LVT and RVT               33                33
SEQ Liberty, SLVT                      33                0
Cell LEF and GDS, LVT and RVT          212               150
Cell LEF and GDS, SLVT                 212               117
=====================================  ================  ===============

The SLVT SEQ Liberty is left as a library without cells. OpenSTA reads all
45 derived files (1,170 cells, none matching ``*xp*`` or an SLVT sequential
name). Every text file starts with a line saying that the script generated
it and that it must not be edited. The GDS files can hold no such line.

The script also assembles ``build/kit/asap7``, a platform folder for the
layout flow: the derived Liberty, LEF and GDS files, ``setRC.tcl`` and the
extraction rules take the place of the kit's, its ``config.mk`` names the
plain Liberty files, leaves FILLERxp5 out of the fill cells and adds the
banned patterns to the don't-use list, and everything else is linked to the
installed platform.

Layer RC
========

``setRC.tcl`` gets the capacitance of M1 to M5 multiplied by 1.12. M6, M7,
every resistance and every via stay as they are. The average signal and clock
wires stand for M2 to M7, so their capacitance is scaled by the change in
the mean capacitance of those six layers, which is 1.08208. The generated
file says so in a comment. OpenROAD printed these values after sourcing the
stock file and then the derived one (``report_layer_rc`` and the estimator's
wire values, on the tech LEF and a one-cell design)::

    stock                                    derived
        M1 |  7.04e-02 |  1.00e-10               M1 |  7.04e-02 |  1.12e-10
        M2 |  4.62e-02 |  1.85e-01               M2 |  4.62e-02 |  2.07e-01
        M3 |  3.63e-02 |  1.54e-01               M3 |  3.63e-02 |  1.72e-01
        M4 |  2.03e-02 |  1.89e-01               M4 |  2.03e-02 |  2.12e-01
        M5 |  1.93e-02 |  1.72e-01               M5 |  1.93e-02 |  1.92e-01
        M6 |  1.19e-02 |  1.76e-01               M6 |  1.19e-02 |  1.76e-01
        M7 |  1.25e-02 |  1.47e-01               M7 |  1.25e-02 |  1.47e-01
    wire signal 3.23151e+07 ohm/m 1.73323e-10 F/m, clock 5.13971e+07 ohm/m 1.44549e-10 F/m
    wire signal 3.23151e+07 ohm/m 1.87549e-10 F/m, clock 5.13971e+07 ohm/m 1.56414e-10 F/m

The via table (V1 to V8) printed the same values both times.

Extraction rules
================

In ``rcx_patterns.rules`` each metal has tables of wires over, under, over
and under, and diagonally under other layers. Each row gives the spacing,
the coupling capacitance, the fringe capacitance and the resistance. The
script multiplies the coupling and fringe columns by 1.12 in every table of
Metal 1 to Metal 5, whichever the other layer is, and leaves the resistance
column and the RESOVER tables (resistance only) as they are. Tables of
Metal 6 to Metal 10 are unchanged, even where the layer below is M1 to M5.

=======  =========  ====  =====  ==========  =========
Metal    DIAGUNDER  OVER  UNDER  OVERUNDER   Rows
=======  =========  ====  =====  ==========  =========
1        4          1     8      0           160
2        4          2     7      7           244
3        4          3     6      12          304
4        4          4     5      15          340
5        4          5     4      16          352
=======  =========  ====  =====  ==========  =========

To see the effect, we extracted the frozen partition layout
(``6_final.def``, read with the stock LEFs) twice in OpenROAD with
``define_process_corner -ext_model_index 0`` and ``extract_parasitics``, once
with each rules file, and compared the SPEF of all 15,613 nets.

============================  =======  ==============  ===============
Nets                          Count    Median ratio    Range
============================  =======  ==============  ===============
Routed on M1 to M5 only       13,312   1.1200          1.1200, 1.1482
With segments on M6           2,301    1.0942          1.0044, 1.1199
Resistance, every net         15,613   1.000000        1.000000
============================  =======  ==============  ===============

=================  =============  ============  ========  ======================
Net                Stock (fF)     Derived (fF)  Ratio     Layers
=================  =============  ============  ========  ======================
``_02144_``        18.683         20.925        1.1200    M1 to M5
``net1177``        16.989         19.028        1.1200    M1 to M5
``_02092_``        49.925         54.162        1.0849    M1 to M6
``net956``         35.897         38.922        1.0843    M1 to M6
=================  =============  ============  ========  ======================

Only three nets routed on M1 to M5 differ from 1.12 by more than 0.0005, the
largest a 3.7 fF net at 1.148. In that net a coupling of about 0.093 fF rose to
0.105 fF, past the extractor's 0.1 fF threshold below which coupling is
grounded, so it was counted differently in the two runs. The extraction was a check of this run
and is not a test of the project.

Checks of the ECO's targets
===========================

``scripts/banned_cells.py`` counts banned masters in the COMPONENTS of a DEF
or the instances of a Verilog netlist, against ``banned.txt``. It exits 1 on
any banned instance and 2 on a missing or unreadable file. ``make
banned-check-test`` expects exit 1 on the frozen partition layout, which
holds 4,808 FILLERxp5 cells (870 LVT, 3,899 RVT, 39 SLVT). The frozen top
layout holds 6,054. Both frozen Verilog netlists hold none, since fill is
not in the netlist. ``make banned-check`` runs on ``BANNED_LAYOUTS`` and fails
while that is empty.

``scripts/macro_placement.py`` compares the die area and the master, status,
location and orientation of every component whose master is not a standard
cell. ``make macro-check-test`` passes the frozen partition layout against
itself (9 macros) and fails a copy with ``u_dense0.u_macro`` moved by one
site (54 DBU)::

    u_dense0.u_macro: ('fakeregfile_64x64', 'FIXED', (14070, 94032), 'N') -> ('fakeregfile_64x64', 'FIXED', (14124, 94032), 'N')
    macro_placement: FAIL, 1 differences

The frozen top layout against itself passes with 8 macros (four partitions
and four SRAMs).

Not derived or not checked
==========================

The SRAM-Vt views, the multi-bit flop views that the platform adds only with
``CLUSTER_FLOPS``, the cell Verilog models and the synthesis map files were
not derived. The design uses none of these cells, and synthesis is not run
again in the ECO. Note that sign-off's default ASAP7 views take the SRAM-Vt
LEF and GDS as well, so an ECO configuration must list the derived LEF and
GDS explicitly. The platform lists no cell netlist or CDL. Timing with the
derived kit was not run here. The derived LEF and GDS were read by OpenROAD
and KLayout, but no layout was built on them.
