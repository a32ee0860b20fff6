ASAP7 1.2 GHz grade: trial synthesis and outline
================================================

The grade's first synthesis ran on the patched copy of the sources (release 1.1) at SS 0.63 V 100 C, with ``clk``
at 833 ps and the block constraints in their layout mode, every register kept by name and no retiming. Synthesis
could mix LVT, RVT and SLVT cells, with SLVT registers, latches and clock gates barred, and RVT registers barred
as well, so that every register is LVT. Two trials beside it show what each choice gives. Each run took about four
seconds on four threads (commit 68dc941, ``make synth LEVEL=wmv_asap7_1200``).

Size
----

=================================  ===============  ===============  ===============  ===============
Figure                             1.1 at 943 ps    grade, LVT regs  trial: any reg   trial: no SLVT
=================================  ===============  ===============  ===============  ===============
Flavours                           LVT RVT          LVT RVT SLVT     LVT RVT SLVT     LVT RVT
Cells                              21,466           21,669           22,152           22,831
Registers                          4,786            4,786            4,786            4,786
Cell area (um2)                    3,289.6          3,293.9          3,339.9          3,400.7
SLVT cells                         0                2,780 (12.8%)    3,065 (13.8%)    0
LVT / RVT cells                    4,197 / 17,269   8,470 / 10,419   4,107 / 14,980   6,643 / 16,188
Slack by synthesis's estimate      +10 ps           +2 ps            +2 ps            +4 ps
=================================  ===============  ===============  ===============  ===============

Release 1.1 at 943 ps is the ECO's synthesis of the same sources for ``wmv_asap7``. Left free, synthesis puts
4,653 of its registers into RVT (4,660 in the grade's first trial). Barring RVT registers makes all 4,786 LVT,
which takes 285 SLVT cells and 46 um2 off the logic, because the faster clock-to-output leaves more of the period
to the cones. The trial without SLVT
also meets the estimate, with 1,162 more cells and 3% more area.

The grade's netlist is 0.9% more cells and 0.1% more area than release 1.1 at 943 ps. The growth of a fifth that
the plan allowed for did not appear: synthesis meets the shorter period with SLVT in 12.8% of the cells, at the
same cell sizes. The share falls further in layout (run record "ASAP7 1.2 GHz grade: placement").

Outline
-------

The floorplan stage sizes the core for 58% of the synthesized cells with every flop on its scan twin, as for the
released levels, and keeps the die at 2:1.

===========================  ========================  ========================
Figure                       ``wmv_asap7``             ``wmv_asap7_1200``
===========================  ========================  ========================
Cell area after scan swap    3,633.3 um2               3,642.8 um2
Die                          115.020 x 57.510 um       115.560 x 57.780 um
Die area                     6,614.8 um2               6,677.1 um2
Core                         205 rows of 2,090 sites   206 rows of 2,100 sites
Starting utilization         58.16%                    57.76%
South pin pitch (985 pins)   0.1159 um                 0.1164 um
===========================  ========================  ========================

The grade's die is 0.9% larger than the 1.06 GHz build's, so the release 1.0 outline would have started the grade
at 58.7%, not the 71% that the plan's review feared. The grade keeps its own outline all the same, as the plan
asks. The pins follow the same pin-order file on the same layers, at the wider pitch of the longer edge. The
die-area goal joins the grade's limits after its first full pass, from this outline.
