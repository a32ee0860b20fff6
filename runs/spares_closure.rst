IHP production layout: closure and release 1.3
==============================================

The production layout ``wmv_ihp_spares`` closed on its first full pass. The flow is release 1.0's IHP flow with
four changes: release 1.0's outline given by rows and sites, the spare groups after global placement, the ECO
stage's margins raised to keep back the metal fill's cost (setup 0.25 ns, hold 0.10 ns), and port budgets counted
from each corner's own reference register, as on the 1.2 GHz grade. Every layout ran on four threads.

Runs
----

=====================  =======  =======================================================================================
Run                    Commit   What it did
=====================  =======  =======================================================================================
``spares_first_pass``  8f29c47  first layout (5 min) and whole sign-off (27 min): every check passed but ``rebuilt``
                                (no views committed yet) and ``record`` (no figures recorded yet)
``fill_spares``        8f29c47  ``make fill-timing`` and ``signoff run --only slack`` on the scratch DEF with the fill
``spares_rebuilt``     5def6b8  the layout again, with the flow's own clock arrivals for the per-corner reference;
                                same sign-off figures to the last digit; a second checkout gave the same final DEF,
                                netlist and database byte for byte; views built and committed from it
``spares_signoff``     b03fc58  whole sign-off with the committed views (all checks but ``record``); correlation
                                and every project script on that layout at 6e40964
``release_1_3``        6e40964  ``make signoff`` on a clean checkout, then ``signoff run --release``
=====================  =======  =======================================================================================

Figures
-------

Sign-off of the final layout, without and with the GDS fill read in as a grounded net (scratch DEF of ``make
fill-timing``, ``signoff run --only slack``). The flow's own figures are from ``make fill-timing``.

=======================================  ===============  ===============  ===============
Figure                                   release 1.1      without fill     with fill
=======================================  ===============  ===============  ===============
Setup, slow corner, sign-off             +0.318 ns        +0.272 ns        +0.065 ns
Hold, fast corner, sign-off              +0.096 ns        +0.086 ns        +0.047 ns
Setup, slow corner, flow (func)                           +0.230 ns        +0.011 ns
Hold, fast corner, flow (func, shift)                     +0.076 ns        +0.052 ns
Port registers from the mean, func       62 ps            198 ps
All registers from the mean, shift       272 ps           499 ps
Clock-pin slew, typical                  64.7 ps          72.0 ps
Static drop, worst rail                  0.34%            0.46% (VSS)
Power on the workload, typical           70.5 mW          74.1 mW
Placed cells (fill aside)                39,942           41,500 (702 spares)
Cell area                                654,910 um²      680,860 um² (70.4% of the core)
=======================================  ===============  ===============  ===============

Hold with the fill keeps 47 ps beyond the 50 ps uncertainty in both modes, against the 6 ps that the integration
notes promise, and setup keeps 65 ps. The fill took 0.207 ns of setup and 0.039 ns of hold at sign-off, about
what it took on release 1.0 (0.185 and 0.030 ns). The flow's ECO stage aimed at 0.25 ns of setup and 0.10 ns of
hold and stopped at 0.230 and 0.090 ns in the functional mode. Its own worst path is ``scan_en`` into the
``cfg_clk`` registers (0.183 ns), which only the flow's own mode times.

Fill in timing
--------------

We kept the fill out of the database and held its cost back in the ECO stage's margins, as release 1.1's ECO
does, because neither extraction reads fill from the database: the flow's and sign-off's both left ``FILLS`` and
fill wires out on a test layout (record "Metal fill in IHP timing"). A grounded fill net in the final DEF would
have been timed, but it would also have entered sign-off's LVS and routing checks and the hand-off DEF as a net
of the block. The margins come from release 1.0's measurement, and on this layout the fill cost the flow 0.219 ns
of setup and 0.024 ns of fast-corner hold, inside them. ``make fill-timing`` now fails below 6 ps of slack with
fill on this level; a floor of 20 ps failed on the setup figure, as it should.

Port reference
--------------

The flow picks the late budgets' reference register at the slow corner and the early ones' at the fast corner
once parasitics are in. On the final layout these are the registers that sign-off's constraints pick in a session
of each corner (``g_lane[1].u_lane.addr_t2[13]`` at the slow corner and ``u_record_intake.record_vertex_r1[93]`` at
the fast one for ``clk``, as ``make port-reference`` and the views' corner sessions read them), so what remains
between the two is extraction and timer. At the 20 tap-input endpoints with the worst fast-corner hold at sign-off, the flow reads
0.5 to 3.2 ps less than sign-off (mean 2.0 ps); the worst of them, ``u_tap_input.g_pixel[0].source[106]``, is
+90.5 ps at sign-off and +90.0 ps in the flow. Over the 20 worst hold endpoints of the whole block the flow is
between 18.4 ps below and 2.4 ps above sign-off (``make timing-correlation``). The clock arrivals now come from
the layout tool's own timer; on the grade that gave the same pick at each of 14 reads of the constraints and the
same final DEF as release 1.2.

Clock tree
----------

The spare flops cost more clock than planned. They are free-running sinks of ``clk`` spread over the die, where
every other register in the lanes and the fold check sits behind a clock gate, and the tree builder balances each
of them to the tree's latency with a chain of its own. A scratch run of the same placement without spares, taken
to the tree, shows the cost:

==================================  ============  ============
After the tree, slow corner         with spares   without
==================================  ============  ============
``clk`` latency, mean               1.82 ns       1.39 ns
``clk`` latency, max                2.34 ns       1.54 ns
``clk`` skew                        0.67 ns       0.25 ns
Port registers from their mean      0.171 ns      0.057 ns
Clock buffers                       1,527         1,314
==================================  ============  ============

The latest clock pin is a spare flop (``spare_29_flop``, 2.45 ns at the tree, 2.52 ns at sign-off in shift). All
sign-off limits hold: the port registers stay within 198 ps of their mean against 300 ps, every register within
499 ps against 800 ps in shift, and shift hold passes with the spare flops in the chains. The integration SDC
carries the later arrival (2.194 ns against 1.797 ns at the reference register, slow corner). We did not change
the tree for this release. Hanging the spare flops on the tree after it is built needs a free-running leaf near
each group, and the lanes have almost none (47 free-running leaves in all; most lane groups lie 200 to 640 um
from the nearest one).

Checks
------

Three project scripts did not know the level on the first pass and were mended before the release run:

* The placed-design check stopped at chain 5, whose last leg runs through eight repair cells into ``scan_out[5]``;
  it now follows up to sixteen.
* The timing correlation had no entry for the level.
* The scan flush read the clock periods from a limits file named after the level, and its chain trace did not
  know the scan flop with two outputs, so chains 1, 2 and 4 to 7 stopped at their first spare flop. The shift
  itself was right (0 bits wrong).

Each new check was seen to fail: ``make check-spares-selftest`` (eleven cases, among them a spoilt inventory line
and a missing inventory), ``make drop-in-selftest`` on the level's own views (ten cases),
``make recover-selftest LEVEL=wmv_asap7_1200`` (the stage stopped at -62.7 ps against its 10 ps floor), and the fill
floor above. ``make scan-flush-selftest`` still fails its three spoilt netlists with the new trace.

Unchecked
---------

* The slack listing beside the spare inventory is without the fill, which takes about 0.2 ns more.
* The drop-in check leaves out the pins' antenna figures, which differ by layout.
* Floating fill is not modelled, so the figures with fill are bounds.
* The self-tests do not run in ``make signoff``.
* The integration SDC's header names one reference register for both corners, the slow corner's, though its
  fast-corner figures are those of the fast corner's register (the same holds for the other levels' files).
