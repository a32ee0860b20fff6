Alfonsino-WMV specification
===========================

Alfonsino-WMV is a warp mesh validator and fold detector for a head-up display.
It sits beside the HUD warp engine, runs on the engine's clock and checks the
engine's output as it streams past. For every 16x16-pixel output tile it checks
the mesh record that the engine read from memory, and for a sample of the output
pixels it recomputes the engine's result from that record and compares. A failed
check pulses ``fault``. Enough failures in one frame raise ``freeze``, which tells
the display to hold its last good frame.

The block is one flat, logic-only SystemVerilog RTL (top module ``wmv``) with no
macros, and all of its state is in flops. We harden the same RTL twice, on ASAP7
at 1.06 GHz and on IHP SG13G2 at 175 MHz, with the same pipeline and the same
latencies in cycles. A faster ASAP7 grade takes release 1.1 of the RTL to
1.2 GHz with the same latencies (section ASAP7 1.2 GHz grade). An IHP
production layout places release 1.1 anew in release 1.0's outline, with spare
cells for later metal-only fixes (section IHP production layout with spare
cells). Release 1.4 adds a configuration lock, which the production layout takes
as a change in its metal and via layers alone (sections "Configuration lock
(release 1.4)" and "Metal-only ECO on the IHP production layout (release 1.4)").
The ports and registers, and every rule that can be seen at them, are given in
the Alfonsino-WMV interface.


Function
--------

The engine drives two streams, and neither is ever stalled. Each cycle can bring
one record and one beat.

* The record bus brings one mesh record per tile, ahead of the tile's pixels. A
  record holds the source positions of the tile's four corners in signed 12.4
  fixed point, the tile index and a CRC-32. We hold two records, the one in use by
  the current tile (CURRENT) and the one waiting for its tile (NEXT).
* The pixel tap brings four output pixels per beat. Each pixel comes with its
  position in the tile, the engine's RGB 10:10:10 result, and the 2x2 source
  pixels and the source address that the engine filtered.

Every record is checked as it arrives. Its CRC must match, each edge of the mesh
cell must fit signed 8.4, all four corner cross products must carry the
programmed sign, and the cell area must lie inside a programmed window.

From each beat the sampler picks one pixel for each shadow lane, and each lane
checks its pixel against the CURRENT record. The lane interpolates the record's
vertices to the pixel centre at 1/8 pixel, checks the source address, refilters
the four source pixels with 1/8 weights and compares each channel with the
engine's value within a programmed tolerance. With two lanes, half of all pixels
are checked.

Freeze control counts record faults, pixel faults and pixel checks per frame,
keeps a log of the first fault, and drives ``fault`` and ``freeze``. Software
reaches the configuration and status registers through a request/acknowledge port
on ``cfg_clk``.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Module
     - Content
   * - Top
     - ``wmv``
     - Unit instances, reset synchronizers, ``LANES`` lanes (2)
   * - Tap input
     - ``wmv_tap_input``
     - T1 registers of the four pixels
   * - Record intake
     - ``wmv_record_intake``
     - R1 registers, NEXT and CURRENT slots, promotion, frame start, frame tag
   * - CRC check
     - ``wmv_crc_check``
     - CRC-32 over the record, first half at R2, compare at R3
   * - Fold check
     - ``wmv_fold_check``
     - Edge vectors, range check, eight 12x12 multipliers, sign and area window,
       record event
   * - Sampler
     - ``wmv_sampler``
     - 16-bit LFSR and the pixel select of each beat
   * - Shadow lane
     - ``wmv_lane``
     - Interpolation, address check, refilter, channel compare, lane event (one
       instance per lane, parameter ``LANE``)
   * - Freeze control
     - ``wmv_freeze_control``
     - Two count banks, ``fault``, ``freeze``, first-fault log
   * - Register file
     - ``wmv_register_file``
     - Configuration and status registers, the configuration lock from release
       1.4, clk side of the register port
   * - Register port
     - ``wmv_register_port``
     - cfg_clk side of the register port
   * - Wrappers
     - ``wmv_sync``, ``wmv_clock_gate``
     - Two-flop synchronizer, and the clock gate with one file per kit that
       instantiates the kit's own gate

The lanes are the largest and hardest unit. Every module has a file of its own,
named after it.


Arithmetic
----------

All arithmetic is exact two's complement integer arithmetic, and every rounding is
half up. Vertices are in 1/16 pixel (signed 12.4). Source x grows to the right and
y downwards.

Fold check
~~~~~~~~~~

The vertices go round the tile, V0 top left, V1 top right, V2 bottom right and V3
bottom left. The edges are computed per axis at 17 bits::

   E0 = V1 - V0     E1 = V2 - V1     E2 = V3 - V2     E3 = V0 - V3

An edge component fits signed 8.4 when it lies in [-2048, 2047]. The cross
product at corner k takes the low 12 bits of each component as a signed number,
even when the range check fails::

   Ck = E(k-1).x * Ek.y - E(k-1).y * Ek.x        (E(-1) = E3)

Each Ck needs 25 bits. With SIGN = 0 every Ck must be strictly positive, and with
SIGN = 1 strictly negative, so a zero product always fails. An unmirrored tile has
positive products, which is why SIGN resets to 0.

The area is (C0 + C2) / 2 in 1/256 pixel². To avoid rounding, the 26-bit sum is
compared with twice the inclusive window at 33 bits::

   2 * AREA_MIN <= C0 + C2 <= 2 * AREA_MAX

An undistorted 16x16 tile has C0 = C2 = 65,536 and an area of 65,536, which is
256 pixel².

Interpolation and refilter
~~~~~~~~~~~~~~~~~~~~~~~~~~

A pixel at column i and row j of its tile has its centre at a = 2i + 1 and
b = 2j + 1 in 1/32 of the tile. Its bilinear weights are::

   W0 = (32 - a)(32 - b)    W1 = a(32 - b)    W2 = ab    W3 = (32 - a)b

They lie between 1 and 961 and sum to 1024. Per axis, the exact source point in
1/16384 pixel is P = W0 V0 + W1 V1 + W2 V2 + W3 V3, which needs 27 bits. Source
pixel centres lie at half-integer coordinates, as output pixel centres do, so
half a source pixel (2^13) is taken off before P is rounded to 1/8 pixel::

   Q = floor((P - 2^13 + 2^10) / 2^11)

The address is floor(Q / 8), an arithmetic shift by three, and the fraction is
f = Q mod 8, the low three bits. The address is compared with ``tap_addr`` over
its whole integer part, so a point outside the signed 12-bit range never matches.
An undistorted tile gives f = 0 in both axes.

With fx and fy taken from the two axes, each channel is refiltered from the
source pixels p00, p10, p01 and p11 as::

   ref = floor(((8-fx)(8-fy) p00 + fx(8-fy) p10 + (8-fx)fy p01 + fx fy p11 + 32) / 64)

The four weights sum to 64, so ref never exceeds 1023 and needs no clamp. A
channel fails when the absolute difference between ref and engine is greater
than its tolerance, where engine is that channel of ``tap_rgb``.

Both bilinear sums factor into a blend along the rows and a blend down the
columns. Because 32 - a = 2(15 - i) + 1, every interpolation weight is a 6-bit
wire, and no weight multiplier is needed::

   P   = (32 - b) * ((32 - a) V0 + a V1) + b * ((32 - a) V3 + a V2)
   ref = ((8 - fy) * ((8 - fx) p00 + fx p10) + fy * ((8 - fx) p01 + fx p11) + 32) >> 6

The lanes compute the row blends and the column blends in separate stages, so no
product is wider than 6 x 21 bits.

CRC
~~~

The record CRC is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected), with
the register set to all ones at the start and a final XOR with all ones. It runs
over 18 bytes, rec_vertex[7:0] first, then rec_vertex[15:8] and so on up to
rec_vertex[127:120], then rec_tile[7:0] and rec_tile[15:8]. The result must
equal ``rec_crc``. The CRC of the ASCII string "123456789" is 0xCBF43926.


Pipeline
--------

Stages are named after the ``clk`` edge that performs them, counting the edge that
samples the input as edge 1. Every lane has the same depth.

.. list-table:: Tap path
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - T1
     - Input registers of the four pixels, loaded on ``tap_valid``
   * - T2
     - Each lane selects its pixel (sampler bits plus lane index), LFSR step,
       promotion of NEXT to CURRENT on the first beat of a tile
   * - T3
     - CURRENT slot read (vertices, tile, tag, valid), row blends of both axes
   * - T4
     - Column blends with the rounding constant, Q
   * - T5
     - Address compare, refilter weights from the fractions
   * - T6
     - Refilter row blends, three channels
   * - T7
     - Refilter column blends and rounding
   * - T8
     - Channel compare against the tolerance, lane event
   * - T9
     - Freeze control (enables, count banks, log, freeze decision)
   * - T10
     - ``fault`` and ``freeze`` output registers

.. list-table:: Record path
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - R1
     - Input registers, loaded on ``rec_valid``
   * - R2
     - Slot write, edge vectors, first half of the CRC
   * - R3
     - Edge range check, the 12x6 half products of the cross products, CRC
       compare, frame start, frame tag into the slot
   * - R4
     - Half products shifted and summed into C0 to C3
   * - R5
     - Sign check, area sum C0 + C2
   * - R6
     - Area window compare, record event
   * - R7
     - Freeze control
   * - R8
     - ``fault`` and ``freeze`` output registers

A beat sampled at edge 1 can change ``fault`` and ``freeze`` at edge 10, and a
record at edge 8. The requirements allow at most 18 and 10 cycles. Counts and
the log change at edges 9 and 7.

The lanes read the slot only at T3. A record sampled at edge e is written at e+1
and gets its frame tag at e+2, and the first beat of its tile, sampled at e+1 at
the earliest, reads the slot at e+3. Two slots are therefore enough even when
records come back to back.

Record events reach freeze control two cycles ahead of lane events from the same
input cycle, so the first record of a frame overtakes the last beats of the frame
before. Every event therefore carries the frame tag of its record, and freeze
control keeps two banks of counts selected by that tag. A lane needs no record
status, because a pixel fault is reported whatever its record's own checks gave.


Throughput
----------

The requirement is four times a 1920x720 panel at 60 Hz::

   4 x 1920 x 720 x 60 Hz = 331.8 Mpixel/s

At 175 MHz that is 331.8 / 175 = 1.896 checks per cycle. Each lane checks one
pixel per beat and a beat can come every cycle, so ``LANES`` lanes give ``LANES``
checks per cycle. One lane gives 1.0 and falls short. Two give 2, which is 5%
above the need, and are built. Three would give 3. The cycle count is the same
on ASAP7. The testbench's sustained workload reports ``FIGURE
checks_per_kcycle``, which must be at least 1896 and is 2000 with a beat in every
cycle.


Stage depth
-----------

ASAP7 at its SS corner sets the stage depth, because its period is the tighter
one in gate delays.

* ASAP7. The 943 ps period loses 28 ps to setup uncertainty, 47 ps to 5% OCV and
  about 105 ps to a scan flop's clock-to-output (about 75 ps) and setup (about
  30 ps). About 760 ps remain. A gate with a realistic load costs about 34 ps in
  LVT and 46 ps in RVT, so a stage holds 22 LVT levels before wires and about 20
  after them.
* IHP. The 5.714 ns period loses 170 ps to uncertainty, 286 ps to OCV and about
  0.75 ns to clock-to-output and setup. About 4.5 ns remain, which at 0.18 to
  0.2 ns a gate is 23 to 25 levels.

We cut every stage for about 20 LVT levels, so the same cut closes on IHP. SLVT is
kept for the few paths that still miss, because its share may not exceed 35% of
the ASAP7 cells.

The long multiply-add paths are split evenly.

* The interpolation runs its row blends at T3 and its column blends at T4. Each
  blend is two products with a 6-bit weight and their sum, and the column blend
  also adds the rounding constant.
* Each of the eight 12x12 cross-product multiplies is split at bit 6 of one
  operand. R3 forms the two 12x6 half products, the high one signed and the low
  one unsigned, and R4 shifts and sums them into the 25-bit Ck.
* The refilter runs its row blends at T6 and its column blends with the rounding
  at T7.

A stage that still misses at placement is split in the RTL, as long as both
latencies stay within their limits. The latencies then change in both builds, in
this specification and in the testbench.


Size
----

The size was planned for ``LANES`` = 2 and is dominated by the lanes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Registers (planned)
   * - Tap input
     - 730
   * - Record intake and slots
     - 470
   * - CRC and fold check
     - 900
   * - Shadow lanes (2 x 1,150)
     - 2,300
   * - Freeze control
     - 270
   * - Register file, sampler and register port
     - 330
   * - Clones from placed timing, and margin
     - 500
   * - Total
     - 5,500

The plan estimated about 46,000 cells on ASAP7 and about 30,000 on IHP. The
first synthesis was to replace these estimates and set ``LANES`` to 2 or 3,
whichever came nearer both, with one value for both builds. One lane is never
chosen, because it misses the throughput. If two lanes are well off the
estimates, the planned size is corrected instead.


RTL freeze
----------

The RTL is frozen at ``LANES`` = 2. The first synthesis gave the figures below
(run record First synthesis, section Size).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Cells, 2 lanes
     - 21,491
     - 31,393
   * - Cells, 3 lanes
     - 27,361
     - 41,151
   * - Cells, plan's estimate
     - 46,000
     - 30,000
   * - Flip-flops, 2 lanes
     - 4,786
     - 4,786
   * - Clock gates, 2 lanes
     - 40
     - 40
   * - Cell area, 2 lanes
     - 3,284 um²
     - 492,130 um²

Three lanes bring ASAP7 nearer its estimate but take IHP far past its own, so
they are not nearer both estimates. IHP lands on its estimate. ASAP7 lands at
47% of it, because the kit's AO, OA and full-adder cells absorb logic that IHP
builds from two-input gates, and the plan overstated the ASAP7 count. Two lanes
are therefore well off the ASAP7 estimate, and we correct the planned ASAP7 size
to the measured one. That is about 21,500 cells after synthesis and about 27,700
in the routed layout, with scan flops, repair buffers and the clock tree (run
record Routed layouts against sign-off, section Final layouts).

The design has 4,786 registers. Layout adds register clones: 119 copies of 111
registers on ASAP7 (``wmv_asap7``), 87 of 77 on the 1.2 GHz grade, 146 of 138 on
IHP (``wmv_ihp``) and 133 of 127 on the IHP production layout, as the committed
clone tables give them (run record Register cloning). The outlines were set from
the synthesized area (section Floorplan).

From the freeze on, the RTL is changed only for a reason found in a report, a
review or a failing test.


Clocks and modes
----------------

``clk`` is the engine's clock and ``cfg_clk`` is asynchronous to it. There are two
modes. In ``func`` both clocks run at their own frequency, and ``scan_en`` is 0.
In ``shift`` both clocks run at the shift frequency and ``scan_en`` is free. The
targets below are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - ASAP7
     - IHP SG13G2
   * - ``clk`` period in ``func``
     - 0.943 ns (1.06 GHz)
     - 5.714 ns (175 MHz)
   * - ``cfg_clk`` period in ``func``
     - 4 ns (250 MHz)
     - 20 ns (50 MHz)
   * - Both clocks in ``shift``
     - 10 ns (100 MHz)
     - 40 ns (25 MHz)
   * - Setup uncertainty
     - 28 ps
     - 170 ps
   * - Hold uncertainty
     - 8 ps
     - 50 ps
   * - OCV derate
     - 5%
     - 5%
   * - Slow corner
     - SS, 0.63 V, 100 C
     - slow, 1.08 V, 125 C
   * - Fast corner
     - FF, 0.77 V, 0 C
     - fast, 1.32 V, -40 C
   * - Input delay, ``rec_*`` and ``tap_*``
     - 377 ps
     - 2.29 ns
   * - Output delay, ``freeze`` and ``fault``
     - 471 ps
     - 2.86 ns
   * - Input and output delay, ``reg_*``
     - 1.8 ns
     - 9 ns
   * - Input and output delay, ``scan_*`` in ``func``
     - 377 ps
     - 2.29 ns
   * - Every port in ``shift``
     - 4 ns
     - 16 ns
   * - Port driver and load
     - BUFx4_ASAP7_75t_R, 5 fF
     - sg13g2_buf_4, 20 fF
   * - Port register skew from the mean
     - 47 ps
     - 300 ps
   * - SLVT share of cells
     - at most 35%
     -
   * - Static IR drop per rail
     - 3%
     - 2%

Setup and hold are checked at both corners. The bus input delay is 40% of the ``clk`` period and the result output delay
50%, because the safety manager sits across the die. The register port has 45%
of the ``cfg_clk`` period each way, and every port in ``shift`` has 40% of the
shift period. The port budgets count from the mean clock arrival at the port
registers.


Resets
------

Each reset pin is active low, asynchronous at the pin, and feeds only a two-flop
synchronizer (``wmv_sync``) in its own domain, sampled as data. The synchronizer
output is the domain's reset. Every other register with a reset value resets
synchronously from it, so every register can be a plain scan flop on both kits.
Pipeline data registers have no reset, while their valid bits do, and no output
depends on a data bit whose valid is 0.

A clock gate whose group holds a register with a reset value has the domain's
reset ORed into its enable, so the group is clocked while the reset is asserted.
Valid bits are never behind the gate that they enable.

The edge timing of each reset, its effect and its minimum length are given in
the Alfonsino-WMV interface, section Resets.


Crossings
---------

Every configuration register lives in the ``clk`` domain, so only the register
port crosses between the clocks.

* The request level goes from ``cfg_clk`` to ``clk``, and the acknowledge level
  back, each through a two-flop synchronizer.
* The payload (write bit, address and write data, 39 bits) and the read data (32
  bits) cross as data qualified by those levels. Each is stable from before its
  level rises until the level has fallen back.
* Each reset pin reaches only its own synchronizer.

The two clocks have no phase relation. Paths between them, and from each reset
pin to its synchronizer, are held to one ``clk`` period (0.943 ns and 5.714 ns)
with clock latency left out, and hold is not checked on them. A synchronized
level takes at least two edges of its receiving clock, which are more than one
``clk`` period apart, so the qualified data has settled before it is used.


Scan and clock gating
---------------------

Every register is a scan flop. Flops are swapped for scan flops after the
floorplan, and chains are stitched by location after the first global placement
and again after cloning. There are eight chains, seven in ``clk`` (chains 0 to 6)
and one in ``cfg_clk`` (chain 7), so no chain crosses clocks. No chain ends on a
synchronizer's first stage. Each ``clk`` chain holds about 675 flops and the
``cfg_clk`` chain 79. In the RTL, ``scan_out`` is 0 and ``scan_in`` is unread.

The design has 40 clock gates, among them the following.

* One for each pixel's input registers (enabled by ``tap_valid``) and one for the
  record input registers (``rec_valid``).
* Seven in each lane, one per stage group from T2 to T8, each enabled by that
  stage's valid.
* One for each record slot (slot write), and one for each writable
  configuration register (write strobe).
* Others on the large groups of the fold check, the count banks and the log.

The test enable of every gate is ``scan_en``, so every gate is open during shift.
In ``func``, ``scan_en`` is 0 by case analysis, and in ``shift`` it is timed.


Floorplan
---------

Outline
~~~~~~~

The outline is a 2:1 rectangle with its long side south, against the warp
engine, sized for a starting utilization of 58%. A rectangle of area A is then
W x W/2 with W = sqrt(2A).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (planned)
     - ASAP7
     - IHP SG13G2
   * - Scan flops, 5,500 at
     - 0.36 um²
     - 66 um²
   * - Other cells, average area
     - 0.08 um² (40,500 cells)
     - 10.7 um² (24,500 cells)
   * - Cell area
     - 5,200 um²
     - 625,000 um²
   * - Outline area at 58%
     - 8,970 um²
     - 1,078,000 um²
   * - Outline
     - 134 x 67 um
     - 1470 x 735 um

The outline was set again from the synthesized, scan-swapped area (3,633 um² on
ASAP7 and 561,755 um² on IHP) at the same aspect ratio and utilization. The
figures below are those of the frozen design.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item (as built)
     - ASAP7
     - IHP SG13G2
   * - Die
     - 115.02 x 57.51 um
     - 1413.72 x 706.86 um
   * - Core
     - 112.86 x 55.35 um
     - 1398.24 x 691.74 um
   * - Utilization at the floorplan
     - 58.2%
     - 58.1%

Pins
~~~~

The south edge carries 985 pins, the 906 bus inputs, ``freeze`` and ``fault``,
73 register port pins, both clocks and both resets. They are spread evenly along
the edge, one every 0.116 um on ASAP7 and every 1.43 um on IHP (the planned
outlines gave 0.136 um and 1.49 um). Neighbouring pins alternate between two
vertical layers, M5 and M3 on ASAP7 and Metal2 and Metal4 on IHP, with the first
of each pair at the west end. Each layer then has a pin every 0.232 um on ASAP7
(6.4 M3 tracks or 4.8 M5 tracks) and every 2.86 um on IHP (6 tracks).

The pins follow the engine's port order, which we write as the pin-order file of
each kit. From west to east the groups are as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Group
     - Ports
     - Pins
   * - 1
     - Tap pixel 0 (``tap_pos[7:0]``, ``tap_rgb[29:0]``, ``tap_src[119:0]``,
       ``tap_addr[23:0]``)
     - 182
   * - 2
     - Tap pixel 1 (the next slice of each field)
     - 182
   * - 3
     - ``tap_valid``, ``rec_valid``, ``rec_vertex``, ``rec_crc``, ``rec_tile``
     - 178
   * - 4
     - ``clk``, ``rst_n``
     - 2
   * - 5
     - ``freeze``, ``fault``
     - 2
   * - 6
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - 73
   * - 7
     - ``cfg_clk``, ``cfg_rst_n``
     - 2
   * - 8
     - Tap pixel 2
     - 182
   * - 9
     - Tap pixel 3
     - 182

Within a group the ports come in the order listed, each with its lowest bit to
the west. ``clk`` lands at about 55% of the width from the west end, close to the
centre. The 17 scan pins (``scan_en``, then ``scan_in[0]`` to ``scan_in[7]``,
then ``scan_out[0]`` to ``scan_out[7]``) sit on the west edge near its south end,
on M4 on ASAP7 and Metal3 on IHP, in that order from south to north.

Layers
~~~~~~

Signals route on M1 to M7 on ASAP7 and on Metal1 to Metal5 on IHP. Power uses M8
and M9 on ASAP7 and TopMetal1 and TopMetal2 on IHP.

Placement
~~~~~~~~~

The tap input registers form a band along the south edge, under their pins.
Above it the fold check, record slots, sampler, freeze control, register file and
register port sit in a centre column, next to the record and result pins. The
lanes stand in columns on either side, lane 0 to the west. Placement is guided by
the pins, and each lane's registers and the logic that feeds only them are held
in the lane's column by a region.

The two pictures below show the final placement of each level with every unit in
a colour of its own. They are drawn by ``make unit-picture`` from the final
database of each level at commit 005e890 (runs record "Timing correlation of the
flow and sign-off"). The legend is part of each picture.

* A register takes the unit of its instance name. Logic takes the unit of the
  registers that it feeds, or of the registers that drive it where it feeds none.
* Clock buffers and clock gates are black. Repair, hold, port and scan buffers,
  tie cells and the reset synchronizers are dark grey, and fill and tap cells
  light grey. The lane regions are dashed.
* Each port is a tick outside the die in the colour of the unit that it reaches,
  so the south edge shows the engine's port order from west to east. The long
  ticks are on M5 (ASAP7) or Metal2 (IHP) and the short ones on M3 or Metal4. The
  scan ports on the west edge are grey.

Both levels show the same arrangement. Each lane fills its column. The tap input
registers form the band along the south edge, and those of pixels 1 and 2 also
climb the inner edges of the lane columns. The record input registers are not in
the band. They sit with the record intake, at about 40% of the die's height,
which runs from the record pins up the west side of the centre column, with the
CRC check beside it. The fold check fills the north of the centre column, freeze
control and the register file its middle and south, and the register port sits at
the south next to its pins. Inside each lane the interpolation registers sit in
the north of the column, the source pixel pipeline in the south and the refilter
at mid-height.

The clock tree cells whose loads all belong to one lane are placed inside that
lane's region (about 280 a lane on IHP and 70 on ASAP7). The upper levels of the
tree, which feed both a lane and the centre column, stand along the inner edges
of the regions, because a region keeps out the cells of other groups.

.. figure:: images/wmv_asap7_units.png
   :width: 100%

   wmv_asap7 placement by unit (die 115.02 x 57.51 um).

.. figure:: images/wmv_ihp_units.png
   :width: 100%

   wmv_ihp placement by unit (die 1413.72 x 706.86 um).


Power grid
----------

* ASAP7. The cell rails are on M1 and M2. Vertical M9 straps drop via stacks onto
  every rail that they cross, and horizontal M8 straps tie them into a mesh. M3 to
  M7 carry no straps, so they are left to signals. The supply pins are on M9.
* IHP. The cell rails are on Metal1. Vertical TopMetal1 straps drop via stacks onto
  the rails, and horizontal TopMetal2 straps tie them. Metal2 to Metal5 carry no
  straps. The supply pins are on TopMetal2. TopMetal2 lines wider than 5 um keep
  5 um apart wherever they run side by side for more than 50 um (the kit's rule
  TM2.bR), straps included, and we measure that on the layout.

The static drop may not exceed 3% per rail on ASAP7 and 2% on IHP. The strap
width and pitch are set from the power of the sustained workload. At the planned
size an M9 pitch of up to about 36 um holds the ASAP7 limit, and the IHP drop is
far below its own (the Alfonsino-WMV design review, section Budgets that hold).

IHP asks for a minimum metal density over the die (35% on Metal1 to Metal5 and
25% on TopMetal1 and TopMetal2). The IHP GDS therefore gets metal fill after the
cells are merged. Rectangles on the kit's fill datatype are placed in the free area
of each layer, kept clear of every shape on that layer by at least the kit's
spacing, and on Metal1 only over plain fill cells and outside the rows. The fill
is in the GDS alone, so extraction and timing leave out its coupling. ASAP7 has no
density rules and gets no fill.


Clock tree
----------

* The ``clk`` root is the ``clk`` pin near the south centre. Trunks use a
  double-width, double-spacing rule and run north into the centre column and east
  and west along the input band.
* Each clock gate sits near the group that it drives, and its branch is built
  under it.
* The port registers on the south band and the ``freeze`` and ``fault`` registers
  are balanced to their mean arrival, since the port budgets count from it. Each
  stays within 47 ps of the mean on ASAP7 and 300 ps on IHP, about 5% of the
  ``clk`` period.
* ``cfg_clk`` drives only the register port in the centre column, 79 flops, and
  gets a small tree of its own next to its pin.
* In ``shift`` both trees run at the shift frequency, and ``scan_en`` gets a
  buffer tree of its own.
* The trees are built to meet the slew limits at the slow corner.


Register cloning
----------------

Some registers drive nets that are both wide and long, and the fixed latency
leaves no room for an extra stage. We expect these groups.

* The slot vertices, which feed the row blends of every lane before T3.
* The sampler bits, which select among four 182-bit pixels in every lane before
  T2.
* The lane fractions and refilter weights, which feed twelve products in three
  channels.
* The record input registers, which feed the edge subtractors and the CRC.

After the first global placement a scripted stage reads placed timing. It clones
each register with at least 12 leaf loads, counted through buffers and
inverters, whose loads span a box of over 25 um (ASAP7) or 250 um (IHP) in half
perimeter, and whose worst path is within 5% (ASAP7) or 12% (IHP) of the period.
The loads are grouped by place, one group for each 32 loads, at least two and at
most four. The register keeps the group nearest to it, and each clone takes
another and is placed two thirds of the way from the register to that group's
centre. A clone copies its register's input, so function and latency do not
change and equivalence checking maps it to the RTL register. Clones are scan
flops, and the chains are stitched after cloning. The stage writes a table of
each cloned register with its fanout and its worst slack before and after, which
is kept with the run records.


ASAP7 1.2 GHz grade
-------------------

The 1.2 GHz grade is a second ASAP7 build for SoCs whose warp engine runs at
1.2 GHz. It is hardened from the RTL of release 1.1, the committed RTL with the
ECO's patch applied, with ``LANES`` = 2 and revision 1 in ID. The latencies stay
at 10 and 8 cycles. Both kits close one RTL and the latencies are fixed in
cycles, so the grade makes no change to the RTL. It meets the shorter period
with its own outline and its choice of cells. The 1.06 GHz and 175 MHz builds
and their releases do not change.

The grade runs the same sign-off checks as the released builds, coverage and
mutants included, with the testbench and model of release 1.1. The project's own
checks run on it as well, among them the equivalence of the final netlist with
the patched RTL.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Only ``clk`` is shorter. The port budgets stay in absolute time, because neither
the engine's launch nor the wire to the safety manager gets shorter with the
clock. That leaves 456 ps inside the block after a bus input and 362 ps before
a result output.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ASAP7 1.2 GHz grade
   * - ``clk`` period in ``func``
     - 0.833 ns (1.2 GHz)
   * - ``cfg_clk`` period in ``func``
     - 4 ns (250 MHz)
   * - Both clocks in ``shift``
     - 10 ns (100 MHz)
   * - Setup uncertainty
     - 28 ps
   * - Hold uncertainty
     - 8 ps
   * - OCV derate
     - 5%
   * - Slow corner
     - SS, 0.63 V, 100 C
   * - Fast corner
     - FF, 0.77 V, 0 C
   * - Input delay, ``rec_*`` and ``tap_*``
     - 377 ps
   * - Output delay, ``freeze`` and ``fault``
     - 471 ps
   * - Input and output delay, ``reg_*``
     - 1.8 ns
   * - Input and output delay, ``scan_*`` in ``func``
     - 377 ps
   * - Every port in ``shift``
     - 4 ns
   * - Port driver and load
     - BUFx4_ASAP7_75t_R, 5 fF
   * - Crossings and reset pins, maximum delay
     - 0.833 ns
   * - Port register skew from the mean
     - 41.6 ps
   * - Clock-pin slew at the typical corner
     - 60 ps
   * - SLVT share of cells
     - at most 35%
   * - Static IR drop per rail
     - 3%

Setup is checked at SS with the OCV derate, and hold at both corners. The
crossings keep their bound of one ``clk`` period with clock latency left out
(section Crossings), and the two-flop synchronizers still give the qualified
data more than that period to settle.

Stage budget
~~~~~~~~~~~~

We derive the stage budget as in section Stage depth.

* The 0.833 ns period loses 28 ps to setup uncertainty, about 42 ps to OCV and
  about 105 ps to a scan flop's clock-to-output and setup. About 660 ps remain
  for logic and wire.
* Release 1.0 signs off with +50.7 ps of setup at SS (run record Closure from
  one command), so its stages use about 710 ps of their 760 ps.
* The critical cones must therefore get about 8% faster. These are the
  cross-product multiplies, the interpolation blends and the refilter blends.

At SS an SLVT gate is about a fifth faster than an LVT gate, so a path gains 8%
when about 40% of its gate delay is in SLVT. Every path with less than about
105 ps of slack at 1.06 GHz misses at 0.833 ns, and the worst of them need that
much. The 1.06 GHz build may split a stage that misses (section Stage depth),
but the grade cannot, because it shares the RTL and the latencies with the
released builds.

SLVT
~~~~

SLVT may make up at most 35% of the grade's cells. The grade uses LVT registers
and builds its clock tree from LVT buffers, and no register, clock gate or clock
buffer is SLVT. SLVT goes only into combinational cells of the critical cones,
where synthesis or repair picks it. After the last repair on the routed
design, a Vt recovery stage returns each SLVT logic cell to its LVT twin where
the slow corner's setup slack through it stays at 10 ps or more, the margin that
repair keeps after the tree and at global route. The twins share footprint and
pins, so the routing stays.

This rule is stricter than the 1.06 GHz build's. There synthesis chose RVT for
4,661 of the 4,786 registers and the clock tree was built from RVT buffers, and
repair then moved 179 scan flops and 37 of the 40 clock gates into SLVT. With
4,786 registers among 21,491 synthesized cells, registers open to SLVT could use
up much of the share before any logic cell.

The share is measured from the first global placement on and recorded beside the
worst slack of each layout, because after routing neither the RTL nor the
outline can change. If 0.833 ns needs more than 35%, the measured figures set
the grade's frequency before closure starts. The figures are in the run records
"ASAP7 1.2 GHz grade: placement" and "ASAP7 1.2 GHz grade: first full pass", and
the placed-design check holds the share to 35% on every layout.

Outline
~~~~~~~

The grade has an outline of its own, sized as in section Floorplan. It is a 2:1
rectangle with its long side south, set for a starting utilization of 58% from
the grade's own synthesized and scan-swapped netlist, and the die is held to
6,680 um² at most. Synthesis at the shorter
period with SLVT is expected to give a netlist a fifth or more larger, which
would start near 70% in the 1.06 GHz outline and lose timing in legalization.

* The pins, their order, the south and west edges and the pin layers are those
  of the 1.06 GHz build, taken from the same pin-order file. The pin pitch is
  worked out again for the longer south edge.
* The units are placed as in release 1.0 (section Placement).
* Signals route on M1 to M7, and power uses M8 and M9.

The trial synthesis grew by much less than that: 21,669 cells and 3,294 um² of
cells, 0.9% and 0.1% more than release 1.1 at 943 ps. The grade's die is
115.56 x 57.78 um (6,677 um²) at 57.8% starting utilization, 0.9% larger than
the 1.06 GHz build's (run record "ASAP7 1.2 GHz grade: trial synthesis and
outline").

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The tree is built as in section Clock tree, from LVT buffers. The port registers
on the south band and the ``freeze`` and ``fault`` registers stay within 41.6 ps
of their mean clock arrival. That is 5% of the period, rounded down, and the
tree is built with margin under it. The clock-pin slew is at most 60 ps at the
typical corner.

SLVT gates shorten the paths at the fast corner as well, so repair adds more
hold buffers than in the 1.06 GHz build. The flow keeps the hold margin of the
1.06 GHz build (8 ps). Flat timing at the chip reads hold inside a block 4 to
6 ps worse than the block alone, so the grade keeps at least 6 ps at sign-off.

The port budgets count from the clock arrival at the register nearest the mean,
and sign-off picks that register in a session of each corner. The grade's flow
holds both corners at once, so it sets the late budgets against the slow
corner's register and the early budgets against the fast corner's, picked once
the parasitics of each stage are in. Its fast-corner hold then agrees with
sign-off's within 1 ps at the worst endpoints (run record "ASAP7 1.2 GHz grade:
closure and release 1.2").

Power and drop
~~~~~~~~~~~~~~

Dynamic power scales with the clock, and SLVT adds leakage. From 14.7 mW on the
workload at 1.06 GHz we expected about 17 to 19 mW, and a static drop that
scales with the power to about 2.7% at 17 mW. Neither held. The grade draws
16.1 mW, and after Vt recovery its leakage (0.026 mW at the typical corner) is
below the 1.06 GHz build's (0.028 mW). Its drop is 2.25%. The drop does not follow the total power. Each rail is fed
only where it crosses an M9 strap, and the worst point lies on the rail along
the top of the tap input band, whose row of clock leaf buffers draws about 1% of
the block's current between two straps. The drop follows that current, which
the tree's buffer sizes and places set. The grade keeps the 1.06 GHz build's
grid, and a tighter M9 pitch is taken up only if a run gives more than about
2.8%. The analysis is in the run record "ASAP7 1.2 GHz grade: closure and
release 1.2".


IHP production layout with spare cells
--------------------------------------

The entry HUD controller's production mask set takes the IHP block with release
1.1's function, laid out anew with spare cells, so that a later functional fix
can be made in the metal and via layers alone. The layout is a level of its
own, ``wmv_ihp_spares``. The released levels and their releases do not change.

Function and drop-in
~~~~~~~~~~~~~~~~~~~~

The function is that of release 1.1, the committed RTL with the ECO's patch
applied, with ``LANES`` = 2 and revision 1 in ID. The latencies stay at 10 and
8 cycles. The RTL, the testbench and the model are those of release 1.1, and
none of them changes. The level runs the sign-off checks and the project's own
scripts of release 1.1, among them the equivalence of the final netlist with
the patched RTL and the scan flush through every chain, spare flops included.

The chip's floorplan already holds the IHP block, so the layout must drop into
its place. It keeps release 1.0's outline (die 1413.72 x 706.86 um,
999,302 um²), its pins, pin order, pin layers and edges, clocks, modes and port
budgets (sections Floorplan and Clocks and modes). It is held to release 1.0's
locked IHP limits, among them a die of at most 1,000,000 um². Its LEF must
match that of release 1.1 (``wmv_ihp_eco``) at every pin, and its integration
constraints must hold the same clocks, port budgets and exceptions. The drop-in
check (``make drop-in-check``) compares both with release 1.1's.

Utilization
~~~~~~~~~~~

The core is that of release 1.0, 183 rows of 2913 sites of 0.48 x 3.78 um,
which gives 1398.24 x 691.74 um and 967,218.5 um². It sits 7.68 um (16 sites)
inside the die at the west and east and 7.56 um (two rows) at the south and
north.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - At the floorplan
     - Release 1.0
     - Production layout
   * - Function's cells
     - 561,754.6 um²
     - 562,788.8 um²
   * - Share of the core
     - 58.08%
     - 58.19%
   * - Spare cells
     -
     - 11,387.2 um² (1.18%)
   * - Both together
     - 58.08%
     - 59.36%

The patch adds 1,034 um² of cells, so the function starts 0.11 points above
release 1.0. The spare figure is the flow's, from the first global placement,
where the spares are inserted. The spares are reported apart from the
function's cells, so that the function's utilization compares directly with
release 1.0's.

Spare groups
~~~~~~~~~~~~

The spares stand in 50 groups on a regular 10 x 5 grid over the core. The grid
cuts the core into 50 equal cells of 139.82 x 138.35 um, and each group is
centred on the middle of one of them. In die coordinates the group in column i
and row j (both counted from 0 at the south-west corner) is centred at::

   x = 7.68 + (i + 0.5) x 139.82 um      y = 7.56 + (j + 0.5) x 138.35 um

The groups are numbered row by row from the south-west corner, so groups 00 to
09 form the south row. Each group takes two rows. Its flops, buffer and tie
cells are in the lower row, and its gates and diode in the upper one. The
groups are placed and fixed after the first global placement, before detailed
placement, so the function's cells legalize around them. A group that lands
inside a lane's region joins that region, because a region keeps out the cells
of other groups.

Two areas are kept free of groups.

* The input band. The input registers sit in the lowest 10% of the core, up to
  y = 76.73 um. The south row's grid points lie on the top of the band, where
  a group's lower row would be row 17 (y = 71.82 um). That row of groups is
  lifted to row 19 (y = 79.38 um), the first row wholly above the band. Its
  centre moves from y = 76.73 um to 83.16 um.
* The pin channels. The south pins are reached through the input band, which
  holds no group. The 17 scan pins sit on the west edge between y = 12.0 and
  92.6 um, and the groups of column 0 start 54 um inside the core
  (x = 61.9 um), clear of them.

Every logic cell must have a group centre within 150 um (Manhattan). We derive
the worst case as follows.

* Inside the grid a cell is at most half a pitch from a grid point each way,
  69.91 + 69.17 = 139.1 um. The core's edges and corners lie half a pitch
  outside the outer grid points, so the same bound holds there. A group's rows
  snap to the row grid, which moves its centre up to 1.9 um off its grid point,
  so the bound to a group's centre is 141.0 um.
* At the south band the lifted groups are 6.43 um above their grid points. A
  cell at the core's bottom edge (y = 7.56 um), half a pitch to the side of a
  group, is 69.91 + (83.16 - 7.56) = 145.5 um from that group's centre.

The flow measures the distance to each group's centre as placed. At the first
global placement the worst logic cell, a register of the tap input band, was
143.2 um from its nearest group, and after detailed placement the worst, a
port buffer in the band, was 143.6 um, both under the 145.5 um bound.

Group content
~~~~~~~~~~~~~

Every group holds the cells below, and groups 05 and 06 hold one more scan flop
each, on ``cfg_clk``. These are the two groups in the middle of the south row,
nearest the register port's ``cfg_clk`` registers. All cells are one row
(3.78 um) high, and the widths are the kit's LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 24 28 12 12 10 14

   * - Function
     - Cell
     - Width
     - Area
     - Count
     - Area, all
   * - NAND2
     - ``sg13g2_nand2_2``
     - 2.88 um
     - 10.89 um²
     - 50
     - 544.3 um²
   * - NOR2
     - ``sg13g2_nor2_2``
     - 2.88 um
     - 10.89 um²
     - 50
     - 544.3 um²
   * - Inverter
     - ``sg13g2_inv_2``
     - 1.92 um
     - 7.26 um²
     - 50
     - 362.9 um²
   * - AOI21
     - ``sg13g2_a21oi_2``
     - 3.84 um
     - 14.52 um²
     - 50
     - 725.8 um²
   * - AOI22
     - ``sg13g2_a22oi_1``
     - 2.88 um
     - 10.89 um²
     - 50
     - 544.3 um²
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 2.40 um
     - 9.07 um²
     - 50
     - 453.6 um²
   * - MUX2
     - ``sg13g2_mux2_2``
     - 5.28 um
     - 19.96 um²
     - 50
     - 997.9 um²
   * - XOR2
     - ``sg13g2_xor2_1``
     - 3.84 um
     - 14.52 um²
     - 50
     - 725.8 um²
   * - XNOR2
     - ``sg13g2_xnor2_1``
     - 3.84 um
     - 14.52 um²
     - 50
     - 725.8 um²
   * - Buffer
     - ``sg13g2_buf_8``
     - 6.24 um
     - 23.59 um²
     - 50
     - 1,179.4 um²
   * - Antenna diode
     - ``sg13g2_antennanp``
     - 1.44 um
     - 5.44 um²
     - 50
     - 272.2 um²
   * - Tie high
     - ``sg13g2_tiehi``
     - 1.92 um
     - 7.26 um²
     - 50
     - 362.9 um²
   * - Tie low
     - ``sg13g2_tielo``
     - 1.92 um
     - 7.26 um²
     - 50
     - 362.9 um²
   * - Scan flop on ``clk``
     - ``sg13g2_sdfrbp_1``
     - 18.24 um
     - 68.95 um²
     - 50
     - 3,447.4 um²
   * - Scan flop on ``cfg_clk``
     - ``sg13g2_sdfrbp_1``
     - 18.24 um
     - 68.95 um²
     - 2
     - 137.9 um²
   * - Total
     -
     -
     -
     - 702
     - 11,387.2 um²

A group is 59.52 um of cells (225.0 um²), 31.20 um in its upper row and 28.32 um
in its lower one (46.56 um in groups 05 and 06). The 702 cells are 450 gates, 50
buffers, 50 diodes, 100 tie cells and 52 flops.

The gates are those that synthesis uses most in this design. The synthesized
netlist of the patched RTL has 31,377 cells, of which 4,786 are registers and
40 clock gates. Eight functions make up 21,181 of the other 26,551 cells.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Function
     - Cells, all drives
   * - AOI22
     - 4,097
   * - XNOR2
     - 3,110
   * - Inverter
     - 3,002
   * - NAND2
     - 2,908
   * - OAI21
     - 2,742
   * - NOR2
     - 2,152
   * - AOI21
     - 1,969
   * - XOR2
     - 1,201

The netlist has a single two-input mux, but a group keeps one, because a fix
often adds select logic and a mux built from the other gates takes two or three
spares. The 450 gates are 1.4% of the synthesized cell count. Each gate takes
drive 2 where the kit has it. The kit has AOI22, OAI21, XOR2 and XNOR2 at
drive 1 only. The buffer (drive 8) can drive a long ECO route. A metal-only
change cannot add a diode, so each group carries one for a new route that
breaks an antenna rule.

Ties
~~~~

Every input of a spare gate, buffer or diode is tied low to its group's
tie-low net (``spare_NN_low``), which the group's own ``sg13g2_tielo`` drives.
The spare flop's ``RESET_B`` is on the group's tie-high net
(``spare_NN_high``), so its reset is never asserted, and its ``D`` is tied low.
Its ``SCE`` is on ``scan_en`` and its ``SCD`` is in the chain. Every output is
open, apart from the flop's ``Q``, which carries its chain on to the next flop
or to the chain's ``scan_out`` pin. A tie-low cell drives 25 inputs, and 26 in
groups 05 and 06.

The spare gates, buffers, diodes and tie cells, and the tie nets, are marked
dont_touch, so that repair, sizing and buffering leave them as inserted. The
spare flops are not held (the Alfonsino-WMV design review, finding 12). The
clock tree builder must buffer their clock, and hold repair may buffer the scan
nets into and out of them. Every spare is fixed in place. The insertion writes
an inventory of every spare with its group, cell, place, clock and ties, and a
check after every stage (``make check-spares``) compares each spare's master,
place and ties with it. The final layout writes the inventory
(``runs/spares/wmv_ihp_spares.csv``), with each flop's chain added, for the
later ECO and the integration notes.

Spare flops
~~~~~~~~~~~

Each group's ``clk`` spare flop is clocked from the ``clk`` tree, which is built
and balanced with it now, so a used spare needs no new clock wire and leaves the
tree as it is. The flop is stitched into the nearest ``clk`` chain by the same
location-based stitching as every other flop, so a used spare is already
scanned. The seven ``clk`` chains stay within one flop of each other (679 or
680 flops at the first global placement).

The spare flops are the only free-running registers in the lanes and the fold
check, where every other register sits behind a clock gate, so the tree builder
gives each a balancing chain of its own. On the first layout that cost about
0.4 ns of ``clk`` latency at the slow corner and about 210 clock buffers against
the same placement without spares, and the port registers spread to 198 ps of
the 300 ps that the budgets allow (run record "IHP production layout: closure
and release 1.3").

A fix in the register port's ``cfg_clk`` logic that needs a state bit takes one
of the two ``cfg_clk`` spares in groups 05 and 06. Both are in the ``cfg_clk``
chain (chain 7), which holds 81 flops with them, so no chain crosses clocks
(the Alfonsino-WMV design review, finding 13).

A used spare flop has its ``D`` tie replaced by the fix's net and keeps its
scan connection and its tied-off reset. A new state bit with a reset value gets
it through its ``D`` logic, as every register of the design does (section
Resets).

Cost of using a spare
~~~~~~~~~~~~~~~~~~~~~

A spare is slow to use, because it is up to about 150 um from the logic that it
joins. We take the cost from the kit's slow Liberty (1.08 V, 125 C) at an input
slew of 0.2 ns. The layout platform's RC settings, which the flow uses for its
wire estimates, give Metal2 0.169 fF/um and Metal3 0.183 fF/um, so 150 um of
either with one gate input at its end is about 28 fF. A local load is about
5 fF. The delays below are the mean of rise and fall over both inputs, with the
spread in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell, slow corner
     - 5 fF
     - 28 fF
   * - ``sg13g2_nand2_1``
     - 0.13 ns (0.11 to 0.14)
     - 0.29 ns (0.25 to 0.33)
   * - ``sg13g2_nand2_2``
     - 0.11 ns (0.09 to 0.12)
     - 0.20 ns (0.17 to 0.22)

A spare inserted into an existing net adds a leg out to the group and a leg
back.

* The net's driver, mostly drive 1 in this netlist, now drives the leg out and
  takes 0.29 ns where it took 0.13 ns.
* The spare drives the leg back, with the slower slew that it gets from the leg
  out. A drive-2 spare takes 0.21 ns and a drive-1 spare 0.31 ns.
* The load sees a slower slew, which adds 0.02 to 0.05 ns, and each leg's
  resistance adds about 5 ps.

That is 0.41 ns for a drive-2 spare and 0.54 ns for a drive-1 spare, about
0.45 ns per inserted spare. When the nearest group's cell of that kind is
already used, the next group is about one pitch farther. Each leg is then about
290 um (54 fF), and the same sum gives 0.79 to 0.99 ns, about twice the cost.

A fix on a path with less slow-corner slack than 0.45 ns therefore needs timing
work beyond the spare itself. Beside the inventory, the final layout lists the
units whose worst slow-corner setup slack is below 0.45 ns
(``runs/spares/wmv_ihp_spares_slack.txt``).

Timing with fill
~~~~~~~~~~~~~~~~

Release 1.0's signed-off IHP timing carries no metal fill, and release 1.1
repaired for it in its ECO stage. This layout's signed-off timing must hold with
the fill. Its ECO stage repairs to margins that hold back the fill's measured
cost, 0.25 ns of setup and 0.10 ns of hold. These are release 1.0's margins
(0.05 and 0.06 ns) plus the fill's cost in the flow on release 1.0, about
0.20 ns of slow-corner setup and 0.04 ns of fast-corner hold, rounded (run
record "Metal fill in IHP timing").

``make fill-timing`` on the final layout reports setup and hold with the fill
read in as a grounded net. Hold with fill at the fast corner must keep at least
6 ps of slack beyond the 50 ps hold uncertainty in both modes, because the
Alfonsino-WMV integration notes promise that allowance for flat timing at the
chip. The measured figures are kept in the run records.

Port reference
~~~~~~~~~~~~~~

The port budgets count from the clock arrival at the register nearest the
mean, which sign-off picks in a session of each corner. As in the grade
(section Clock tree and hold), the flow sets the late budgets against the slow
corner's register and the early budgets against the fast corner's, picked once
the parasitics of each stage are in. The tap-path hold that the flow repairs is
then the one that sign-off times.

Later metal-only ECO
~~~~~~~~~~~~~~~~~~~~

The metal-only ECO that this layout prepares for is level
``wmv_ihp_spares_eco`` of release 1.4 (section "Metal-only ECO on the IHP
production layout (release 1.4)"). It starts from this level's final database
and keeps its base layers (the same cells in the same places, fill cells
included), ports, pins, pin order, outline and clock tree. It makes its change
from spare cells only, reads each spare's place and ties from the inventory,
and reroutes only the nets that it touches.


Configuration lock (release 1.4)
--------------------------------

Once software has set up the checks, one stray write to CONTROL or FREEZE_LIMIT
(a corrupted pointer, a runaway loop) can switch fault kinds off or raise the
limit, and the block goes on looking healthy. Release 1.4 lets software lock the
configuration. The Alfonsino-WMV interface, sections Registers and
Configuration lock, gives the rules.

* LOCK is a register of its own at word address 0x0C, which releases 1.0 and
  1.1 leave unmapped. A write with bit 0 set sets the lock, and a write with bit
  0 clear does nothing. Bit 0 reads the lock, and the other bits read 0.
* While the lock is set, a write to CONTROL, AREA_MIN, AREA_MAX, TOLERANCE,
  SEED or FREEZE_LIMIT is acknowledged and changes nothing. SEED's load of the
  LFSR and the load of freeze control's limit are refused with the register.
  COMMAND acts as before, and every read is unchanged.
* The lock takes effect at the clk edge W of its write, and every write
  performed at a later edge meets it.
* Only ``rst_n`` clears the lock, through its synchronizer like every clk
  register. No write clears it, and ``cfg_rst_n`` leaves it set.
* ID reads 0x574D5622 (revision 2), and from release 1.4 software writes 0 to
  every bit that a register does not define.

A lock bit in COMMAND was rejected. Nothing in releases 1.0 and 1.1 asks a
driver to write COMMAND's undefined bits as 0, so a driver that writes all ones
there would lock a release 1.4 block unseen (the Alfonsino-WMV design review,
finding 16).

A ``rst_n`` reset between software's setup writes and its lock write leaves the
lock holding the reset values, and repeated setup writes are refused. Software
therefore locks, reads back the six registers and LOCK, and on a mismatch has
the chip's reset controller pulse ``rst_n`` and starts again (the
Alfonsino-WMV design review, finding 15). The Alfonsino-WMV interface, section
Configuration lock, gives the sequence.

Everything else is release 1.1's, with ``LANES`` = 2 and latencies of 10 and 8
cycles. On releases 1.0 and 1.1, 0x0C reads 0 and ignores writes, so software
for release 1.4 runs on them unlocked and tells them apart by ID.

The change is one register in the register file, on ``clk`` with the
synchronous reset. The lock gates the six registers' write enables at their
source, before they reach the registers' clock-gate enables and the
``seed_write`` and ``limit_write`` outputs to the sampler and freeze control.
The read select gains LOCK, and ID's revision changes in bits 4 and 5 only.
Release 1.4 is a further set of patches to the RTL, the model and the
testbench, applied on top of release 1.1's patched copy. The patches are the
same for both kits, and the bench and the model run them on their own. Only the
IHP production layout takes them in release 1.4. The ASAP7 builds take them in
a later release as an ordinary ECO, and the Alfonsino-WMV interface, section
Revision of each build, lists the revision that each build carries.


Metal-only ECO on the IHP production layout (release 1.4)
---------------------------------------------------------

The IHP chip's next revision takes the lock by changing metal and via masks
only. The change is a level of its own, ``wmv_ihp_spares_eco``, made from the
final database of the production layout (``wmv_ihp_spares``), which is built
from committed files in the same make. The released levels do not change. Every
new gate is a spare gate, and the lock register is a ``clk`` spare flop, which
is already on the clock tree and in a scan chain. Its synchronous reset goes
through its ``D`` logic, because its reset pin stays tied inactive (section
Spare flops). The spare flop keeps its instance name, since names are not in
the masks.

The level is signed off with the locked limits of ``wmv_ihp``. Its synthesized
netlist is the synthesized 1.4 RTL, and equivalence proves the ECO's netlist
against it. Setup and hold pass in both modes, and hold keeps at least 6 ps
beyond the 50 ps uncertainty with the metal fill counted (``make fill-timing``
on the ECO's layout). The hand-off views are rebuilt from the ECO's layout and
must pass the drop-in check against the production layout's views.

Masks that change and masks held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base layers stay as they are, with the same cells in the same places and
the fill cells too. Five metal and via layers are always held, because they
carry the cells' pins and rails and the power grid.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - Layers
     - In the ECO
     - Result
   * - Base layers, up to the contacts
     - Held
     - Unchanged. No cell added, removed, resized or moved, fill cells
       included.
   * - Metal1
     - Held. It carries the cells' pins and the rails. The Via1 pads sit
       inside the cells' Metal1 pins, so a pin is freed from its tie or
       connected to a new net from Via1 upwards.
     - Mask unchanged.
   * - Via1, Metal2, Via2, Metal3, Via3, Metal4
     - May change. These six masks are the aim.
     - Changed, all six.
   * - Via4, Metal5
     - Held if the route allows. If it needs them, the ECO's run record names
       the nets and the reason.
     - Mask unchanged. No net needed them.
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - Held. They carry the power grid.
     - Mask unchanged.
   * - Metal1 as sign-off's frozen check reads it
     - The check holds each via with both layers it joins, so every Via1 added
       or removed counts as a Metal1 change, wherever its pad lies.
     - 17 Via1 added and one removed, each inside its cell's pin. Their nets
       (``eco_lock_*``, ``_00354_``, ``u_clk_reset_sync.stage_second`` and the
       tie net ``spare_05_low``; no cell) are the check's exceptions in the
       level's configuration, with the reason; the check then passes.

The results come from the ECO run at commit fcf979d (runs ``lock_stage``,
``lock_held_layers`` and ``lock_frozen``). We compare each held mask of the
ECO's GDS with the production layout's, every datatype merged over the
hierarchy (``make lock-held-layers``), and the difference is empty on all seven.
The same comparison finds every one of the six routed layers changed, and its
self-test, which is given Metal2 as a held layer, fails as it must. Every
change lies in one area at the south edge, from x = 698 to 929 um and from
y = 5 to 325 um.

The masks that change are the stack's layers outside the held set, and the
integration notes name them. The router would otherwise move neighbouring wires
and the clock trunks on every layer, so the unchanged nets are held as fixed
wiring in a session of their own, only the changed nets are routed, and their
wiring is spliced into the production layout's database. The GDS metal fill is
drawn per layer from that layer's shapes. On a held layer it stays as it was,
and on a changed layer it is made again.

How the patch is mapped onto spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes the patch. The 1.4 RTL is synthesized, its changed cones are
compared with the production netlist, and the difference is mapped onto the
spare kinds (NAND2, NOR2, inverter, AOI21, AOI22, OAI21, MUX2, XOR2, XNOR2 and
the buffer). Each gate goes onto a free spare near its drivers and loads. A
group holds one gate of each kind, so a gate may take another kind with an
input tied (a mux with one data input low is an AND).

We expect 20 to 25 gates in four to six groups near the register file.

* The lock register's set and reset, 2 to 3 gates.
* The write and read decode of 0x0C, about 6.
* The six write enables, 1 to 2 gates each.
* The read of LOCK and ID's bits 4 and 5, about 6.

A used spare's unused inputs stay on its own group's tie nets. The mapping table
(function, spare instance, group, nets) is generated and committed with its
generator. The spare inventory then marks each spare used or free for the next
fix, and the spare check on the ECO's layout compares the used spares with the
mapping table.

The ECO used 14 spare gates and the lock register's flop, in three groups
beside the register file (05, 06 and 15). That is fewer than the estimate, for
two reasons.

* The patch reads decode nets that the production netlist already has: the
  NAND of address bits 1 and 0 (``_00069_``), the zero decodes of bits 5:4 and
  1:0 (``_00070_``, ``_00094_``) and the decode of address 0 (``net2091``).
* The write strobe's write bit is gated once, at pin B of the strobe's driver
  (``_26616_``), instead of at each of the six enables. Every load of the
  strobe acts only at the word addresses 0x01 to 0x07, the six locked
  registers and COMMAND, and the generator checks this by simulating each
  load's cone at all 64 addresses. The gate passes the write bit when the lock
  is clear or when address bits 2 to 0 are all set, which holds for COMMAND
  and for no locked register.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Function
     - Spares (group)
     - Nets
   * - Lock register
     - ``spare_05_flop`` (05)
     - ``D`` from the hold gates, ``Q`` renamed ``u_register_file.lock`` and
       still driving its chain, ``Q_N`` the inverted lock. The reset pin stays
       tied high.
   * - COMMAND decode
     - ``mux2`` as an AND (05)
     - Select ``_00069_``, data address bit 2 and the group's low tie, so the
       output is a2 & a1 & a0
   * - Write gate
     - ``o21ai`` (05), ``inv`` (06)
     - ``access_write`` & (~lock | COMMAND decode), into the strobe's driver
   * - LOCK decode (0x0C)
     - ``nand2``, ``a21oi`` as a NAND, ``nor2`` (15)
     - Address bits 3 and 2, ``_00070_`` and ``_00094_``
   * - Lock set
     - ``nand2`` (05), ``nand2`` (06), ``nor2`` (05)
     - Write data bit 0, the LOCK decode, the access qualifier ``_00050_``
       and ``access_write``
   * - Lock hold and clk reset
     - ``a21oi``, ``inv`` (05)
     - The lock while the clk reset synchronizer's output is high, or the
       set
   * - LOCK read, bit 0
     - ``mux2`` (06)
     - Read data bit 0's ``D``: the released read (``_00276_``), or the lock
       at 0x0C
   * - ID revision 2, bits 4 and 5
     - ``xor2`` (15), ``xor2`` (05)
     - Read data bits 4 and 5's ``D`` (``_00354_``, ``_00380_``) with the
       address-0 decode

The generator takes only input nets whose released wiring stays off the held
layers, so that no new via lands on Via4 or Metal5. On the first round the
router found no access to the output of ``spare_15_mux2`` without changing
Metal1, so the stage left that spare out and mapped again. The COMMAND decode
moved to group 05's mux and the LOCK read to group 06's. The mapping table is
``runs/spares/wmv_ihp_spares_eco_mapping.csv``, written by ``make lock-stage``.

Touched endpoints and their budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before mapping, every endpoint whose cone the change touches is listed with its
setup slack at the slow corner, with the metal fill counted. These are the
register file's configuration registers and their clock-gate enables, the lock
register, freeze control's threshold gate, the sampler's LFSR (``seed_write``
feeds every bit) and the read data. Each endpoint is budgeted at the cost of the
spares put in series on its path (section Cost of using a spare).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Spare on the path, slow corner
     - Cost
   * - Drive-2 gate in the nearest group
     - 0.41 ns
   * - Drive-1 gate in the nearest group
     - 0.54 ns
   * - Gate from the next group
     - 0.8 to 1 ns

The inventory's slack listing cannot serve for this. It leaves out the fill,
about 0.21 ns at the slow corner, and names only the units below 0.45 ns. An
enable endpoint at 0.60 ns without the fill that takes a drive-1 spare ends at
0.60 - 0.21 - 0.54 = -0.15 ns (the Alfonsino-WMV design review, finding 17).
Freeze control, whose threshold gate the limit enable opens, is listed at
0.326 ns without the fill, so its endpoints are taken one by one. The ECO's run
record gives each touched endpoint's slack before and after the change.

The mapping touches 30 endpoints. The table gives them by class, with the
budget taken before mapping and the slack with the fill before and after the
change (``make lock-endpoints``, run ``lock_endpoints`` at commit fcf979d). The
run record "Configuration lock: metal-only ECO on the production layout" lists
each endpoint.

.. list-table::
   :header-rows: 1
   :widths: 31 25 10 17 17

   * - Endpoints
     - Spares in series
     - Budget
     - Before, with fill
     - After, with fill
   * - Enables of the six registers' clock gates, freeze control's threshold
       and log gates, ``log_full``, the 16 LFSR bits
     - ``o21ai_1`` (0.54 ns) and ``inv_2`` (0.41 ns)
     - 0.95 ns
     - 0.925 to 2.195 ns
     - 0.608 to 1.875 ns
   * - ``freeze_state`` (freeze clear through the same gate)
     - the same
     - 0.95 ns
     - 0.256 ns
     - 0.257 ns
   * - Read data bits 0, 4 and 5
     - ``mux2_2`` (bit 0), ``xor2_1`` (bits 4, 5)
     - 0.41, 0.54 ns, or 0.8 to 1 ns from the next group
     - 1.569, 1.380, 1.608 ns
     - 0.764, 0.294, 0.471 ns
   * - Lock register ``D``
     - new path
     -
     -
     - 2.402 ns

The budget flagged ``freeze_state``, which it left at -0.69 ns, and three LFSR
bits, which it left just below zero. It takes the whole cost off each
endpoint's worst slack, though only the paths through the write bit carry it.
The gated endpoints lost 0.13 to 0.33 ns, and ``freeze_state`` kept its worst
path, which does not pass the gate. The read bits lost more than budgeted,
0.81 ns for bit 0 and 1.09 and 1.14 ns for bits 4 and 5. Their drivers sit 80
to 170 um north of their registers, and each spare lies 90 to 250 um from
both, so both legs are long, as for a spare from the next group. Bit 0 took
group 06's mux, since group 05's carries the COMMAND decode.
They keep 0.29 ns and more. At the fast corner every touched endpoint keeps at
least 0.239 ns of hold with the fill, and the lock register's feedback keeps
0.290 ns from its route and its two gates.

What a metal-only change cannot do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No cell is added, removed, moved or resized. Every new function comes from a
  spare, and timing closes with spares, spare buffers and routing alone.
* No delay cell can be added. A new short path, such as the lock register's
  feedback or the enables, gets its fast-corner hold from its route, a spare
  buffer or a spare gate in its path.
* No diode can be added. A long new net that breaks an antenna rule is mended by
  the nearest group's spare diode or by a layer change in its route.
* The clock tree cannot change. The lock register is a spare flop that already
  has its clock, and no clock gate can be added for it.
* Pins, rails and the power grid cannot change, since Metal1 and the top metals
  are held.


Verification
------------

The testbench drives both buses and the register port, and compares ``fault``,
``freeze``, ``reg_ack`` and every read with the reference model, a SystemVerilog
package written from the Alfonsino-WMV interface. Where the interface leaves an
outcome open, the model keeps one history for each choice.

* The clk edge W at which an access is performed. It is the third or fourth
  edge after C0 when the port was idle at C0. An access whose request is
  sampled while the port is still returning to idle, or that meets a reset, may
  take any edge from the second after the request is sampled until the
  acknowledge.
* The value of the register written that each record or beat in flight at W
  takes, with the old values first, as the interface allows.

A history is dropped as soon as an output or a read disagrees with it, and the
run fails when none is left.

A run is chosen with ``+test=NAME``. The design descriptions list every run
below but saturation for sign-off, which repeats them on the synthesized and
final netlists and under its mutants.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - workload
     - Sustained traffic with a beat in every cycle over three frames. It
       measures the throughput and both latencies, and gives the activity for
       power.
   * - record_faults
     - Every record check with its enable on and off, the range, sign and area
       window at their edges, and a mid-frame tile 0 with a bad CRC.
   * - pixel_faults
     - An identity frame next to sharp source edges, address and channel faults
       in each lane at the tolerance and one over, and the pixel enables.
   * - boundaries
     - A fault in the last beat of a frame beside the next frame start at limits
       1 to 3, records at the edges of their window, missing and overwritten
       records, frame starts at a lower tile index and frames of one tile.
   * - review_cases
     - Early records, a bad CRC on every tile 0, a record fault and both lanes at
       one edge, and a freeze clear and a log re-arm aimed at a fault near W.
   * - registers
     - Reset values, writes and reads of every address, back-to-back accesses, a
       freeze clear and a lowered limit in traffic, a limit of 0 and SEED writes.
   * - resets
     - Each reset alone and both together from random states, inputs at D1 to D3,
       and requests raised during and held through each reset.
   * - reset_sweep
     - A reset of each kind started at every clk cycle of a register access.
   * - random
     - Random settings, traffic, faults, reads, commands and resets.
   * - counts
     - A frame in each bank with a record fault and two pixel faults in every one
       of 65,540 cycles, so that every count carries into bit 16, with freeze at
       limits of 65,536 and 131,071.
   * - write_order
     - Writes of SIGN, AREA_MIN, AREA_MAX and TOLERANCE while every record or
       beat in flight changes its outcome with the value written, writes of the
       enables, and writes of FREEZE_LIMIT (lowered and raised), freeze clear and
       log re-arm with one fault aimed at each clk edge around W. Each part must
       meet checks in flight, or see both outcomes of the aimed fault.
   * - lock
     - Release 1.4 only. Each of the six configuration registers written before
       and after the lock (SEED's LFSR load and the limit's load included),
       COMMAND under the lock, LOCK read and written with bit 0 clear, ID,
       all-ones writes to COMMAND and to 0x0C, a ``rst_n`` reset clearing the
       lock in traffic and falling between setup and lock, and ``cfg_rst_n``
       leaving it set. In release 1.4 the resets and reset_sweep runs take lock
       writes as well.
   * - saturation
     - One frame of 2^24 + 8 cycles, each with a record fault and two pixel
       faults. The frame-fault count saturates and meets a limit of 2^24 - 1,
       then the pixel counts and the record count saturate. The bank
       then still freezes on a later fault, and is cleared by the next frame
       start of its tag.

The saturation run takes about 16.8 million cycles, more than all the other runs
together. The sign-off configuration therefore lists it as an extra bench, which
the coverage and mutants checks run on the RTL, and which the bench check and the
netlist simulations leave out.

One mutant of the sign-off draw survives on IHP, where the clock gate of the
FREEZE_LIMIT register in the register file gets an inverted clock. The register
then takes a written value at the falling clk edge before W instead of at W.
That register is read only through the register port, because freeze control
keeps its own copy of the limit behind a gate of its own. A read returns the
value from before its own W, and the next access can start no earlier than four
``cfg_clk`` edges after the acknowledge of the write, so the change cannot be
seen at any port. The reset value is likewise taken half a cycle early while no
access can be performed. No test can tell this mutant apart, and it stays listed
as a survivor for that reason.
