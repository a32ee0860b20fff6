ASAP7 1.2 GHz grade: first full pass
====================================

The grade went from its placed design through the clock tree, global and detailed routing, the flow's repair stage
on the extracted wires and the GDS with the released flow and the grade's settings (``make layout
LEVEL=wmv_asap7_1200``, commit 7ba73e3, eight threads, about two minutes). Sign-off then ran on it in both modes
(``signoff run signoff/wmv_asap7_1200.toml -j 8 --record``, run ``grade_1200_first_pass``, 14 minutes), followed
by the project's own checks. Nothing in the flow was changed for this pass.

Stages
------

Slow-corner setup and fast-corner hold as the flow reads them, and the SLVT share of the logic cells (taps and
fillers aside).

==================  ==========  ==========  ==========  ==========
Stage               Setup (ps)  Hold (ps)   Cells       SLVT
==================  ==========  ==========  ==========  ==========
Global placement    -6.9                    23,094      5.9%
Placed              +23.8                   23,934      7.5%
Clock tree          +44.1       +7.8        26,754      11.7%
Global route        +37.2       +8.4        27,188      10.9%
Final               +37.5       +8.0        27,490      10.7%
Sign-off            +41.3       +4.0        27,490      10.7%
==================  ==========  ==========  ==========  ==========

Placement and the tree run with ideal, then propagated clocks and placement parasitics; the last two flow rows
use extracted wires. Setup repair with the propagated clocks after the tree resized 10,501 cells and added 467
buffers, and brought most of the new SLVT cells (3,125 at the tree, 2,949 after the repair at global route). Hold
repair then added 2,345 buffers. The share stays far under the limit of 35% at every stage, so the plan's fallback
(a slower grade) is not needed.

The LVT tree has 168 ps of insertion at SS, against 225 ps for release 1.0's RVT tree, with 29 ps of skew. Global
route ended with 1,273 tracks over the reduced capacity and no edge short of tracks, and detailed routing with no
violation.

Sign-off
--------

``SIGNOFF PASS wmv_asap7_1200: 27 passed`` (excerpt in ``runs/signoff_wmv_asap7_1200.txt``).

==========================================  =====================  =====================
Figure                                      Grade                  Limit
==========================================  =====================  =====================
Setup, func, SS with OCV                    +41.3 ps               0
Hold, func, FF                              +4.0 ps                0
Setup and hold, shift                       +171.8 ps, +4.0 ps     0
Func port registers from the mean, clk      14.7 ps                41.65 ps
Shift port registers from the mean          16.2 ps                500 ps
Clock-pin slew, typical                     40.7 ps                60 ps
Static drop, worst rail                     2.23%                  3%
Power on the workload, typical              15.9 mW
Cells synthesized                           21,669                 43,000
Die area                                    6,677.1 um2
Final utilization                           66.7%
Latencies (tap, record), checks per kcycle  10, 8, 2000            18, 10, 1896
Coverage (lines, branches)                  99.7%, 99.1%
Mutants (all, control)                      100%, 100%
DRC, LVS, router                            clean
==========================================  =====================  =====================

The drop is under the 2.8% at which the plan tightens the M9 strap pitch, so the grade keeps the grid settings
of ``wmv_asap7``, whose pitch follows the core's width. Power is under the 17 to 19 mW expected: the grade has
fewer placed cells than release 1.1 (27,490 against 27,893), and its SLVT leakage is small at the typical corner
(0.05 mW). Sign-off's DRC sampled 36 of the die's 72 windows, as on ``wmv_asap7``.

Project checks
--------------

* Equivalence of the final netlist with the patched RTL, through the globally placed netlist with 87 register
  copies: proved (``make equivalence`` with the final netlist).
* Scan flush through all eight chains of the final netlist: pass.
* Four-state reset on the RTL, the synthesized and the final netlist: pass.
* Placed-design check on the placed DEF and the final DEF: pins, layers and chains pass, SLVT 7.5% and 10.7%,
  final utilization 66.3% (reported). The floorplan check gave 57.75% utilization.
* Timing correlation at the 20 worst endpoints: sign-off reads setup 3.2 to 10.3 ps better than the flow at SS
  and hold 5.9 to 6.3 ps worse at FF.
* Clone table from the placed database: 77 registers, 87 copies (``runs/clones/wmv_asap7_1200.csv``).

Open after this pass
--------------------

* Hold at FF is +4.0 ps at sign-off while the flow read +8.0 ps. The worst hold endpoints are the tap input
  registers, and they read 6 ps worse at sign-off than in the flow, where release 1.0's worst read 0.8 ps worse.
  Their input budgets are set against the clock arrival of a reference register near the mean. Sign-off picks it
  in a session of each corner (at FF ``g_lane[0].u_lane.rgb_t3[6]``), while the flow, with both corners loaded,
  picks one for both (``g_lane[1].u_lane.rgb_t2[13]`` in a session on the final database). The flow keeps the
  hold margin of ``wmv_asap7`` (8 ps), and this gap takes most of it. Closure has to repair the port paths
  against sign-off's fast-corner reference, since a chip's flat timing reads hold inside a block a few
  picoseconds worse again.
* No Vt recovery pass has run: the 2,949 SLVT cells are those that repair chose.
* The die-area goal is not yet in the grade's limits.
