Routed layouts against sign-off
===============================

``make layout`` takes each level from the placed database through the clock tree, global and detailed routing, fill
and the ECO to the final database, DEF, netlist and GDS in ``build/LEVEL/final``. From placement it takes about two
minutes on ASAP7 and one on IHP, with 6 threads a level and both levels side by side. Sign-off's timing and layout
checks then ran on the final DEF (about 12 minutes on ASAP7 and 7 on IHP, 4 cores). Five rounds were needed.

First routes
------------

Both levels routed with no router violation and met setup and hold in the flow's own extraction (ASAP7 +44 ps and
+4.8 ps, IHP +0.256 ns and +0.033 ns). Sign-off failed ASAP7 on two items::

    fail port_buffers: 5 ports meet logic with no buffer or pad between: cfg_rst_n, rec_valid, reg_req, rst_n, tap_valid
    error run: the workload test=workload fails on the final netlist: BENCH FAIL (12 errors) ... scan_out ff

Most input ports had gained a buffer by chance, from hold or fanout repair, but these five were wired straight to
logic. Placement now buffers every input and output port (957 and 43 buffers) before its repair and marks the
buffers dont_touch, so that later repairs keep them. The workload failure came from the testbench, which still
compared ``scan_out`` with 0 although the stitched chains drive it; the testbench was changed to leave it unchecked.

Load limits and setup on IHP
----------------------------

With the port buffers IHP failed on load at the slow corner, and met setup by only 5 ps::

    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_tap_input.g_pixel[0].source[24]$_DFF_P_/Q 324.2 fF (at most 300)
    setup_slack_ns=0.005384

Sign-off extracts IHP with the nominal rules and takes the capacitance times 1.12 at the slow corner. The flow had
used the platform's other rules file and no margin, so it saw neither miss; its worst setup read +0.110 ns. The worst
path runs from a record slot register in the centre column to lane 0, through a NAND2 of size 1 that drove 147 fF
with a slew of 1.36 ns. Repairs now keep 15% of each load limit and 10% of each slew limit back, IHP is timed on
the sign-off rules, and the ECO repairs the extracted database wherever a margin is missed.

The next sign-off passed the loads but missed setup by 38 ps at 6 of 9,621 endpoints (the flow read +0.103 ns), on
the same kind of path::

    fail setup/func/slow_1p08V_125C: -0.037672 ns (at least 0), u_record_intake.slot_vertex[22]$_DFF_P_/Q to g_lane[0].u_lane.top_t3[1][20]$_DFF_P_/D

The gap between the flow's reading and sign-off was thus 0.14 ns. The IHP ECO now keeps 0.2 ns of setup back; it
changed 81 cells and rerouted 133 nets with no router violation, and sign-off then passed every timing and layout
check.

Figures
-------

=====================================  ==================  ==================  ==================
IHP, sign-off at the slow corner        first routes        margins             ECO at 0.2 ns
=====================================  ==================  ==================  ==================
Setup slack (ns)                        +0.005              -0.038              +0.044
Hold slack, fast (ns)                   +0.038              +0.038              +0.038
Pins over the load limit                7                   0                   0
Flow's own setup reading (ns)           +0.110              +0.103              +0.217
=====================================  ==================  ==================  ==================

ASAP7 supply grid
-----------------

With timing and loads met, ASAP7 failed the static drop on VSS::

    fail drop/VSS: 4.5331 % (at most 3), 31.7 mV at input3135 (113.643, 2.16)

The M9 straps started with a VDD and VSS pair at the west edge and repeated every 20 um, so the last VSS strap stood
at x = 94 um and the east edge, 21 um from it, was fed along the M1 and M2 rails alone. Placing the same pairs
symmetric in the core brought the drop to 2.74%. DRC of the GDS (not part of these runs, checked once there) then
showed that each stack from the rails to M9 left a pad 1.5 um wide on M7, over M7's limit of 0.64 um on horizontal
width::

    fail rule/M7.W.2: 619 of 'Max. horizontal width of M7 : 640nm' at (32.51, 9.72) in wmv ...

Four columns of cuts a stack keep the pads narrow, but raise the stacks' resistance, and the drop rose to 3.13% (VDD,
midway between straps) and, with a 16 um pitch, to 3.8% (VSS, 11.5 um beyond its last strap at the west edge).
The drop is set by how far a rail runs from its nearest strap, at the edges most of all, so the straps now come in
VDD and VSS pairs 2 um apart, and eight pairs are spread so that a rail never runs more than half a pitch beyond its
last strap. Five columns were tried and broke M5.W.3 (a 0.48 um pad is an even multiple of M5's minimum width).

===============================================  ============  ============  ========
M9 grid (ASAP7)                                   VDD drop      VSS drop      DRC
===============================================  ============  ============  ========
20 um pairs from the west edge, 14 columns        passed        4.53 %        M7.W.2
20 um pairs symmetric, 14 columns                 passed        2.74 %        M7.W.2
20 um pairs symmetric, 4 columns                  3.13 %        passed        passed
16 um pairs symmetric, 4 columns                  3.48 %        3.82 %        not run
8 pairs 2 um apart, 5 columns                     1.84 %        1.20 %        M5.W.3
8 pairs 2 um apart, 4 columns                     2.29 %        1.60 %        passed
===============================================  ============  ============  ========

Final layouts
-------------

=====================================  ==================  ==================
Figure, from sign-off                   ASAP7               IHP
=====================================  ==================  ==================
Setup slack, slow (ns)                  +0.059              +0.044
Hold slack, fast (ns)                   +0.003              +0.038
Setup slack, fast (ns)                  +0.350              +2.365
Hold slack, slow (ns)                   +0.020              +0.220
Router violations                       0                   0
Antenna                                 no rules            passed
Placed cells (no fill or taps)          27,385              39,827
Cell area (um2)                         4,168               643,599
Utilization                             67.1 %              66.5 %
Static drop                             2.29 %              0.39 %
Power, workload (mW)                    14.3                70.5
=====================================  ==================  ==================

Every timing and layout check of sign-off passed on both levels. Sign-off's DRC and LVS of the GDS passed as well:
on ASAP7 on 36 of the die's 72 windows (6 minutes), on IHP with the main rules and without the density rules
(15 minutes). Not checked here: the testbench, equivalence and crossing checks of
sign-off. The ASAP7 hold slack at the fast corner is thin (3 ps against a repair margin of 5 ps).
