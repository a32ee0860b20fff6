First synthesis
===============

The first synthesis of the whole RTL (``LANES`` = 2) ran on both kits at the slow corner, with the block
constraints in their layout mode (functional clocks, ``scan_en`` free), every register kept by name and no retiming.
ASAP7 used SS 0.63 V 100 C with LVT and RVT cells. IHP SG13G2 used slow 1.08 V 125 C with its technology LEF.
Each kit took under ten seconds on four threads, and the equivalence check proved both netlists equal to the RTL
(12 s on ASAP7, 10 s on IHP).

Size
----

=============================  ================  ================  ================  ================
Figure                         ASAP7, 2 lanes    ASAP7, 3 lanes    IHP, 2 lanes      IHP, 3 lanes
=============================  ================  ================  ================  ================
Cells                          21,491            27,361            31,393            41,151
Flip-flops                     4,786             5,957             4,786             5,957
Clock gates                    40                                  40
Cell area (um2)                3,284             4,172             492,130           634,146
Planned cells                  46,000            46,000            30,000            30,000
Cells against the plan         47%               59%               105%              137%
SLVT share                     0%                0%
=============================  ================  ================  ================  ================

The three-lane figures come from a trial with the parameter overridden in a scratch build. Three lanes bring ASAP7
nearer its estimate but take IHP far past its own, so three lanes are not nearer both estimates and ``LANES`` stays
at 2.

IHP lands on its estimate. ASAP7 has less than half of its planned cell count, although its register count
(4,786 against about 5,500) matches the plan as well as IHP's does. The kit's AO, OA and full-adder cells absorb
logic that IHP builds from two-input gates, so the planned 46,000 overstates the ASAP7 netlist. About 4,200 of the
ASAP7 cells are inverters behind flip-flops, because the kit's flops have only an inverted output and every register
keeps its stored polarity. Layout will add port, repair and hold buffers, the clock tree and the scan flops, so the
placed counts will be higher. We expect the ASAP7 outline to be set from the measured area rather than the plan: at
58% utilization the synthesized cells need about 106 x 53 um before the scan swap, against the planned 134 x 67 um.
IHP needs about 1,300 x 650 um against 1,470 x 735 um.

Timing
------

Synthesis met both clocks by its own estimate of the layout (ASAP7 with 2 ps to spare, IHP with 0.12 ns). Static
timing of the netlists in OpenSTA, in the functional mode at SS and slow, with ideal clocks, the 5% derates and the
uncertainties but without wire parasitics, gives these worst setup slacks by pipeline stage. Stages are read from the
register names.

=======  =========================  ==========  ===========
Stage    Worst endpoint (ASAP7)     ASAP7 (ps)  IHP (ns)
=======  =========================  ==========  ===========
R2       fold check edge vectors    82.8        1.46
R3       cross-product halves       56.1        1.16
R4       cross products             73.8        1.29
R5       area sum                   129.1       0.95
R6       record event               131.8       1.54
T3       interpolation partials     72.9        1.39
T4       interpolation sum          84.2        1.30
T6       refilter products          77.3        1.29
T7       refilter sum and round     82.8        1.32
T9, R7   freeze control counters    94.1        1.30
=======  =========================  ==========  ===========

The input registers (R1, T1) and the valid and select stages (T2, T5, T8) have over 450 ps on ASAP7. The register
port crossing, bounded to one clk period, has 180 ps left on ASAP7 and 1.91 ns on IHP. Its worst path runs from the
held write data on the cfg_clk side through the freeze threshold computation into the clk side:

::

    Startpoint: u_register_port.access_data[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by cfg_clk)
    Endpoint: u_freeze_control.threshold[1][23]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
      87.56   87.56 ^ u_register_port.access_data[5]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)
      ...
      60.33  752.15 v _38581_/Y (AO33x2_ASAP7_75t_R)
     932.14 required, 180.00 slack (MET)

The worst stages on ASAP7 (R3 at 56 ps, then T3, R4 and T6) have well under a tenth of the period left before wires
and the clock tree, so they are the stages to watch at the first placement. SLVT is held back until placed timing
asks for it.

Hold at SS with ideal clocks misses by 20 ps only at input registers fed straight from ports (minimum input delay 0),
which hold repair in layout covers. ``check_setup`` reported no unconstrained endpoint and no port without a delay
in either kit.

Equivalence
-----------

Both synthesized netlists, and the globally placed netlists of the first layout with their scan flops and chains,
were proved equal to the RTL with ``scan_en`` held low and ``scan_out`` left out of both sides.

=======================================  =================  =================
Netlist                                  ASAP7              IHP
=======================================  =================  =================
Synthesized                              proved, 12 s       proved, 10 s
Globally placed, scan stitched           proved, 14 s       proved, 11 s
Synthesized, one AND2 made an OR2        refused (1), 47 s  not run
=======================================  =================  =================

The spoilt copy shows that the check fails on a wrong netlist; its report names the changed gate.

Not checked
-----------

- Timing with wires, clock trees, scan flops and the fast corner: these come with the first placement.
- The shift mode, which has ten times the period, was not timed here.
