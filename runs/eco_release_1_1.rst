Release 1.1: functional ECO on the released layouts
===================================================

Release 1.1 makes the frame-fault counts readable (CUR_FRAME_FAULTS at 0x13, PREV_FRAME_FAULTS at 0x17) and sets
the revision in ID bits 7:4 to 1. The committed RTL, model and testbench stay those of release 1.0, so that make
still rebuilds it. The change is held as patches in ``eco/`` and applied to a copy under ``build/eco/src``, and the
layout change is an ECO on each level's final routed database of release 1.0. Release 1.0 holds no spare cells, so
the ECO changes base layers as well as metal.

How the ECO is built
--------------------

- Synthesis of the patched RTL, with the settings of release 1.0.
- ``flow/scripts/eco_cones.py`` simulates the released and the patched netlists from the same random register
  outputs and ports (the cells' Liberty functions, 4 rounds of 4,096 vectors) and compares every register's data
  pins. Only the 24 data pins of ``u_register_file.read_data[23:0]`` differ on both levels. A structural comparison
  was tried first and is no guide: synthesis maps the whole design afresh, and 1,855 register pins had cones of
  other gates. The cones of the 24 changed pins in the patched netlist are written as a patch for the layout tool:
  251 cells on ASAP7 and 365 on IHP, fed by 368 register outputs that keep their names.
- ``flow/scripts/eco_functional.tcl`` reads release 1.0's final database. It creates the cone's cells and nets,
  joins their inputs to the nets of the named registers, moves the 24 data pins onto the new nets and sweeps every
  cell whose outputs no longer reach a load (204 on ASAP7, 299 on IHP, the released read select). Each new cell is
  set at the mean of its placed neighbours and legalized with every released cell locked. Only the nets at new or
  removed cells lose their wires, and the global and detailed router route them again.
- The stage then extracts the wires and repairs with the released cells held and locked, so the repair can only add
  buffers or size new cells. ASAP7 repairs to release 1.0's margins (setup 5 ps, hold 8 ps). IHP repairs to setup
  0.25 ns and hold 0.10 ns, which adds the metal fill's measured cost to release 1.0's margins (runs record "Metal
  fill in IHP timing"). The stage then fills the rows, writes the database, and the final stage writes the DEF, the
  netlists and the merged GDS with metal fill on IHP.
- The configurations ``signoff/wmv_asap7_eco.toml`` and ``signoff/wmv_ihp_eco.toml`` include the locked limits of
  their base level and add a frozen table on release 1.0's final DEF (ports, pins, pin order, outline, placement
  and clock tree kept; the swept cells listed under except) and the ECO's goals, set before the run.

Changes
-------

From sign-off's frozen check (run ``release_1_1``: ``make signoff`` on a clean checkout of commit 1e92f7d).

==============================  ===============  ===============  ====================
Item                            wmv_asap7        wmv_ihp          goal (ASAP7 / IHP)
==============================  ===============  ===============  ====================
Cells added                     251              910              300 / 1,100
- by the patch                  251              365
- by repair                     0                545
Cells removed                   204              299              251 / 365
Cells resized                   0                0                0
Released cells moved            0                0                0
Nets rerouted                   1,255            2,565            1,400 / 3,700
Ports, pins, outline, tree      unchanged        unchanged        kept
==============================  ===============  ===============  ====================

Layers. Every changed cell changes the base layers under it (diffusion, poly, contacts and Metal1). The rerouted
nets changed wires on every routing layer of each level, M2 to M7 on ASAP7 and Metal2 to Metal5 on IHP, because
the router re-wires the neighbours of the nets that it routes. The supply straps and the clock tree's cells did
not change. On IHP the metal fill of the GDS is drawn again around the new wiring.

Timing, power and drop
----------------------

Sign-off before (release 1.0) and after (release 1.1), functional mode, run ``release_1_1``. Release 1.0's figures
equal those of its own release run.

===============================  ===============  ===============  ===============  ===============
Figure                           ASAP7, 1.0       ASAP7, 1.1       IHP, 1.0         IHP, 1.1
===============================  ===============  ===============  ===============  ===============
Setup, slow                      +50.7 ps         +36.2 ps         +0.203 ns        +0.318 ns
Setup, typical                   +307.2 ps        +291.9 ps        +2.182 ns        +2.000 ns
Setup, fast                      +356.9 ps        +342.3 ps        +2.375 ns        +2.346 ns
Hold, slow                       +25.2 ps         +25.0 ps         +0.203 ns        +0.279 ns
Hold, typical                    +14.3 ps         +14.2 ps         +0.115 ns        +0.174 ns
Hold, fast                       +7.1 ps          +7.1 ps          +0.053 ns        +0.096 ns
Power on the workload            14.66 mW         14.52 mW         70.71 mW         70.50 mW
Static IR drop                   2.29%            2.26%            0.35%            0.34%
Cell area                        4,230.2 um2      4,235.6 um2      650,012 um2      654,906 um2
Wire length                      208,548 um       211,359 um       2,803,564 um     2,850,602 um
===============================  ===============  ===============  ===============  ===============

On ASAP7 the worst setup path at the slow corner is now the freeze decision, from a frame-fault count register
(``u_freeze_control.g_bank[0].frame_count[1]``) to ``freeze_state``. Each count bit now also drives the new read
select in the register file, and the extra wire and load take it from +50.7 to +36.2 ps, well above the 5 ps that
the repair keeps, so nothing was repaired. In shift mode the new read select itself sets ASAP7's worst setup path,
from the held address (``u_register_port.access_address``) to ``read_data``, which the constraints bound at one clk
period in every mode: +111 ps, against +237 ps in release 1.0. On IHP the worst paths are still those of release
1.0 into the lanes. The
fill margins gained the IHP ECO 0.12 ns of setup and 0.04 ns of hold over release 1.0 without fill, and with the
fill read in as a grounded net sign-off reads +0.086 ns of setup and +0.066 ns of hold.

Equivalence and tests
---------------------

- Sign-off's equiv proves each ECO's final netlist against the resynthesized patched RTL, and its rtl check against
  the patched RTL.
- The project's own proof (``make eco-equivalence``) has no netlist without register clones to start from, so
  ``checks/equivalence/declone.py`` folds each clone of the final netlist into its source. The folded netlist is
  proved against the patched RTL, and the final netlist against the folded one with every copy mapped onto its
  source (119 copies on ASAP7, 146 on IHP). Both jobs pass on both levels.
- The scan flush runs through the eight unchanged chains of the ECO netlists, and the four-state reset run covers
  the patched RTL, its synthesized netlist and the ECO's final netlist.
- The patched testbench passes on the RTL and on the ECO netlists, with latencies of 10 and 8 cycles. Mutants on
  the patched RTL: 30 of 30 and 20 of 20 on ASAP7, 29 of 30 and 20 of 20 on IHP. The IHP survivor is release 1.0's
  (the FREEZE_LIMIT group's clock gate inverted). Each new check was seen to fail on release 1.0's RTL, on swapped
  banks, on a wrapping count, on sign-extended upper bits and on a writable count register.

Not run or not checked
----------------------

- The placed-design check of release 1.0 is not run on the ECO layouts, since the ECO has no placement stage of
  its own; sign-off's frozen check holds the released placement.
- The flow's timing correlation with sign-off was not redone for the ECO layouts.
- Floating metal fill is not modelled; the fill figures are grounded bounds.
