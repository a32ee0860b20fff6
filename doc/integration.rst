Alfonsino-WMV integration notes
===============================

Alfonsino-WMV is a hard block that abuts the warp engine on its long south side.
It watches the engine's record bus and pixel tap, and drives ``freeze`` and
``fault`` to the safety manager. The ASAP7 build goes into the cockpit SoC's
head-up display pipe and the IHP SG13G2 build into the entry HUD controller, with
one block beside the warp engine on each chip. Both builds come from the same RTL
and have the same pins, pin order, registers and latencies.


Hand-off views
--------------

``make layout`` builds the GDS, netlist and DEF of one kit (``LEVEL=wmv_asap7``
or ``LEVEL=wmv_ihp``) from a clean checkout. The SDC and the pin order are
source files, read by synthesis and layout as they stand. The LEF abstract, the
Liberty models and the SPEF are not built yet, because no make target writes
them.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - View
     - Content
     - Status
   * - GDS
     - Routed layout of the block, merged with the kit's standard cells
     - Built by make
   * - Netlist
     - Routed gate-level Verilog, with scan chains stitched and clones in place
     - Built by make
   * - DEF
     - Routed layout with the pins, the power grid and fill
     - Built by make
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes
     - Source file
   * - Pin order
     - The south-edge order, west to east
     - Source file
   * - LEF
     - Abstract with the outline, the signal and supply pins, and obstructions
       on every layer inside the outline
     - Not built yet
   * - Liberty, slow and fast
     - Timing models of the block at both corners
     - Not built yet
   * - SPEF
     - Parasitics of the routed block
     - Not built yet

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ASAP7
     - IHP SG13G2
   * - Slow
     - SS, 0.63 V, 100 C
     - slow, 1.08 V, 125 C
   * - Fast
     - FF, 0.77 V, 0 C
     - fast, 1.32 V, -40 C

The block fills every routing layer inside its outline, up to M9 on ASAP7 and
TopMetal2 on IHP, so the chip routes around it.


Pins
----

The 985 functional pins sit on the south edge in the engine's port order. From
west to east they are tap pixels 0 and 1, then ``tap_valid`` and the record bus,
``clk`` and ``rst_n``, ``freeze`` and ``fault``, the register port, ``cfg_clk`` and
``cfg_rst_n``, and then tap pixels 2 and 3. The exact order is in the pin-order
file of each kit, and the Alfonsino-WMV specification, section Floorplan, gives
its groups.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ASAP7
     - IHP SG13G2
   * - Die
     - 115.02 x 57.51 um
     - 1413.72 x 706.86 um
   * - South pin pitch
     - 0.116 um
     - 1.43 um
   * - South pin layers, alternating from the west
     - M5 and M3
     - Metal2 and Metal4
   * - Scan pins, west edge near its south end
     - M4
     - Metal3
   * - Supply pins (VDD, VSS)
     - M9
     - TopMetal2

The engine's matching ports must line up with these pins, so that the buses run
straight north into the block.


Clocks and resets
-----------------

The chip provides two clocks.

* ``clk`` is the warp engine's own clock, 1.06 GHz on ASAP7 and 175 MHz on IHP.
  The input budgets assume that the engine's bus registers and the block share
  this clock.
* ``cfg_clk`` clocks the register port, 250 MHz on ASAP7 and 50 MHz on IHP. It
  may have any phase and frequency relation to ``clk`` up to that frequency.
* In scan shift both clocks run at 100 MHz on ASAP7 and 25 MHz on IHP.

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released at any
time, in any order, because each is synchronized inside the block. Both clocks
must run while either reset is low. Each pin must stay low for at least the
minimum length, alone or together with the other.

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

A driver weaker than the one assumed, or a heavier load, uses part of the block's
own budget and must be checked at chip level.


Safety outputs
--------------

``freeze`` and ``fault`` come straight from flops clocked by ``clk``.

* ``fault`` is high for one cycle in each cycle that brings at least one new
  enabled fault.
* ``freeze`` rises when the faults of one frame reach the programmed limit (reset
  value 1), and stays high until software clears it through the COMMAND register
  or ``rst_n`` is asserted.
* A faulty beat at the tap reaches both outputs 10 ``clk`` cycles after the edge
  that samples it (9.4 ns on ASAP7, 57.1 ns on IHP). A faulty record takes 8
  cycles (7.5 ns and 45.7 ns).

Both outputs are low from the third ``clk`` edge after ``rst_n`` falls until a
fault is found after the reset.


Scan
----

Every register is a scan flop, and the block has eight chains.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - about 675 flops each
   * - 7
     - ``cfg_clk``
     - 79 flops

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` high shifts every
chain and opens every clock gate. It must be 0 in functional operation. During
shift both clocks run at the shift frequency, and a full load takes about 675
cycles, the length of the longest chain (6.8 us on ASAP7, 27 us on IHP).


Power
-----

The supply pins are the block's top straps, vertical M9 over horizontal M8 on
ASAP7 and horizontal TopMetal2 over vertical TopMetal1 on IHP, and the chip's
grid connects to these straps. Signals stay on M1 to M7 and on
Metal1 to Metal5.

The static IR drop within the block is held to 3% of the supply per rail on
ASAP7 and 2% on IHP. That is the block's share, and the chip's drop up to the
block's supply pins adds to it, so the chip budget must leave room for both.


Status
------

The block is not yet signed off. The README carries its sign-off status and the
table of targets against measured results.
