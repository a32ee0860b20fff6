Alfonsino-WMV design review
===========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it to break it.
Each finding below came with a failing case and was fixed in the plan before the
RTL was written. The cases of the second review were raised against the fixed
plan.


Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Record events reach freeze control two cycles ahead of lane events. With a
       limit of 1, a pixel fault in the last beat of a frame, beside the next
       frame's tile-0 record, is counted in the new frame and ``freeze`` never
       rises. The old frame's check count is short by two beats per lane.
     - high
     - Every event carries its record's frame tag. Two count banks are selected
       by the tag, and the limit is applied to the event's own bank.
     - Bench run boundaries
   * - 2
     - Source pixel centres were taken at whole coordinates and output centres at
       half coordinates. An undistorted tile then gives fractions of 4/8, and
       every pixel on a sharp edge fails in normal traffic.
     - high
     - Half a source pixel is subtracted before rounding Q.
     - Bench run pixel_faults
   * - 3
     - The rule for the lane count could pick one lane when two synthesize well
       above the estimate. One lane checks 1.0 pixel per cycle against 1.896
       needed.
     - medium
     - ``LANES`` is 2 or 3. A miss on the cell estimate corrects the planned size
       instead.
     - Bench run workload (``FIGURE checks_per_kcycle``), run record First
       synthesis (section Size), and the Alfonsino-WMV specification, section
       RTL freeze
   * - 4
     - Stage depth was cut for IHP. At ASAP7 SS a stage holds about 20 gate
       levels, so the interpolation and cross-product stages miss, and closing
       them with SLVT breaks the 35% limit.
     - high
     - Stage depth is set from ASAP7 SS in LVT, and each multiply-add is split
       over two stages.
     - Placed and signed-off timing at ASAP7 SS and IHP slow (run records First
       synthesis and Routed layouts against sign-off), and the SLVT share check
       of the placed-design check
   * - 5
     - A synchronous reset does not reach registers behind a closed clock gate.
       SIGN keeps a power-up value of 1, the first good record fails, and
       ``fault`` is unknown in four-state simulation.
     - high
     - The domain's reset is ORed into the enable of every gate whose group
       holds reset registers. Valid bits are never behind the gate they enable.
     - Bench run resets (the first record after a reset passes with SIGN = 0),
       the four-state reset check, and sign-off's gate-level runs of the
       testbench from random and all-ones starts
   * - 6
     - Inputs at the two edges after a reset is released are dropped, so the
       first record is lost and its tile is checked against a stale slot.
       ``reg_ack`` can still pulse after ``cfg_rst_n`` falls.
     - medium
     - Slot valid travels with the slot, and a beat without a valid record is
       neither checked nor counted. The edge timing of each reset is specified.
     - Bench runs resets and reset_sweep
   * - 7
     - Freeze clear and the limit compare contradict each other. With an
       equality compare a second fault never refreezes, and with an at-least
       compare a clear has no effect.
     - medium
     - ``freeze`` is set by a new fault whose count is at least the limit, and a
       clear holds until the next such fault.
     - Bench run registers
   * - 8
     - A corrupted record with tile index 0 starts a frame, splits the counts
       and hides a fault that should freeze.
     - medium
     - Only a record with a good CRC can start a frame. The decision is made at
       R3, where the tag enters the slot.
     - Bench run record_faults


Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A record arriving two or more cycles early is applied to the last beats of
       the previous tile.
     - high
     - NEXT and CURRENT slots, with promotion at the first beat of a tile.
     - Bench run review_cases
   * - 2
     - A bad CRC on the tile-0 record suppresses the frame start, and the counts
       add up across two frames.
     - medium
     - A record with a good CRC and a tile index lower than the last good one
       also starts a frame.
     - Bench run review_cases
   * - 3
     - A fault at the same edge as a freeze clear or a log re-arm can be lost, and
       the log entry for simultaneous faults is undefined.
     - medium
     - The fault wins. The log takes the record fault first, then the lowest
       lane.
     - Bench run review_cases
   * - 4
     - A write acknowledged during a clk reset can be erased by it.
     - medium
     - Specified. Such a write must be repeated after the reset. The testbench
       accepts either outcome in that window and checks for exactly one
       ``reg_ack``.
     - Bench run reset_sweep
   * - 5
     - The end of a register request and the start of the next are unspecified.
     - medium
     - The request is held up to the edge that samples ``reg_ack``, and that edge
       starts no access.
     - Bench run registers


Review of the 1.2 GHz grade
---------------------------

The plan for the ASAP7 1.2 GHz grade and the grade's limits were reviewed before
layout work on the grade. Each finding below came with a failing case and is
fixed in the plan. The rows continue the numbering of the review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - The grade's netlist is synthesized at 0.833 ns with SLVT and grows past
       release 1.0's. In the 6,620 um² outline of the 1.06 GHz build each 1% of
       growth adds 0.58 points of utilization. Growth of 5% gives 60.9%, and
       the 23% seen for a similar ASAP7 multiply cut at 800 ps gives about 71%,
       where legalization costs tens of picoseconds.
     - high
     - The grade has its own 2:1 outline at 58% starting utilization, sized
       from its own synthesized and scan-swapped netlist, with the pins, pin
       order, edges and layers of the 1.06 GHz build. The die area is a goal
       in the grade's limits, 6,680 um² at most.
     - Run record "ASAP7 1.2 GHz grade: trial synthesis and outline" (cells,
       area, outline), and the utilization check of the placed-design check on
       every layout of the grade
   * - 10
     - The SLVT share can pass 35% when no fallback is left. The critical paths
       need about 40% of their gate delay in SLVT to get 8% faster. Registers
       are more than a fifth of the cells, so SLVT registers and clock buffers
       picked by synthesis would take much of the share. The share was to be
       known only after routing, when neither the RTL nor the outline can
       change.
     - medium
     - Registers and clock cells stay out of SLVT (LVT registers and an LVT
       tree), and SLVT goes only into combinational cells of the critical
       cones. The share is measured with the worst slack from the first global
       placement on. If 0.833 ns needs more than 35%, the measured figures set
       the grade's frequency before closure.
     - SLVT share and worst slack in the run record of the first global
       placement ("ASAP7 1.2 GHz grade: placement") and of every later layout,
       and the SLVT limit of the placed-design check
   * - 11
     - The skew window of the port registers was rounded up to 42 ps. 5% of
       0.833 ns is 41.65 ps, so a register 41.8 ps from the mean clock arrival
       met the plan and failed sign-off's clocks check.
     - low
     - The window is 41.6 ps, and the tree is built with margin under it.
     - Sign-off's clocks check on the grade, and the port register skew in the
       README, section Targets and results

The same review recomputed the grade's cycle latencies and throughput, the stage
budget, the port budgets, the crossing bound, the shift budgets, the reset
lengths, input hold and the static drop, and found them to hold. The drop
estimate scaled with total power, which closure showed it does not. The figure
still holds at 2.25% (run record "ASAP7 1.2 GHz grade: closure and release 1.2").


Review of the IHP production layout
-----------------------------------

The plan for the IHP production layout with spare cells was reviewed before
layout work on it. Each finding below came with a failing case and is fixed in
the plan. The rows continue the numbering of the reviews above. The last column
gives the check or run that covers each fix and its result in release 1.3 (run
``release_1_3``, record "IHP production layout: closure and release 1.3").

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Every spare was to be held from the tools. The clock tree builder then
       cannot buffer a spare flop's clock net, and hold repair cannot buffer
       the scan nets into and out of it. A chain neighbour behind a clock gate
       can be 100 ps or more of skew away, against 50 ps of hold uncertainty at
       the fast corner, so a shift hold violation at a spare flop cannot be
       repaired.
     - medium
     - Only the spare gates, buffers, diodes and tie cells are held. Spare flops
       stay free for the tree and for hold repair, and a check after every stage
       compares each spare's master, place and ties with the inventory written
       at insertion.
     - Shift-mode hold at sign-off with the spare flops in the chains
       (+0.086 ns at the fast corner), and the spare check after every stage
       (``make check-spares``, all eight stages pass), which failed on a spoilt
       and on a missing inventory (``make check-spares-selftest``)
   * - 13
     - Every spare flop was on ``clk``. A later fix in the register port's
       ``cfg_clk`` logic that needs one more state bit moves a spare's clock
       pin to the other tree. That changes the sinks of both trees, which the
       frozen clock-tree check compares, adds an unbalanced clock wire of about
       150 um, and leaves a ``clk`` chain holding a ``cfg_clk`` flop, which
       crosses clocks in shift without a lockup latch.
     - medium
     - Two spare flops on the ``cfg_clk`` tree, in the two groups nearest the
       register port (05 and 06), stitched into the ``cfg_clk`` chain.
     - The spare inventory with each flop's clock and chain
       (``runs/spares/wmv_ihp_spares.csv``, both ``cfg_clk`` spares in chain
       7), the scan flush through all eight chains, and sign-off's crossings
       and clocks checks, which pass
   * - 14
     - The plan put the cost of using a spare at 80 ps. From the kit's slow
       Liberty and the layout's wire capacitance, a drive-1 NAND2 driving
       150 um of Metal2 (about 28 fF) takes about 0.3 ns against about 0.13 ns
       locally, and a spare inserted into a net adds a leg out and a leg back,
       about 0.45 ns in all. A fix on a path with 0.2 ns of slack would have
       been judged easy.
     - medium
     - The specification states the cost, about 0.45 ns per inserted spare and
       about twice that when the next group must be used. Spare gates are
       drive 2 where the kit has it, and the final layout lists the units whose
       paths have less slack than that.
     - The Alfonsino-WMV specification, section Cost of using a spare, and the
       slack listing beside the inventory from the final layout
       (``runs/spares/wmv_ihp_spares_slack.txt``, five units below 0.45 ns,
       without the fill)

The same review recomputed the outline (999,302 um², 2:1, under the
1,000,000 um² limit), the south pin pitch, the spare count of about 450 gates
over 50 groups, the group grid and the worst distance from a cell to a group,
the spare area, the cell kinds in the kit, the fanout of the tie cells and the
antennas on tie-driven inputs and on long ECO routes, and found them to hold.
The grid and the distances as built are derived in the specification, section
Spare groups.


Review of the configuration lock
--------------------------------

The plan for the configuration lock of release 1.4, made as a metal-only ECO on
the IHP production layout, was reviewed before the patches were written. The
review had the requirements and the plan, and beside them the interface, the
spare plan, the register file and the spare inventory as released in 1.3. Each
finding below came with a failing case and is fixed in the plan. The rows
continue the numbering of the reviews above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Software writes CONTROL = 0x7F and the area window, and ``rst_n`` pulses
       before its lock write is performed. The registers return to their reset
       values, and the lock is then set over them. The driver's repeated setup
       writes are acknowledged and refused. With SIGN = 1 every record fails and
       ``freeze`` rises in each frame, and with SIGN = 0 the area window stays
       wide open. Only another ``rst_n`` clears it.
     - medium
     - The interface states the outcome. Software locks, reads back the six
       registers and LOCK, and on a mismatch has the chip's reset controller
       pulse ``rst_n`` and starts again. The integration notes give the
       sequence.
     - Bench run lock (a ``rst_n`` reset between setup and lock), the lock
       writes in runs resets and reset_sweep, and the software sequence in the
       Alfonsino-WMV integration notes
   * - 16
     - A lock bit in COMMAND takes effect for drivers that write undefined bits
       as 1. Releases 1.0 and 1.1 define COMMAND bits 0 and 1 only and do not
       ask for undefined bits to be written as 0. A release 1.1 driver that
       starts with COMMAND = 0xFFFFFFFF locks a release 1.4 block, and its
       following AREA_MIN, AREA_MAX and FREEZE_LIMIT writes change nothing,
       unseen.
     - medium
     - LOCK is a register of its own at 0x0C, unmapped in releases 1.0 and 1.1.
       From release 1.4 undefined bits are written as 0.
     - Bench run lock (all-ones writes to COMMAND and to 0x0C), and the
       register map in the Alfonsino-WMV interface, section Registers
   * - 17
     - The setup budget left out the metal fill and every endpoint above
       0.45 ns. The inventory's slack listing is without the fill (about
       0.21 ns at the slow corner) and names only units below 0.45 ns. An
       enable endpoint at 0.60 ns that takes a drive-1 spare (0.54 ns) ends at
       0.60 - 0.21 - 0.54 = -0.15 ns with the fill. The limit enable also opens
       freeze control's threshold gate, in a unit listed at 0.326 ns.
     - low
     - Before mapping, every touched endpoint is listed with its slack with the
       fill, and budgeted at the cost of its spares (0.41 ns for drive 2,
       0.54 ns for drive 1, 0.8 to 1 ns from the next group).
     - The touched-endpoint listing in the ECO's run record, before and after
       the change, and ``make fill-timing`` on the ECO's layout
   * - 18
     - After release 1.4 the IHP production layout carries the lock and ID
       revision 2, and the ASAP7 builds revision 1, though the customer's
       hand-off is one RTL for both kits. No reason was stated.
     - low
     - The release 1.4 patches are the same for both kits and are tested on
       their own. The ASAP7 builds take them in a later release as an ordinary
       ECO, and until then the interface lists each build's revision.
     - The Alfonsino-WMV interface, section Revision of each build, and the
       README, section Status

The same review checked that releases 1.0 and 1.1 read the new bits as 0, that
ID changes in bits 4 and 5 only, that the next write is performed several
``cfg_clk`` cycles after the lock's edge, and that gating SEED and FREEZE_LIMIT at their
source covers the LFSR's load and freeze control's limit. It also checked that
``cfg_rst_n`` leaves the lock set, that scan shift is unaffected, that the
crossing entry for the held access words covers the lock's input, that each
enable exists as one net in release 1.1's IHP netlist, that the lock register's
feedback holds at the fast corner, that Metal1 can stay unchanged, and that
fill drawn per layer comes out the same on a held layer. All of these hold.


Budgets that hold
-----------------

The review also recomputed these budgets and found them to hold, so they need no
fix.

* Port budgets, including the clock-gate enables driven by the valids.
* Both latencies, at 10 and 8 cycles against 18 and 10.
* The planned outline at 58% utilization, about 134 x 67 um on ASAP7 and
  1470 x 735 um on IHP.
* 985 pins on the south edge, one every 0.136 um on ASAP7 at the planned width,
  with alternating layers.
* Static drop, with an M9 strap pitch of up to about 36 um on ASAP7 and a drop far
  below the limit on IHP.
* Port register skew within 47 ps and 300 ps of the mean.
* A wire across the IHP die, at about 0.55 ns per mm at the slow corner.
* Scan shift timing and hold.
