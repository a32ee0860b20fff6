Alfonsino-WMV integration notes
===============================

Alfonsino-WMV is a hard block that abuts the warp engine on its long south side.
It watches the engine's record bus and pixel tap, and drives ``freeze`` and
``fault`` to the safety manager. The ASAP7 build goes into the cockpit SoC's
head-up display pipe and the IHP SG13G2 build into the entry HUD controller, with
one block beside the warp engine on each chip. Both builds come from the same RTL
and have the same pins, pin order, registers and latencies.

Figures below come from the whole sign-off run of each level in ``make signoff``
on a clean checkout of commit 377b781 (run ``release_1_0``), unless a line
names another run.


Placement beside the engine
---------------------------

The block is a 2:1 rectangle whose long south side faces the warp engine.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ASAP7
     - IHP SG13G2
   * - Die
     - 115.02 x 57.51 um
     - 1413.72 x 706.86 um
   * - Placed cells (fill and taps left out)
     - 27,846
     - 39,331
   * - Routing layers used inside the outline
     - M1 to M9
     - Metal1 to TopMetal2

The block fills every routing layer inside its outline, so the chip routes
around it. The engine's bus registers should sit right below the south edge, with
the buses running straight north into the pins. Keep at least one routing track
of each pin layer free in front of the pins.


Pins
----

The 985 functional pins sit on the south edge in the engine's port order. From
west to east they are tap pixels 0 and 1, then ``tap_valid`` and the record bus,
``clk`` and ``rst_n``, ``freeze`` and ``fault``, the register port, ``cfg_clk`` and
``cfg_rst_n``, and then tap pixels 2 and 3. The 17 scan pins (``scan_en``,
``scan_in[0..7]``, ``scan_out[0..7]``) sit on the west edge near its south end.
``make views`` writes the order as built, with each pin's centre, size and layer
(``build/LEVEL/views/wmv_pins.csv``), and the LEF carries the same places.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ASAP7
     - IHP SG13G2
   * - South pin pitch
     - 0.116 um
     - 1.43 um
   * - South pin layers, alternating from the west
     - M5 and M3
     - Metal2 and Metal4
   * - Scan pins
     - M4
     - Metal3
   * - Supply pins (VDD, VSS)
     - 8 + 8 straps on M9
     - 9 + 9 straps on TopMetal2


Clocks and resets
-----------------

The chip provides two clocks.

* ``clk`` is the warp engine's own clock, 1.06 GHz on ASAP7 and 175 MHz on IHP.
  The input budgets assume that the engine's bus registers and the block share
  this clock.
* ``cfg_clk`` clocks the register port, 250 MHz on ASAP7 and 50 MHz on IHP. It
  may have any phase and frequency relation to ``clk`` up to that frequency.
* In scan shift both clocks run at 100 MHz on ASAP7 and 25 MHz on IHP.

The clock trees start at the ``clk`` and ``cfg_clk`` pins. The arrival at the port
registers is part of the port timing in the Liberty views, so the chip's tree
needs no allowance beyond balancing the engine's registers to the block's
``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock arrival at each corner's reference port register
     - ASAP7
     - IHP SG13G2
   * - ``clk``, slow corner, late
     - 250.7 ps
     - 1.794 ns
   * - ``clk``, fast corner, early
     - 115.5 ps
     - 0.677 ns
   * - ``cfg_clk``, slow corner, late
     - 103.0 ps
     - 0.546 ns

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released at any
time, in any order, because each is synchronized inside the block. Both clocks
must run while either reset is low. Each pin must stay low for at least the
minimum length, alone or together with the other. Either clock may stop while
both resets are high. An access in progress then waits and completes when the
clock runs again.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Reset length
     - ASAP7
     - IHP SG13G2
   * - Minimum, functional clocks
     - 19.8 ns
     - 102.9 ns
   * - Minimum, shift clocks
     - 80 ns
     - 320 ns

A reset takes effect two edges of its own clock after the pin falls and ends two
edges after it rises. A register write acknowledged between the fall of
``rst_n`` and the end of the clk reset may have been erased and must be
repeated. Software should therefore configure the block after both resets have
ended. The Alfonsino-WMV interface, section Resets, gives the full rules.


Timing at the boundary
----------------------

The block is timed against the budgets below, which are the specification's. They
count from the mean clock arrival at the block's port registers, which the clock
tree holds within 47 ps on ASAP7 and 300 ps on IHP.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget outside the block
     - ASAP7
     - IHP SG13G2
   * - Bus inputs (``rec_*``, ``tap_*``), arrival after ``clk``
     - 377 ps
     - 2.29 ns
   * - ``freeze`` and ``fault``, wire and setup at the safety manager
     - 471 ps
     - 2.86 ns
   * - Register port, each way, on ``cfg_clk``
     - 1.8 ns
     - 9 ns
   * - Scan ports in ``shift``
     - 4 ns
     - 16 ns
   * - Driver assumed at every input
     - BUFx4_ASAP7_75t_R
     - sg13g2_buf_4
   * - Load assumed at every output
     - 5 fF
     - 20 fF

The engine must launch its bus from registers on ``clk`` and hold each word for a
full cycle, and the safety manager must capture ``freeze`` and ``fault`` on
``clk``. The register port is a four-phase handshake, so its 1.8 ns and 9 ns are
bounds on the wires and the host's registers, not a synchronous budget. A driver
weaker than the one assumed, or a heavier load, uses part of the block's own
budget and must be checked at chip level.

The crossings between ``clk`` and ``cfg_clk`` stay inside the block. Each is
bounded to one ``clk`` period with clock latency left out, and has no hold check,
because the two clocks have no phase relation.


Safety outputs
--------------

``freeze`` and ``fault`` come straight from flops clocked by ``clk``.

* ``fault`` is high for one cycle in each cycle that brings at least one new
  enabled fault.
* ``freeze`` rises when the faults of one frame reach the programmed limit (reset
  value 1), and stays high until software clears it through the COMMAND register
  or ``rst_n`` is asserted.
* A faulty beat at the tap changes both outputs at the tenth ``clk`` edge,
  counting the edge that samples it as the first, 9 cycles after it (8.5 ns on
  ASAP7, 51.4 ns on IHP). A faulty record changes them at the eighth, 7 cycles
  after it (6.6 ns and 40.0 ns).

Both outputs are low from the third ``clk`` edge after ``rst_n`` falls until a
fault is found after the reset.


Scan and test mode
------------------

Every register is a scan flop, and the block has eight chains.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - 689 to 694 flops
   * - 7
     - ``cfg_clk``
     - 79 flops

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` high shifts every
chain and opens every clock gate. It must be 0 in functional operation, and the
``func`` constraints hold it there. During shift both clocks run at the shift
frequency, and a full load takes 694 cycles at most (6.9 us on ASAP7, 27.8 us on
IHP).
The chain lengths and order are written by the layout flow to
``build/LEVEL/reports/scan_chains.txt``, and every chain of the final netlist is
flushed in simulation by ``make scan-flush``.


Power
-----

The supply pins are the block's top straps, vertical M9 over horizontal M8 on
ASAP7 and horizontal TopMetal2 over vertical TopMetal1 on IHP. The chip's grid
connects to these straps from above, at every crossing if it can. Signals stay on
M1 to M7 and on Metal1 to Metal5.

The static IR drop inside the block, from the supply pins to the cell rails, is
the block's share of the chip's budget. The chip's drop up to the supply pins adds
to it, so the chip's budget must leave room for both.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Power and drop
     - ASAP7
     - IHP SG13G2
   * - Drop inside the block, worst rail, limit
     - 3%
     - 2%
   * - Drop inside the block, worst rail, measured
     - 2.29%
     - 0.35%
   * - Power on the workload, typical corner
     - 14.7 mW
     - 70.7 mW


Hand-off views
--------------

``make views LEVEL=wmv_asap7`` (or ``wmv_ihp``) writes every view of a level into
``build/LEVEL/views/`` from the final layout, and ``make views-check`` checks
them. ``make signoff`` does both for both levels. The LEF and Liberty files are
also committed under ``views/LEVEL/`` and the integration SDC under
``constraints/integration/LEVEL/``, and sign-off holds them equal to the rebuilt
ones.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - How it is made
     - What it leaves out
   * - GDS (``wmv.gds``)
     - The final layout merged with the kit's standard cells
     - Nothing inside the outline
   * - Netlist (``wmv.v``)
     - Final netlist with scan flops, clock tree and register clones
     - Tap and fill cells, supplies
   * - LVS netlist (``wmv_lvs.v``)
     - The same with VDD and VSS on every cell
     - Tap and fill cells, which hold no devices
   * - LEF (``wmv.lef``)
     - Abstract of the final layout: outline, every signal pin at its place and
       layer, the supply straps, and an obstruction over the whole outline on
       every layer used, cuts included. IHP pins carry antenna areas.
     - ``clk`` and ``cfg_clk`` are marked as signals, not clocks
   * - Liberty, slow and fast (``wmv_slow.lib``, ``wmv_fast.lib``)
     - Timing model of the routed block with its extracted wires, each corner
       written in a session of its own, clocks propagated, with no driving cell,
       derate, uncertainty or case analysis. One model serves both modes, since
       ``scan_en`` is left free.
     - Power, the internal crossings; the reset pins appear as setup and hold
       arcs, so the chip bounds them as asynchronous inputs itself
   * - SPEF, slow and fast
     - The router's extraction with the kit's rules and cut resistances, with the
       IHP capacitance scaled by 1.12 (slow) and 0.88 (fast) as sign-off does
     - Against sign-off's own extractor, the total net capacitance reads 9% higher
       on ASAP7 and 2% higher on IHP
   * - SDC, ``func`` and ``shift``
     - The block constraints with every number resolved. Each port delay holds
       the clock arrival at a reference port register, found at each corner
       separately: the late arrival at the slow corner's register for
       ``-max``, and the early arrival at the fast corner's for ``-min``.
     - Setup at the fast corner and hold at the slow corner read the other
       corner's arrival, up to 0.9 ns optimistic on IHP outputs
   * - Pin order (``wmv_pins.csv``)
     - Each signal pin's place and layer from the final DEF, south edge west to
       east, then the west edge south to north
     - Supply pins

The checks compare the LEF with the final DEF (outline, pins, layers and
obstructions), each Liberty's setup, hold and clock-to-output arcs at the port
registers with the routed design's own timing at that corner (within 2 ps on
ASAP7 and 12.5 ps on IHP, a quarter of the hold uncertainty), and the integration
SDC's port slack with sign-off's. ``make views-selftest`` shows each check failing
on spoilt copies.


Release 1.1
-----------

Release 1.1 adds the frame-fault count registers (Alfonsino-WMV interface,
register map) as an ECO on the layouts of release 1.0. Its views are built by
``make eco-views LEVEL=..`` from the ECO's final layout and checked as release
1.0's, and the LEF, Liberty and integration SDC are committed under
``views/wmv_asap7_eco``, ``views/wmv_ihp_eco`` and
``constraints/integration/LEVEL_eco``. Compared with release 1.0's views, as
both were rebuilt in run ``release_1_1`` (commit 1e92f7d):

* Outline, pins, pin order, supply straps and obstructions are the same. The
  ASAP7 LEF differs only in its first line. On IHP eight input pins whose nets
  were routed again carry new antenna areas.
* The Liberty views have the same 4,020 arcs per corner. On ASAP7 the
  clock-to-output time of ``freeze`` is up to 33 ps later at the slow corner,
  because STATUS reads ``freeze`` and the new read select loads the output
  register's net. The input arcs move by at most 2 ps.
* On IHP the ECO's repair adds hold buffers on input paths to keep room for the
  metal fill's capacitance. At the slow corner the setup arcs of some tap inputs
  rise by up to 1.26 ns (``tap_addr[18]``, from -0.98 to +0.28 ns) and their hold
  arcs fall by as much, and at the fast corner both move by up to 0.40 ns. The
  inputs stay within the specification's budgets, which sign-off checks.
* The integration SDC's budgets move by at most 0.2 ps on ASAP7 and 3 ps on IHP,
  with the mean clock arrival at the port registers.


ASAP7 1.2 GHz grade
-------------------

The grade (level ``wmv_asap7_1200``) is release 1.1 hardened again on ASAP7 for
chips whose warp engine runs ``clk`` at 1.2 GHz. It has the pins, pin order, pin
layers, registers and latencies in cycles of the 1.06 GHz build, and takes the
same place beside the engine. ``make views LEVEL=wmv_asap7_1200`` and ``make
views-check`` build and check its views as for the other levels, and ``make
signoff`` runs both. The LEF, the Liberty views and the integration SDC are
committed under ``views/wmv_asap7_1200`` and
``constraints/integration/wmv_asap7_1200``, and sign-off holds them to the
copies that it rebuilds.

The figures in this section come from the release 1.2 run of ``make signoff``
(run ``release_1_2``), and the clock arrivals and view checks from its ``make
views`` and ``make views-check`` on the grade. The 1.06 GHz build's figures are
those of the sections above.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Only ``clk`` is shorter. The port budgets stay in absolute time, because neither
the engine's launch nor the wire to the safety manager gets shorter with the
clock, and ``cfg_clk`` and the shift clocks keep their periods.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - ASAP7 1.06 GHz
     - ASAP7 1.2 GHz grade
   * - ``clk`` period in ``func``
     - 943 ps
     - 833 ps
   * - Crossings and reset pins, maximum delay
     - 943 ps
     - 833 ps
   * - ``cfg_clk`` in ``func``, both clocks in ``shift``
     - 4 ns, 10 ns
     - 4 ns, 10 ns
   * - Bus inputs, ``freeze`` and ``fault``, register port
     - 377 ps, 471 ps, 1.8 ns
     - 377 ps, 471 ps, 1.8 ns
   * - Scan ports in ``shift``, driver and load
     - 4 ns, BUFx4_ASAP7_75t_R, 5 fF
     - 4 ns, BUFx4_ASAP7_75t_R, 5 fF
   * - Port registers from the mean clock arrival
     - 47 ps
     - 41.6 ps
   * - Tap and record to ``freeze`` and ``fault``, from the edge that samples
       the input
     - 8.5 ns, 6.6 ns
     - 7.5 ns, 5.8 ns
   * - Minimum reset length, functional clocks
     - 19.8 ns
     - 19.3 ns

The grade's port registers stay within 15.9 ps of their mean clock arrival. Its
clock tree is built from LVT buffers, so the clock reaches them earlier than in
the 1.06 GHz build. The integration SDC carries these arrivals in its port
delays.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Clock arrival at each corner's reference port register
     - ASAP7 1.06 GHz
     - ASAP7 1.2 GHz grade
   * - ``clk``, slow corner, late
     - 250.7 ps
     - 188.4 ps
   * - ``clk``, fast corner, early
     - 115.5 ps
     - 92.5 ps
   * - ``cfg_clk``, slow corner, late
     - 103.0 ps
     - 77.9 ps

Outline and pins
~~~~~~~~~~~~~~~~

The grade has an outline of its own, sized for 58% starting utilization from
its own synthesized netlist. It is 0.9% larger than the 1.06 GHz build's, so the
south pins stand slightly further apart. The pin layers, the scan pins on the
west edge and the supply straps are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - ASAP7 1.06 GHz
     - ASAP7 1.2 GHz grade
   * - Die
     - 115.02 x 57.51 um
     - 115.56 x 57.78 um
   * - Placed cells (fill and taps left out)
     - 27,846
     - 27,939
   * - South pin pitch
     - 0.1159 um
     - 0.1164 um
   * - Supply pins (VDD, VSS)
     - 8 + 8 straps on M9
     - 8 + 8 straps on M9

Power and drop
~~~~~~~~~~~~~~

The grade dissipates 16.1 mW on the workload at the typical corner, against
14.7 mW for the 1.06 GHz build. Leakage is 0.026 mW of it, after Vt recovery
left 276 SLVT cells. The worst rail drops 2.25% inside the block, against 2.29%
in the 1.06 GHz build and a limit of 3% per rail, so the grade keeps that
build's grid and the chip's drop budget can be planned as for it. The worst
point lies on the VSS rail along the top of the tap input band, as in the
1.06 GHz build.

Hold allowance
~~~~~~~~~~~~~~

Hold at the fast corner passes by 7.4 ps at sign-off, beyond the hold
uncertainty of 8 ps, where the 1.06 GHz build has 7.1 ps. The worst hold paths
end at lane registers, most of them at their scan inputs, and the layout flow
reads about 9 ps on the paths from the bus inputs. The flow repairs hold
against the same port budgets as sign-off at each corner, so this allowance
covers the 4 to 6 ps by which flat timing at the chip reads hold inside a block
worse than the block alone.

What differs in the views
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's views are made by the same scripts and checks as those of
``wmv_asap7``, with the same units (ps and fF), supply layer (M9) and check
tolerance (2 ps).

* The LEF has the grade's outline and pin places. Pin names, layers and order,
  the supply straps and the obstructions are those of ``wmv_asap7``.
* The Liberty views have the same pins and arcs, in libraries named
  ``wmv_asap7_1200_slow`` and ``wmv_asap7_1200_fast``. They agree with the
  routed design's own timing within 1.07 ps at both corners.
* The integration SDC sets ``clk`` to 833 ps and bounds the crossings and reset
  pins to 833 ps. Its port delays hold the grade's clock arrivals, so the bus
  inputs get 565.4 ps for ``-max`` and 92.5 ps for ``-min`` (627.7 ps and
  115.5 ps on ``wmv_asap7``). Its port slack agrees with sign-off's within
  0.42 ps.

IHP production layout with spare cells
--------------------------------------

The production layout (level ``wmv_ihp_spares``) is release 1.1's function laid
out anew on IHP in release 1.0's outline, with spare cells for later fixes in
the metal and via layers alone. It replaces release 1.1's IHP block in the
chip's floorplan without a change there. ``make views LEVEL=wmv_ihp_spares`` and
``make views-check`` build and check its views as for the other levels, and the
LEF, the Liberty views and the integration SDC are committed under
``views/wmv_ihp_spares`` and ``constraints/integration/wmv_ihp_spares``.

The figures in this section come from the release 1.3 run of ``make signoff``
(run ``release_1_3``). Release 1.1's figures are those of run ``release_1_1``.

Drop-in
~~~~~~~

``make drop-in-check`` compares the level's views with release 1.1's
(``wmv_ihp_eco``) and passes on all 1,004 pins and 75 constraints.

* The LEF has the same outline (1413.72 x 706.86 um), pins, pin order, layers,
  shapes, supply straps and obstructions. Only the antenna areas of the pins
  differ, because the nets behind them were routed anew.
* The integration SDC holds the same clocks, uncertainties, case analysis,
  driver, load, derates and exceptions, and every port budget is the same once
  each file's clock arrival is taken out.
* The clock arrives later at the reference port registers (next section), so
  the port delays themselves differ. A chip that timed its ports with release 1.1's
  SDC must take the new one.

Clock arrival
~~~~~~~~~~~~~

The spare flops are sinks of the ``clk`` tree, spread over the die away from the
other free-running registers, and the tree builder balances them with the rest.
That deepened the tree. Without the spares the same placement gave a mean ``clk``
latency of 1.39 ns at the slow corner after the tree, and with them 1.82 ns
(run record "IHP production layout: closure and release 1.3").

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Clock arrival at each corner's reference port register
     - Release 1.1
     - Production layout
   * - ``clk``, slow corner, late
     - 1.797 ns
     - 2.194 ns
   * - ``clk``, fast corner, early
     - 0.678 ns
     - 0.813 ns
   * - ``cfg_clk``, slow corner, late
     - 0.547 ns
     - 0.662 ns
   * - ``clk`` port registers from their mean arrival, ``func``
     - 62 ps
     - 198 ps
   * - All registers from their mean arrival, ``shift``
     - 272 ps
     - 499 ps

The port registers stay within the 300 ps that the port budgets assume, and
every register within the 800 ps of the shift budgets. The bus inputs must
therefore be held 0.135 ns longer after the ``clk`` pin's edge at the fast
corner than with release 1.1 (``-min`` 0.813 ns against 0.678 ns), and may
arrive 0.397 ns later at the slow corner.

Spare cells
~~~~~~~~~~~

The 702 spare cells sit in 50 groups on a 10 x 5 grid (specification, section
"IHP production layout with spare cells"). Each group has a NAND2, NOR2,
inverter, AOI21, AOI22, OAI21, MUX2, XOR2 and XNOR2, a ``sg13g2_buf_8``, an
antenna diode, its own tie cells and a scan flop on ``clk``. Groups 05 and 06
hold one more scan flop each, on ``cfg_clk``. Every spare input is tied and
every output open, apart from each flop's ``Q``, which carries its scan chain.
The spare flops shift with their chains, so the chip's scan patterns must
allow for 52 more flops, 10 more in each of chains 1, 2, 4, 5 and 6 and two more
in chain 7.

``runs/spares/wmv_ihp_spares.csv`` lists every spare with its group, cell,
place, clock, chain, position in the chain and tie nets, as ``make
spare-inventory`` writes it from the final layout. A fix that uses a spare
adds about 0.45 ns at the slow corner, and twice that when the next group's
cell is used. ``runs/spares/wmv_ihp_spares_slack.txt`` lists the six units
whose worst slow-corner setup slack with the metal fill is below that (the
lanes, the fold check, freeze control, the CRC check and the record intake).

Fill in timing
~~~~~~~~~~~~~~

The layout's GDS carries metal fill as release 1.0's does, in the GDS alone,
so the SPEF and Liberty views leave its coupling out. Its ECO stage repairs to
margins that keep back the fill's cost (0.25 ns of setup and 0.10 ns of hold).
Read in as a grounded net, the fill leaves sign-off with +0.065 ns of setup
and +0.047 ns of hold at the fast corner, so hold keeps 47 ps beyond the 50 ps
uncertainty with the fill counted. That is more than the 6 ps allowance kept
for flat timing at the chip, which reads hold inside a block 4 to 6 ps worse
than the block alone. ``make fill-timing`` holds the flow's own figures with
fill to at least 6 ps in both modes.

Power and drop
~~~~~~~~~~~~~~

The layout dissipates 74.1 mW on the workload at the typical corner, against
70.5 mW for release 1.1. The spare flops toggle their clock every cycle and
their branches added about 213 clock buffers. The worst rail drops 0.46%
(VSS, at a clock leaf buffer in the south-east corner), against 0.34% and the
limit of 2%.

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - Release 1.1
     - Production layout
   * - Placed cells (fill aside)
     - 39,942
     - 40,798 and 702 spares
   * - Cell area, share of the core
     - 654,910 um² (67.7%)
     - 680,860 um² (70.4%)
   * - Setup at the slow corner, hold at the fast corner, without fill
     - +0.318 ns, +0.096 ns
     - +0.272 ns, +0.086 ns
   * - Clock-pin slew at the typical corner
     - 64.7 ps
     - 72.0 ps
   * - Liberty views
     - 4,020 arcs per corner
     - the same pins and arcs

Release 1.4: configuration lock on the production layout
--------------------------------------------------------

Release 1.4 adds the configuration lock, register LOCK at 0x0C, and sets the
revision in ID to 2 (Alfonsino-WMV interface, section Configuration lock). On
IHP it comes as level ``wmv_ihp_spares_eco``, a change to the production
layout's metal and via masks alone, made from its spare cells. Every cell keeps
its master and place, and the pins, outline and clock tree are the production
layout's, so the block replaces ``wmv_ihp_spares`` in the chip's floorplan
without a change there. ``make lock-views`` builds and checks its views, which
are committed under ``views/wmv_ihp_spares_eco`` and
``constraints/integration/wmv_ihp_spares_eco``.

The figures in this section come from the ECO's runs in the record
"Configuration lock: metal-only ECO on the production layout" and from run
``release_1_4``, which built all seven configurations from the RTL in a clean
checkout of commit 3186eb0 (``make signoff``). The level ended there in
SIGNOFF PASS, and ``signoff run --release`` passed on it in the same checkout:
release 1.4 is released at that commit.

Masks that change
~~~~~~~~~~~~~~~~~

Six masks change, and the chip's next revision needs new ones for them alone.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Mask
     - GDS layer
     - Polygons that differ
   * - Via1
     - 19
     - 19
   * - Metal2
     - 10
     - 305
   * - Via2
     - 29
     - 179
   * - Metal3
     - 30
     - 161
   * - Via3
     - 49
     - 95
   * - Metal4
     - 50
     - 177

Every other mask is the production layout's: the base layers, Metal1, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. Compared with the production
layout's GDS over every datatype, each of these metal and via masks is
unchanged, its metal fill included (``make lock-held-layers``). The changes lie
in one area at the south edge, from x = 698 to 929 um and from y = 5 to 325 um,
and the counts above include the metal fill drawn again around them.

Sign-off's frozen check holds each via with both layers that it joins, so a
held Metal1 holds Via1 too. The change adds 17 Via1 and removes one, each inside
a cell's Metal1 pin: a spare's output, a spare input taken off its tie, or the
pin of a net that now reaches a spare. The level's sign-off configuration lists
these nets (no cell) as the check's exceptions, with that reason, and the mask
comparison above shows Metal1 unchanged.

Lock and software sequence
~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to LOCK with bit 0 set sets the lock. From then on a write to CONTROL,
AREA_MIN, AREA_MAX, TOLERANCE, SEED or FREEZE_LIMIT is acknowledged and changes
nothing, while COMMAND and every read act as before. Only a clk reset clears
the lock, and ``cfg_rst_n`` leaves it set, so the chip's reset controller must
let software pulse the block's ``rst_n``.

A ``rst_n`` reset that falls between the setup writes and the lock write
returns the six registers to their reset values, and the lock write then locks
these in. The repeated setup writes are acknowledged and refused, and only
another ``rst_n`` pulse clears the state (Alfonsino-WMV design review, finding
15). Software therefore sets up the block in this order once both resets have
ended.

1. Read ID for the revision.
2. Write CONTROL, AREA_MIN, AREA_MAX, TOLERANCE, SEED and FREEZE_LIMIT, with
   every undefined bit 0.
3. Write 0x00000001 to LOCK.
4. Read back the six registers and LOCK. Each of the six must read exactly the
   word written. LOCK must read 0x00000001 at revision 2 or later. A block at
   revision 0 or 1 reads 0 there, and that is not a mismatch.
5. On a mismatch, have the reset controller pulse ``rst_n`` for at least the
   minimum reset length (section Clocks and resets), and start again at step
   2 once the reset has ended.

Revision of each build
~~~~~~~~~~~~~~~~~~~~~~

With ``LANES`` = 2, ID reads as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 20 54 14

   * - Revision
     - ID
     - Levels
     - Lock
   * - 0
     - 0x574D5602
     - ``wmv_asap7``, ``wmv_ihp``
     - no
   * - 1
     - 0x574D5612
     - ``wmv_asap7_eco``, ``wmv_ihp_eco``, ``wmv_asap7_1200``,
       ``wmv_ihp_spares``
     - no
   * - 2
     - 0x574D5622
     - ``wmv_ihp_spares_eco``
     - yes

The ASAP7 builds take the lock in a later release as an ordinary ECO, and carry
revision 1 until then (Alfonsino-WMV interface, section Revision of each build).

Spares used and left
~~~~~~~~~~~~~~~~~~~~

The lock takes 15 of the 702 spares, all in groups 05, 06 and 15 beside the
register file. ``runs/spares/wmv_ihp_spares_eco.csv`` marks every spare used or
free, as ``make spare-inventory`` writes it from the ECO's layout, and
``runs/spares/wmv_ihp_spares_eco_mapping.csv`` gives each used spare's function
and nets (specification, section "Metal-only ECO on the IHP production layout
(release 1.4)").

.. list-table::
   :header-rows: 1
   :widths: 30 34 18 18

   * - Kind
     - Cell
     - Used
     - Free
   * - Scan flop on ``clk``
     - ``sg13g2_sdfrbp_1``
     - 1
     - 49
   * - Scan flop on ``cfg_clk``
     - ``sg13g2_sdfrbp_1``
     - 0
     - 2
   * - NAND2
     - ``sg13g2_nand2_2``
     - 3
     - 47
   * - NOR2
     - ``sg13g2_nor2_2``
     - 2
     - 48
   * - Inverter
     - ``sg13g2_inv_2``
     - 2
     - 48
   * - AOI21
     - ``sg13g2_a21oi_2``
     - 2
     - 48
   * - AOI22
     - ``sg13g2_a22oi_1``
     - 0
     - 50
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 1
     - 49
   * - MUX2
     - ``sg13g2_mux2_2``
     - 2
     - 48
   * - XOR2
     - ``sg13g2_xor2_1``
     - 2
     - 48
   * - XNOR2
     - ``sg13g2_xnor2_1``
     - 0
     - 50
   * - Buffer
     - ``sg13g2_buf_8``
     - 0
     - 50
   * - Antenna diode
     - ``sg13g2_antennanp``
     - 0
     - 50

Every group keeps its tie cells, and the used spares' unused inputs stay on
their own group's ties. A later fix near the register file should note three
points.

* Group 05 has no free gate left but its AOI22, XNOR2 and buffer. Group 06
  has used its inverter, NAND2 and MUX2, and group 15 its NAND2, AOI21, NOR2
  and XOR2.
* ``spare_15_mux2`` is listed free, but the router found no access to its
  output without changing Metal1.
* The slack listing beside the inventory
  (``runs/spares/wmv_ihp_spares_eco_slack.txt``) counts the metal fill and
  names 7 of the 13 units below the 0.45 ns cost of one spare. The register
  file is new among them, at 0.294 ns (``read_data[4]``, through its new
  XOR2).

The lock register is ``spare_05_flop``, at position 89 of chain 1. It keeps its
place, so the chains keep their lengths. In capture that bit now takes the
lock's next state instead of a tied 0, so the chip's test patterns must be made
from the ECO's netlist.

Timing and views
~~~~~~~~~~~~~~~~

* The clock tree is the production layout's, and the integration SDC carries
  the same ``clk`` arrivals (2.194 ns late at the slow corner, 0.813 ns early
  at the fast corner). The ``cfg_clk`` arrival at the slow corner is 0.659 ns
  against 0.662 ns, so the register port's ``-max`` delays move by 3 ps. The
  header names other reference registers at the same ``clk`` arrivals.
* The LEF holds the same lines as the production layout's, antenna areas
  included, in another order. The Liberty views have the same pins and arcs.
* Sign-off reads +0.272 ns of setup at the slow corner and +0.086 ns of hold at
  the fast corner without the fill, as for the production layout, +0.448 ns of
  shift-mode setup (0.781 ns before, now at the LOCK read path) and 74.09 mW on
  the workload (runs ``release_1_4_partial`` and ``release_1_4``, the same figures).
* With the fill read in as a grounded net, the flow's timing of the whole layout
  keeps +0.011 ns of setup and +0.052 ns of hold (``make fill-timing``, at least
  6 ps), and at the endpoints that the change touches setup keeps at least
  0.257 ns and hold at least 0.239 ns.


Known limits
------------

* The IHP GDS carries metal fill on Metal1 to TopMetal2, on the kit's fill
  datatype, and meets the kit's density rules on its own (Metal3 at 37.0% is the
  closest to its 35% minimum). The fill is in the GDS alone, so the SPEF and
  Liberty views leave out its coupling. With the fill read in as a grounded net,
  sign-off's slack on release 1.0 falls to +0.018 ns of setup and +0.023 ns of
  hold, and on release 1.1, whose repair allows for it, to +0.086 ns and
  +0.066 ns (runs record "Metal fill in IHP timing"). The ASAP7 GDS has no fill, because its
  deck has no density rules; the chip's fill step covers it.
* The integration SDC counts from the clock at the pins, so it carries the
  block's clock arrival at one corner per bound (see Hand-off views).
* Hold at the fast corner passes by 7.1 ps on ASAP7 and 53 ps on IHP at sign-off,
  beyond the hold uncertainty of 8 ps and 50 ps. Flat timing at the chip may read
  it a few picoseconds worse.
* On IHP the port registers stay within 268 ps of the mean clock arrival, against
  the 300 ps that the port budgets assume.
* The README lists what else is open.
