ASAP7 1.2 GHz grade: closure and release 1.2
============================================

The first full pass (record "ASAP7 1.2 GHz grade: first full pass") signed off with +4.0 ps of hold at FF, where
the flow had read +8.0 ps, and with no Vt recovery. Closure changed the flow in two places, both for the grade
alone. The port budgets now count from each corner's own reference register, as sign-off times them (commit
f3ab725), and a Vt recovery stage follows the flow's last repair (commit f0d9a36). ``make layout
LEVEL=wmv_asap7_1200`` at f0d9a36 (eight threads, 1 minute 53 seconds with synthesis) and a whole sign-off run on
it without ``--record`` (run ``grade_1200_closure``, 14 minutes) gave the figures below. The same layout was built
twice, in two build folders, with byte-equal final DEFs and netlists.

Hold at the tap input registers
-------------------------------

The tap and record inputs are budgeted against the clock arrival at a reference register, the one nearest the
mean arrival (``at_mean_arrival``). Sign-off picks it in a session of each corner on extracted wires. The flow
read the constraints right after loading each stage's database, before any parasitics were estimated, and with
both corners loaded picked one register for both. On the first-pass layout that register,
``g_lane[1].u_lane.rgb_t2[13]``, arrived at FF about 6 ps after the fast corner's mean once wires were in, so the
flow timed the tap paths against a late clock and read their hold 6 ps too well.

In a layout session that sets ``reference_corners`` (the grade's setup), the SDC now sets the late budgets against
the register nearest the slow corner's mean and the early budgets against the fast corner's, and each stage reads
the constraints again once parasitics are estimated or extracted (``refresh_port_budgets``). With one corner
loaded, as in sign-off and the views, both sides take ``at_mean_arrival``'s register, so sign-off's constraints
are unchanged. On the closed layout the flow and the views pick the same registers,
``g_lane[0].u_lane.src_t2[37]`` at SS and ``g_lane[1].u_lane.src_t3[45]`` at FF.

The flow's repair on the extracted wires (8 ps margin) then held every endpoint at +8 ps or more against these
budgets, and the tap paths ended at +9.1 ps. The worst hold endpoints at sign-off are now lane registers, most
of them at their scan inputs.

=====================================================  ========================  ========================
Fast-corner hold                                       First pass                Closed
=====================================================  ========================  ========================
Flow, final                                            +8.0 ps                   +8.0 ps
Sign-off, func FF                                      +4.0 ps                   +7.4 ps
Worst endpoints at sign-off                            tap input registers       lane registers
Flow against sign-off, 20 worst endpoints              -6.3 to -5.9 ps           -0.9 to 0.0 ps
Tap paths, flow with the old and the new reference     +10.2 and +4.4 ps         +14.6 and +9.1 ps
=====================================================  ========================  ========================

The last row comes from ``make port-reference``, which times a final layout's port paths with the reference as
the flow used to pick it and as sign-off picks it. On the released layouts, which stay frozen (final databases
whose DEFs equal run ``release_1_2``'s), the old pick was 2.7 ps pessimistic on ASAP7 and 3.8 ps optimistic on
IHP:

==============  ===================================  ===================================
Level           Tap paths, fast hold, old pick       Same, each corner's pick with wires
==============  ===================================  ===================================
wmv_asap7       +8.4 ps                              +11.2 ps
wmv_asap7_eco   +8.5 ps                              +11.2 ps
wmv_ihp         +64.9 ps                             +61.1 ps
wmv_ihp_eco     +98.8 ps                             +98.3 ps
==============  ===================================  ===================================

So release 1.0 and 1.1 share the mismatch, but their sign-off hold (+7.1 ps ASAP7, +53 ps IHP 1.0) does not rest
on it: on ASAP7 sign-off reads the tap paths better than the flow did, and on IHP the 3.8 ps is under a tenth of the
50 ps hold uncertainty.

Vt recovery
-----------

``make recover`` runs after the ECO stage. It extracts the ECO's database and swaps each SLVT logic cell that has
an LVT twin for it, from the most slack down. A swap that takes the slow corner's setup slack through the cell
under 10 ps, the margin that repair keeps after the tree and at global route, is undone. Registers, clock gates and
cells on a clock net are never touched, although the grade has no SLVT among them. Twins share footprint and pins,
so the routing stays, and the fillers are placed again. The stage took 26 seconds, and
``reports/recover_leakage.txt`` holds the leakage at TT and SS.

==========================================  ==================  ==================
Figure                                      Before recovery     After recovery
==========================================  ==================  ==================
SLVT logic cells                            2,900 (10.4%)       276 (0.99%)
Swaps kept, undone                                              2,624, 276
Flow setup, SS                              +38.8 ps            +10.0 ps
Flow hold, FF                               +8.0 ps             +8.0 ps
Leakage, TT (flow session)                  40.1 uW             24.1 uW
Leakage, SS (flow session)                  320 uW              230 uW
Sign-off setup, func SS                     +41.3 ps (first)    +13.6 ps
Sign-off leakage on the workload, TT        0.049 mW (first)    0.026 mW
==========================================  ==================  ==================

The "before" flow figures are the closed layout's ECO database, and the sign-off "before" figures are those of
run ``grade_1200_first_pass``, whose SLVT share was 10.7%. Leakage fell 40% at TT and 28% at SS. Setup now rests
near the 10 ps floor on many paths, and sign-off reads it 3 to 7 ps better than the flow at the 20 worst endpoints.
The stage is kept, since the grade signs off with it.

Static drop
-----------

The first pass read 2.23% at 15.9 mW, below release 1.1's 2.26% at 14.5 mW. We read sign-off's drop and power
reports of run ``release_check_1_2`` for the three ASAP7 levels with ``flow/scripts/power_regions.py``, which
bins each instance's current over the die and along each rail between the M9 straps (``python3
flow/scripts/power_regions.py SIGNOFF_RUN FINAL_DEF [--grid 4x2] [--net VDD]``; it stops on a missing or unparsed
input, and was seen to on each).

* The figure is the worse of the two rails, VSS at every level. Sign-off feeds each rail at its eight full-height
  M9 straps (pitch 14.56 um in release 1.0 and 1.1, 14.63 um in the grade, since the pitch follows the core).
* Every worst point is a clock leaf buffer on the VSS rail at y = 5.94 um, between the first two straps from the
  west. That rail runs along the top of the tap input band and holds the row of leaf buffers that clock it.
* The grade's added current went into the registers (10.0 to 12.1 mA), which are LVT and clocked 13% faster, and
  spread over the band and the lanes. Its tree has fewer and larger buffers (225 against 332), and the worst
  stretch of that rail draws 220.6 uA against 268.6 uA in release 1.1.

======================  ========  =========  ===============================  ==========  =============
Level                   Power     Drop VSS   Worst point                      SW region   Worst stretch
======================  ========  =========  ===============================  ==========  =============
wmv_asap7 (1.0)         14.66 mW  2.29%      ``clkbuf_leaf_3__04806_`` 16.0   4.01 mA     271.9 uA
wmv_asap7_eco (1.1)     14.52 mW  2.26%      ``clkbuf_leaf_3__04806_`` 16.0   3.96 mA     268.6 uA
wmv_asap7_1200 (first)  15.91 mW  2.23%      ``clkbuf_leaf_2__04817_`` 14.4   4.78 mA     220.6 uA
wmv_asap7_1200 (closed) 16.14 mW  2.25%      ``clkbuf_leaf_2__04817_`` 14.4   4.72 mA     222.4 uA
======================  ========  =========  ===============================  ==========  =============

The x position of the worst point is in um, and the south-west region is a quarter of the die (4 x 2 grid). The
closed layout's row comes from run ``grade_1200_closure``. So the drop fell while power rose because the drop
follows the current of one stretch of the leaf-buffer row between two straps, about 1% of the die's, and not the
total. Sign-off's measurement shows no fault. The fault was in the grade's expectation (specification, section
"ASAP7 1.2 GHz grade"), which scaled the drop with total power; that section now says so. The grade's east stretch
of the same rail reads within 0.1 mV of the worst, so the figure can move by a tenth of a percent with a few leaf
buffers.

Sign-off of the closed layout
-----------------------------

Run ``grade_1200_closure`` gave 27 passes and one failure, ``record``, whose recorded figures were the first
pass's (setup 0.0136 against 0.0413 ns recorded, wire length 204,046 against 197,336 um). The release run below
records the new figures.

==========================================  =====================  =====================  ==========
Figure                                      First pass             Closed                 Limit
==========================================  =====================  =====================  ==========
Setup, func, SS with OCV                    +41.3 ps               +13.6 ps               0
Hold, func, FF                              +4.0 ps                +7.4 ps                0
Setup and hold, shift                       +171.8 ps, +4.0 ps     +96.6 ps, +7.4 ps      0
Func port registers from the mean, clk      14.7 ps                15.9 ps                41.65 ps
Clock-pin slew, typical                     40.7 ps                40.5 ps                60 ps
Static drop, worst rail                     2.23%                  2.25%                  3%
Power on the workload, typical              15.9 mW                16.1 mW
Leakage on the workload, typical            0.049 mW               0.026 mW
Placed cells, utilization                   27,490, 66.7%          27,939, 67.3%
Wire length                                 197,336 um             204,046 um
==========================================  =====================  =====================  ==========

The closed layout has 449 more placed cells than the first pass, among them 280 more hold buffers (3,365) and 175
more rebuffering cells, and 6.7 mm more wire. Power rose 0.23 mW with them while leakage halved.

Views and pictures
------------------

``make views LEVEL=wmv_asap7_1200`` and ``make views-check`` now serve the grade (view settings keyed by kit). On
the closed layout the LEF passed 5 of 5 items, the Liberty views agreed with the routed timing within 1.07 ps at
both corners, and the integration SDC with sign-off's within 0.42 ps (tolerance 2 ps). ``make views-selftest``
caught all 19 spoilt copies. The LEF, Liberty and integration SDC are committed and listed under ``[[rebuilt]]``.
``make unit-picture`` drew ``doc/images/wmv_asap7_1200_units.png``.

Release 1.2
-----------

``make signoff`` ran on a clean checkout of commit 5d1a13d beside the locked limits, with an empty build folder
(run ``release_1_2``, 138 minutes, exit 0). It built release 1.0's two layouts, release 1.1's ECO on each and the
grade, and for each of the five configurations the views and their checks, ``signoff run --record``, the
equivalence proof of the final netlist and the project's scripts.

==================  =======================  ==========================================================
Configuration       Sign-off                 Layout
==================  =======================  ==========================================================
wmv_asap7           SIGNOFF PASS, 28 checks  final DEF and netlist equal to run ``release_1_1``'s
wmv_asap7_eco       SIGNOFF PASS, 29 checks  final DEF and netlist equal to run ``release_1_1``'s
wmv_ihp             SIGNOFF PASS, 29 checks  final DEF and netlist equal to run ``release_1_1``'s
wmv_ihp_eco         SIGNOFF PASS, 30 checks  final DEF and netlist equal to run ``release_1_1``'s
wmv_asap7_1200      SIGNOFF PASS, 28 checks  final DEF and netlist equal to run ``grade_1200_closure``'s
==================  =======================  ==========================================================

The grade's checks now include ``rebuilt`` (LEF, both Liberty views and both integration SDCs equal to the
committed ones) and the die-area goal (6,677.1 um² against 6,680). Its figures equal those of run
``grade_1200_closure`` above. Its project scripts passed: the equivalence proof of the final netlist through the
globally placed netlist (87 clones), the placed-design check on the placed and final DEFs (SLVT 7.5% and 1.0%,
final utilization 66.9% reported), the scan flush through all eight chains, the four-state reset on the RTL, the
synthesized and the final netlist, the views checks and the timing correlation (setup gap +3.1 to +6.5 ps at SS,
hold gap -0.9 to 0.0 ps at FF). ``signoff run --release`` then ran on the grade in the same checkout:
``SIGNOFF PASS wmv_asap7_1200: 29 passed``, the recorded figures compared (``record`` 18 of 18).

What failed or went unchecked
-----------------------------

* The flow's per-corner pick reads the arrivals through the layout tool's branch of sign-off's SDC helper
  (``::clock_arrival::sinks``). The SDC stops with an error where that is missing, and the views' SDC check, which
  runs in OpenSTA, drops ``reference_corners``.
* The views' SDC check catches a lost grade in its setup items only (110 ps apart); hold does not depend on the
  period.
* The recovery stage's closing check (setup after the swaps not below the floor) was not seen to fail on a bad
  input.
* Setup after recovery rests near the 10 ps floor on many paths. Sign-off's gap to the flow was +3.1 to +6.5 ps at
  the 20 worst endpoints, so a flow change that costs more than about 10 ps of setup needs a recovery margin set
  again.
