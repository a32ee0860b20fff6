Alfonsino-WMV interface
=======================

The validator listens to the warp engine on two input buses, the record bus and
the pixel tap, and answers on two registered outputs, ``fault`` and ``freeze``.
Software sets the checks and reads the counts through a register port on its own
clock, ``cfg_clk``. The checks themselves compute the quantities of the
Alfonsino-WMV specification, section Arithmetic, exactly.


Ports
-----

The top module ``wmv`` declares its ports in the order of this table. ``LANES``
is 2.

.. list-table::
   :header-rows: 1
   :widths: 14 6 7 10 63

   * - Port
     - Dir
     - Bits
     - Clock
     - Content
   * - ``clk``
     - in
     - 1
     -
     - Engine clock, 1.06 GHz on ASAP7 and 175 MHz on IHP
   * - ``rst_n``
     - in
     - 1
     - clk
     - Reset of the clk domain, active low, asynchronous at the pin
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 250 MHz or 50 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - Reset of the cfg_clk domain, active low, asynchronous at the pin
   * - ``rec_valid``
     - in
     - 1
     - clk
     - A record is on the bus
   * - ``rec_vertex``
     - in
     - 128
     - clk
     - Vertex k in [32k+31:32k], x in the low half and y in the high half, each
       signed 12.4
   * - ``rec_crc``
     - in
     - 32
     - clk
     - CRC-32 of the record
   * - ``rec_tile``
     - in
     - 16
     - clk
     - Tile index, unsigned
   * - ``tap_valid``
     - in
     - 1
     - clk
     - A beat is on the tap
   * - ``tap_pos``
     - in
     - 32
     - clk
     - Pixel p in [8p+7:8p], column in bits 3:0 and row in bits 7:4
   * - ``tap_rgb``
     - in
     - 120
     - clk
     - Pixel p in [30p+29:30p], R in bits 29:20, G in 19:10 and B in 9:0
   * - ``tap_src``
     - in
     - 480
     - clk
     - Pixel p in [120p+119:120p], p00 in bits 29:0, p10 in 59:30, p01 in 89:60
       and p11 in 119:90, each RGB as in ``tap_rgb``
   * - ``tap_addr``
     - in
     - 96
     - clk
     - Pixel p in [24p+23:24p], source address of p00, signed 12-bit x in bits
       11:0 and y in 23:12
   * - ``freeze``
     - out
     - 1
     - clk
     - Hold the last good frame
   * - ``fault``
     - out
     - 1
     - clk
     - A new fault was found
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - Access request
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - cfg_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - Access done, high for one cycle
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable and test enable of every clock gate, 0 in functional
       operation
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs, chains 0 to 6 in clk and chain 7 in cfg_clk
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

Pixel p10 lies one source pixel to the right of p00, and p01 one source pixel
below it. Every output is driven by a flop. In the RTL ``scan_in`` is unread and
``scan_out`` is 0, because the chains are stitched in the layout.

An input is taken at a ``clk`` edge that samples its valid high while the clk
domain is not in reset. The first edge after a reset at which inputs are taken
is given under Resets below.


Records
-------

Each tile has one record, which carries the source positions of the tile's four
corners. V0 is the top left corner, V1 the top right, V2 the bottom right and V3
the bottom left. ``rec_crc`` holds the CRC-32 of ``rec_vertex`` and ``rec_tile``.

We hold two records in two slots, CURRENT and NEXT.

* A taken record is written into NEXT at its R2 edge (the edge after the one that
  sampled it).
* The first beat of a tile is the beat whose pixel 0 is at column 0 and row 0
  (``tap_pos[7:0]`` = 0). At the T2 edge of that beat, NEXT becomes CURRENT and
  NEXT is left empty.
* If NEXT was empty at that edge, CURRENT becomes invalid, and the beats of the
  tile are neither checked nor counted.
* A record written at the same edge as a promotion goes to the slot that is not
  the new CURRENT, so it becomes the new NEXT.
* A second record taken before the promotion overwrites NEXT. The overwritten
  record is still checked and gives its record event, but no beat is checked
  against it.

The record of tile n may be taken at any edge from the first beat of tile n-1
onwards, the same edge included, and must be taken at least one cycle before
the first beat of tile n. A record taken two or more cycles early therefore
waits in NEXT, and never reaches the last beats of the tile before it.


Pixel tap
---------

A beat carries four pixels of one tile. The other beats of a tile follow its
first beat, before the first beat of the next tile, in any order and with gaps
allowed. None of them may have pixel 0 at column 0 and row 0.

Each lane checks one pixel of every beat whose CURRENT record is valid. The
sampler is a 16-bit Fibonacci LFSR with the polynomial x^16 + x^14 + x^13 + x^11
+ 1 and the state s. At the T2 edge of each taken beat, lane k checks pixel
(r + k) mod 4 with r = s[1:0], and then the LFSR steps::

   s <= {s[0] ^ s[2] ^ s[3] ^ s[5], s[15:1]}

Every taken beat steps the LFSR, whether or not its tile is checked. The reset
state is 0xACE1, and the state after it is 0x5670. The lanes always check
distinct pixels.


Checks
------

A record gives a record event, and each lane check a lane event. Each event
carries a kind mask with one bit per kind of fault.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 60 12

   * - Bit
     - Kind
     - Source
     - Fails when
     - Enable
   * - 0
     - CRC
     - record
     - The CRC of the record differs from ``rec_crc``
     - CONTROL[1]
   * - 1
     - RANGE
     - record
     - A component of E0 to E3 lies outside [-2048, 2047]
     - CONTROL[2]
   * - 2
     - SIGN
     - record
     - A cross product Ck is not strictly positive (SIGN = 0) or not strictly
       negative (SIGN = 1)
     - CONTROL[3]
   * - 3
     - AREA
     - record
     - C0 + C2 is below 2 x AREA_MIN or above 2 x AREA_MAX
     - CONTROL[4]
   * - 4
     - ADDRESS
     - pixel
     - floor(Q / 8) differs from ``tap_addr`` in x or in y
     - CONTROL[5]
   * - 5
     - CHANNEL
     - pixel
     - In some channel, ref differs from the engine's value by more than the
       channel's tolerance
     - CONTROL[6]

Enables are applied at freeze control. A disabled kind's bit is cleared from the
mask everywhere it is seen, in the counts, the log and ``fault``. A record event
is a record fault when its enabled mask is not zero, and a lane event is a pixel
fault when its enabled mask is not zero. All four record checks are made on every
record, and both pixel checks on every checked pixel.


Frames and counts
-----------------

A record with a good CRC starts a frame when its tile index is 0, or lower than
the tile index of the last record with a good CRC. The decision is made at R3 and
uses the CRC compare whether or not the CRC kind is enabled. A record with a bad
CRC never starts a frame and leaves the last good tile index unchanged.

The frame tag is one bit. A frame start toggles it at R3, and every record is
given the tag that holds after its own R3 edge, so the record that starts a frame
carries the new tag. The tag is stored in the record's slot, and every lane event
carries the tag of the slot that its beat was checked against.

Every taken record reaches freeze control at its R7 edge as a record event, with
its tag, frame-start flag, kind mask and tile index. Every lane check reaches
freeze control at its T9 edge as a lane event, with its tag, kind mask, tile
index, pixel position and lane.

Freeze control keeps two banks, one for each tag. A bank holds four 24-bit
counts, record faults, pixel faults, pixel checks and frame faults (record plus
pixel faults).

* An event counts into the bank of its own tag.
* A frame-start record event first clears the bank of its tag, then counts into
  it, and makes its tag the current one.
* A frame-start record event clears the bank of its tag before the events of its
  edge are counted, so lane events of that tag at the same edge count into the
  new frame.
* A record fault adds one to the record faults and the frame faults. A lane event
  adds one pixel check, and a pixel fault adds one to the pixel faults and the
  frame faults as well.
* Every count saturates at 2^24 - 1.

Freeze control's current tag changes at the R7 edge of a frame-start record,
four edges after the record's own tag was set at R3, and STATUS bit 2 shows it.
The CUR registers read the bank of the current tag, and the PREV registers read
the other bank, which holds the frame before. From release 1.1 on the
frame-fault counts are read in the same way, in CUR_FRAME_FAULTS and
PREV_FRAME_FAULTS. After a clk reset the tag is 0, both banks are 0 and the last
good tile index is 0, so the records up to the first frame start count into
bank 0.


Fault, freeze and the log
-------------------------

Freeze control takes the events of one cycle at one edge, and ``fault`` and
``freeze`` show its decision one edge later.

* ``fault`` is high for exactly one cycle for each freeze control edge that takes
  at least one fault. Faults at consecutive edges keep it high.
* ``freeze`` is set by a fault whose bank's frame-fault count, after all events of
  that edge are counted, is at least FREEZE_LIMIT. A limit of 0 acts as 1.
* ``freeze`` stays high until a freeze clear or a clk reset. After a clear it rises
  again only on a later fault that meets the limit. A limit written below the
  current count therefore sets ``freeze`` on the next fault.

The first-fault log holds the first fault to reach freeze control while the log
is empty (armed). It keeps the kind mask, the lane, the tile index and the pixel
position. A record fault logs lane 0 and position 0, and its mask tells it apart
from a fault in lane 0. When several faults reach an empty log at one edge, it
takes the record fault if there is one, and otherwise the fault of the lowest
lane. The log is emptied by a log re-arm or a clk reset, which also clear its
fields. LOG_KIND and LOG_WHERE then read 0 until the next fault is logged.


Latency
-------

Latency is counted in ``clk`` edges, with the edge that samples the input as edge
1. It is the same in both builds and in every lane.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Input
     - Counts and log change at
     - ``fault`` and ``freeze`` change at
     - Requirement
   * - Beat (tap to freeze)
     - edge 9
     - edge 10
     - at most 18
   * - Record (record to freeze)
     - edge 7
     - edge 8
     - at most 10

The testbench reports these as ``FIGURE tap_to_freeze_cycles`` (10) and
``FIGURE record_to_freeze_cycles`` (8).


Register port
-------------

The port uses a four-phase level handshake across the clocks. The user must hold
``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the
``cfg_clk`` edge that first samples ``reg_req`` high up to and including the edge
that samples ``reg_ack`` high. That edge starts no access, whatever ``reg_req``
is. If ``reg_req`` is high at the next edge, it is a new request. A request
dropped before its acknowledge breaks this rule, and its outcome is not
specified.

An access runs as follows. C0 is the ``cfg_clk`` edge at which the port is idle
and samples ``reg_req`` high, and Cr is the edge at which it asserts ``reg_ack``.
W is the third or fourth ``clk`` edge after C0 at any ratio of the clocks. The
``cfg_clk`` counts of Cr and of the return to idle hold at the functional periods
of either kit. Which of two counts applies depends on the phase between the
clocks and on how a synchronizer's first flop resolves.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Action
   * - C0 (cfg_clk)
     - The port captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
       its request level.
   * - W, 3 or 4 clk edges after C0
     - The request level has passed its two-flop synchronizer. The access is
       performed at W, and the acknowledge level is raised.
   * - Cr = C0 + 3 or C0 + 4
     - The acknowledge level has passed its synchronizer. ``reg_ack`` is high for
       one cycle with ``reg_rdata``, and the request level falls.
   * - Cr + 1
     - The user samples ``reg_ack``. This edge starts no access.
   * - Cr + 4 or Cr + 5
     - The acknowledge level has fallen and passed back. The port is idle again,
       and a ``reg_req`` sampled high here starts the next access as its C0.

One access therefore takes 7 to 9 ``cfg_clk`` cycles. ``reg_rdata`` changes only
with ``reg_ack``. It carries the read value, or 0 for a write, and holds it until
the next ``reg_ack``. A read performed at clk edge W returns the value that the
register held just before W. An access to an unmapped address is acknowledged
like any other, reads 0 and writes nothing. A write to a read-only register
changes nothing, and bits that a register does not define read 0.

From release 1.4 on, software must write 0 to every bit that a register does not
define. Releases 1.0 and 1.1 did not ask for this, and a driver written for them
may write COMMAND's undefined bits as 1. For that reason the configuration lock
has an address of its own and is not a bit of COMMAND.


Registers
---------

Registers are 32 bits wide at word addresses. All configuration and status lives
in the clk domain.

.. list-table::
   :header-rows: 1
   :widths: 7 20 6 13 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - R
     - 0x574D5622
     - 0x574D5600 plus ``LANES`` in bits 3:0 and the revision in bits 7:4 (0 in
       release 1.0, 1 in release 1.1, 2 from release 1.4). Section Revision of
       each build gives the revision of every build.
   * - 0x01
     - CONTROL
     - RW
     - 0x0000007E
     - Bit 0 SIGN (0 for every Ck > 0, 1 for every Ck < 0). Bits 6:1 enable the
       fault kinds 0 to 5 (CRC, RANGE, SIGN, AREA, ADDRESS, CHANNEL).
   * - 0x02
     - AREA_MIN
     - RW
     - 0x80000000
     - Signed lower area bound in 1/256 pixel², inclusive
   * - 0x03
     - AREA_MAX
     - RW
     - 0x7FFFFFFF
     - Signed upper area bound in 1/256 pixel², inclusive
   * - 0x04
     - TOLERANCE
     - RW
     - 0x00000000
     - Unsigned tolerances, B in bits 9:0, G in 19:10, R in 29:20
   * - 0x05
     - SEED
     - RW
     - 0x0000ACE1
     - Bits 15:0 sampler seed as written. A write also loads the LFSR, with
       0xACE1 in place of 0.
   * - 0x06
     - FREEZE_LIMIT
     - RW
     - 0x00000001
     - Bits 23:0 unsigned frame-fault limit
   * - 0x07
     - COMMAND
     - W
     - 0x00000000
     - Bit 0 freeze clear, bit 1 log re-arm. Reads 0.
   * - 0x08
     - STATUS
     - R
     - 0x00000000
     - Bit 0 ``freeze``, bit 1 log full, bit 2 current frame tag of freeze
       control (the tag that selects the CUR and PREV banks)
   * - 0x09
     - LOG_KIND
     - R
     - 0x00000000
     - Bits 5:0 enabled kind mask of the logged fault, bits 9:8 lane, bit 31 log
       full
   * - 0x0A
     - LOG_WHERE
     - R
     - 0x00000000
     - Bits 15:0 tile index, bits 23:16 pixel position (``tap_pos`` of the
       checked pixel)
   * - 0x0B
     - SAMPLER
     - R
     - 0x0000ACE1
     - Bits 15:0 LFSR state
   * - 0x0C
     - LOCK
     - RW
     - 0x00000000
     - Bit 0 configuration lock, from release 1.4. A write with bit 0 set sets
       it, and a write with bit 0 clear changes nothing. Only a clk reset
       clears it (section Configuration lock).
   * - 0x10
     - CUR_RECORD_FAULTS
     - R
     - 0x00000000
     - Record faults of the current frame, 24 bits
   * - 0x11
     - CUR_PIXEL_FAULTS
     - R
     - 0x00000000
     - Pixel faults of the current frame, 24 bits
   * - 0x12
     - CUR_PIXEL_CHECKS
     - R
     - 0x00000000
     - Pixel checks of the current frame, 24 bits
   * - 0x13
     - CUR_FRAME_FAULTS
     - R
     - 0x00000000
     - Frame faults (record plus pixel faults) of the current frame, 24 bits,
       from release 1.1
   * - 0x14
     - PREV_RECORD_FAULTS
     - R
     - 0x00000000
     - Record faults of the previous frame, 24 bits
   * - 0x15
     - PREV_PIXEL_FAULTS
     - R
     - 0x00000000
     - Pixel faults of the previous frame, 24 bits
   * - 0x16
     - PREV_PIXEL_CHECKS
     - R
     - 0x00000000
     - Pixel checks of the previous frame, 24 bits
   * - 0x17
     - PREV_FRAME_FAULTS
     - R
     - 0x00000000
     - Frame faults (record plus pixel faults) of the previous frame, 24 bits,
       from release 1.1

Every other address is unmapped. Release 1.1 is a functional ECO on the layouts
of release 1.0. It adds CUR_FRAME_FAULTS and PREV_FRAME_FAULTS and sets the
revision in ID to 1, and changes nothing else. In release 1.0 the addresses 0x13
and 0x17 are unmapped and read 0 like any other unused address, and ID reads
0x574D5602.

Release 1.4 adds LOCK and sets the revision in ID to 2, and changes nothing
else. In releases 1.0 and 1.1 the address 0x0C is unmapped, so it reads 0 and a
write to it changes nothing. Release 1.1 reads 0x574D5612 from ID.

An undistorted 16x16 tile has an area of 65,536 (0x00010000) in AREA_MIN and
AREA_MAX units.


When a write takes effect
-------------------------

A write is performed at one ``clk`` edge W, which lies between C0, the
``cfg_clk`` edge that samples ``reg_req``, and Cr, the edge at which ``reg_ack``
is asserted. Every record and beat sampled after W is checked with the new
value, so every input sampled after Cr is too. A record or beat is in flight at
W when it was sampled at or before W and reaches freeze control after W. The
table gives what the checks in flight and the events at freeze control see.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Effect
   * - CONTROL bit 0 (SIGN), AREA_MIN, AREA_MAX
     - A record in flight may be checked with the old or the new value, and the
       order is free. The records checked with the old value were all sampled
       before those checked with the new one.
   * - TOLERANCE
     - The same holds for beats in flight, and every lane check of one beat uses
       the same value.
   * - CONTROL bits 6:1 (enables), FREEZE_LIMIT
     - The new value applies to every event that reaches freeze control after
       W, and the old value to every event up to W.
   * - COMMAND bit 0 (freeze clear)
     - Takes effect at W, and ``freeze`` falls at the next edge, unless a fault
       that reaches freeze control at W meets the limit.
   * - COMMAND bit 1 (log re-arm)
     - Empties the log at W, unless a fault reaches freeze control at W, which
       is then logged.
   * - SEED
     - Loads the LFSR at W, and the load wins over a step at the same edge. The
       beat sampled at W is the first to take r from the loaded state.
   * - LOCK bit 0
     - Sets the lock at W. A write to CONTROL, AREA_MIN, AREA_MAX, TOLERANCE,
       SEED or FREEZE_LIMIT performed at any later edge is acknowledged and
       refused. The lock changes no value, so nothing in flight sees it.

A CONTROL write therefore changes SIGN for the records in flight in the free
order, and the enables at W exactly. Accesses are performed one at a time, so
every write that follows a lock write is performed at a later edge and meets the
lock.


Configuration lock
------------------

Once software has set up the checks, a stray write (a corrupted pointer, a
runaway loop) could switch fault kinds off, widen the area window or raise the
limit while the block goes on looking healthy. From release 1.4 software can
lock the configuration. A write to LOCK with bit 0 set sets the lock at its W,
and from then on the six configuration registers keep their values.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access while the lock is set
     - Outcome
   * - Write to CONTROL, AREA_MIN, AREA_MAX or TOLERANCE
     - Acknowledged like any other write. The register keeps its value, and the
       checks go on with it.
   * - Write to SEED
     - Acknowledged. SEED keeps its value, and the LFSR is not loaded and goes
       on stepping from its state.
   * - Write to FREEZE_LIMIT
     - Acknowledged. FREEZE_LIMIT keeps its value, and freeze control keeps the
       limit that it applies.
   * - Write to COMMAND
     - Freeze clear and log re-arm act as without the lock.
   * - Write to LOCK
     - Changes nothing. The lock stays set.
   * - Every read
     - Unchanged.

Only a clk reset clears the lock. LOCK is a clk-domain register like the others,
so it takes its reset value from E3 of a reset of ``rst_n`` (section Resets). No
write clears it, and a cfg reset leaves it set.

A clk reset clears the configuration and the lock together, so software sets up
and locks again after every clk reset. If a reset falls between software's
setup writes and its lock write, the lock write sets the lock over the reset
values, and a repeated setup write is acknowledged and refused. With SIGN = 1
intended, every record then fails the sign check and ``freeze`` rises in every
frame. With SIGN = 0 intended, the area window stays wide open and nothing shows
it. Only another clk reset clears this state. The Alfonsino-WMV design review,
finding 15, gives the case. Software therefore locks in this order.

1. Write CONTROL, AREA_MIN, AREA_MAX, TOLERANCE, SEED and FREEZE_LIMIT, with the
   undefined bits 0.
2. Write 0x00000001 to LOCK.
3. Read back the six registers and LOCK. Undefined bits read 0, so each of the
   six must read exactly the word written, and LOCK must read 0x00000001.
4. On a mismatch, have the chip's reset controller pulse ``rst_n`` for at least
   the minimum low time (section Resets), and start again at step 1.

A lock write acknowledged between the fall of ``rst_n`` and the end of the clk
reset may have been erased (section Where requests meet). The read-back of LOCK
finds this case too.

Releases 1.0 and 1.1 read 0 at 0x0C and ignore writes to it, so software for
release 1.4 runs on them unlocked. It tells the releases apart by the revision
in ID, and takes the read-back of LOCK as a mismatch only at revision 2 or
later. On an earlier revision LOCK always reads 0.


Resets
------

Each reset pin is sampled by a two-flop synchronizer in its own domain, so the
reset takes effect two edges after the pin falls and ends two edges after it
rises. Below, E1 is the first edge of the domain's clock that samples the pin low,
and D1 the first that samples it high again.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edges
     - Effect
   * - E1 and E2
     - The domain still runs, and ``fault``, ``freeze`` and ``reg_ack`` can
       still change. Beats and records taken here are cleared at E3 and never
       reported. A register access taken or performed here is in progress when
       the reset takes effect (see Where requests meet).
   * - E3 to D2
     - Every register with a reset value takes it at each edge. No input is
       taken, and inputs sampled at D1 and D2 are dropped.
   * - D3
     - First edge out of reset. An input sampled here is the first one taken.

Here an input is a beat, a record, the clk side performing a register access, or
``reg_req`` on the cfg_clk side.

A clk reset (``rst_n``) clears the pipelines, both slots, the frame tag and last
good tile index, both count banks, the log, ``freeze``, ``fault``, the LFSR, every
configuration register, the configuration lock and the clk side of the register
port. A request raised on the cfg_clk side during a clk reset waits, and is
performed at D3 at the earliest.

A cfg reset (``cfg_rst_n``) clears the cfg_clk side of the port. The request level
falls, and ``reg_ack`` and ``reg_rdata`` are 0. The clk domain is untouched apart
from the port's handshake, which returns to idle, so the configuration lock stays
as it was. The port is idle at D3, so a ``reg_req`` sampled high at D3 starts an
access there.

Each reset pin must stay low for at least four ``cfg_clk`` periods plus four
``clk`` periods, alone or together with the other, and both clocks must run
meanwhile. Two edges pass before the reset takes effect. The other side's
synchronizer then needs up to three of its own edges to see the handshake level
fall and answer, and this side's synchronizer up to three more to see the answer,
before this side leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Kit
     - 4 cfg_clk periods
     - 4 clk periods
     - Minimum low time
   * - ASAP7
     - 16 ns
     - 3.77 ns
     - 19.8 ns
   * - IHP SG13G2
     - 80 ns
     - 22.86 ns
     - 102.9 ns

With both clocks at the shift frequency the same rule gives 80 ns on ASAP7 and
320 ns on IHP.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A fault and a freeze clear at the same freeze control edge
     - The fault wins. ``freeze`` stays high or rises if the fault meets the
       limit, and falls otherwise.
   * - A fault and a log re-arm at the same edge
     - The log is emptied and the fault is logged.
   * - Several faults at one edge
     - All are counted. ``fault`` is high for one cycle. ``freeze`` is set if any
       of them meets the limit in its own bank. An empty log takes the record
       fault if there is one, and otherwise the lowest lane's.
   * - A SEED write and an LFSR step at the same edge
     - The write wins. The beat whose T2 is at W used the old state, and the beat
       sampled at W is the first to use the seed.
   * - A write and checks in flight
     - As given under When a write takes effect.
   * - A register read and an event at the same clk edge
     - The read returns the value from before the edge.
   * - A second record before its tile's first beat
     - It overwrites NEXT.
   * - A record and a promotion at the same edge
     - The record goes to the slot that is not the new CURRENT.
   * - A record and a beat at the same edge
     - Both are taken. A record may arrive with the first beat of the tile before
       its own.
   * - A frame start and lane events of the frame before
     - The lane events count into the bank of their own tag, the previous frame.
   * - A frame of one tile whose next record comes with its first beat
     - Lane events of the frame before it can reach freeze control after the next
       frame start has cleared their bank, and they count into the new frame.
   * - A request during a clk reset
     - It waits and is performed at D3 of the clk domain or later, with one
       ``reg_ack``.
   * - An access in progress when a clk reset takes effect
     - Exactly one ``reg_ack`` is given. The access may be performed before the
       reset, after it, or both. A write acknowledged between the fall of
       ``rst_n`` and the end of the clk reset may have been erased and must be
       repeated after the reset. A read in that window returns the value from
       before the reset, the value after it, or 0.
   * - ``reg_req`` during a cfg reset
     - It is ignored. A request still held high at D3 is taken then as a new
       access.
   * - An access in progress when a cfg reset takes effect
     - No ``reg_ack`` is given for it, and it may or may not have been performed.
   * - A COMMAND write with both bits set
     - Both act at W.
   * - A clk reset between the setup writes and the lock write
     - The lock holds the reset values, and repeated setup writes are refused.
       Software finds this by reading back (section Configuration lock).


Revision of each build
----------------------

The revision in ID gives the release of the function that a build carries. The
grade and the production layout were laid out anew with release 1.1's function,
so they carry revision 1 although they came with releases 1.2 and 1.3. With
``LANES`` = 2, ID reads 0x574D5602 at revision 0, 0x574D5612 at revision 1 and
0x574D5622 at revision 2.

.. list-table::
   :header-rows: 1
   :widths: 26 38 12 12 12

   * - Level
     - Build
     - Released in
     - Function
     - Revision
   * - ``wmv_asap7``
     - ASAP7, 1.06 GHz
     - 1.0
     - 1.0
     - 0
   * - ``wmv_ihp``
     - IHP SG13G2, 175 MHz
     - 1.0
     - 1.0
     - 0
   * - ``wmv_asap7_eco``
     - ASAP7, ECO on release 1.0's layout
     - 1.1
     - 1.1
     - 1
   * - ``wmv_ihp_eco``
     - IHP SG13G2, ECO on release 1.0's layout
     - 1.1
     - 1.1
     - 1
   * - ``wmv_asap7_1200``
     - ASAP7 1.2 GHz grade
     - 1.2
     - 1.1
     - 1
   * - ``wmv_ihp_spares``
     - IHP SG13G2 production layout with spare cells
     - 1.3
     - 1.1
     - 1
   * - ``wmv_ihp_spares_eco``
     - IHP SG13G2 production layout, metal-only ECO
     - 1.4
     - 1.4
     - 2

The customer's hand-off is one RTL for both kits, and the release 1.4 patches
are the same for both and are tested on their own. Only the IHP production
layout has spare cells, so only it takes them in release 1.4, as a change in
the metal and via layers alone. The ASAP7 builds take them in a later release
as an ordinary ECO on their released layouts, and until then they carry
revision 1. Software reads ID to learn whether a block has the lock.
