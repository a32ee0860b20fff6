# Alfonsino-WMV

Alfonsino-WMV is the warp mesh validator and fold detector of a head-up display pipe. It sits beside the warp
engine, checks the mesh record that the engine reads for every 16x16-pixel output tile (CRC-32, edge range, the
sign of the four corner cross products and an area window), and recomputes a sampled pixel per lane and cycle from
that record (interpolation, address check, refilter and compare). Faults are counted per frame and raise `fault`
and `freeze`. One flat, logic-only SystemVerilog RTL with two shadow lanes is hardened on ASAP7 at 1.06 GHz
(level `wmv_asap7`) and on IHP SG13G2 at 175 MHz (level `wmv_ihp`), with the same pipeline and latencies.

![wmv_ihp routed](doc/images/wmv_ihp_route.png)

The specification, interface, design review and integration notes are in [doc/](doc/index.rst). The RTL is frozen
at `LANES` = 2 (specification, section "RTL freeze").

Release 1.1 is an ECO on release 1.0's layouts that makes the frame-fault counts readable (CUR_FRAME_FAULTS and
PREV_FRAME_FAULTS, revision 1 in ID; Alfonsino-WMV interface, register map). The committed RTL, model and testbench
are release 1.0's, and `make` still rebuilds it; release 1.1's change is held as patches in `eco/`, which make
applies to a copy under `build/eco/src`, and its layout is a scripted ECO stage on each level's final database.

![wmv_ihp ECO](doc/images/wmv_ihp_eco.png)

Release 1.2 adds a faster grade of the ASAP7 build, level `wmv_asap7_1200`, which implements release 1.1 with
`clk` at 0.833 ns (1.2 GHz) for SoCs whose warp engine runs at that clock (specification, section "ASAP7 1.2 GHz
grade"). It has its own outline, LVT registers and an LVT clock tree, SLVT in logic cells only, and a Vt recovery
stage that returns SLVT cells with slack to LVT.

![wmv_asap7_1200 routed](doc/images/wmv_asap7_1200_route.png)

Release 1.3 adds the IHP production layout, level `wmv_ihp_spares`: release 1.1's function laid out anew in
release 1.0's outline and pins, with 702 spare cells in 50 groups (gates, a strong buffer, an antenna diode, ties
and a scan flop each, and two more scan flops on `cfg_clk`), so that a later fix can be made in the metal and via
layers alone (specification, section "IHP production layout with spare cells"). Its views drop into release 1.1's
place in the chip, and its signed-off timing holds with the metal fill counted.

![wmv_ihp_spares routed](doc/images/wmv_ihp_spares_route.png)

Release 1.4 adds a configuration lock: register LOCK at 0x0C, which refuses later writes to CONTROL, AREA_MIN,
AREA_MAX, TOLERANCE, SEED and FREEZE_LIMIT until a `rst_n` reset, and revision 2 in ID (Alfonsino-WMV interface,
section Configuration lock). Its RTL, model and testbench changes are patches in `eco/lock/` on release 1.1's
copy, kit-independent. On IHP it is level `wmv_ihp_spares_eco`, a metal-only change to the production layout made
from 15 of its spare cells: Via1, Metal2, Via2, Metal3, Via3 and Metal4 change, and every cell, the pins, the
clock tree and the masks from Via4 up and Metal1 down stay as they were (specification, section "Metal-only ECO on
the IHP production layout (release 1.4)"). The ASAP7 builds still carry revision 1 (interface, section Revision of
each build).

![wmv_ihp_spares_eco](doc/images/wmv_ihp_spares_eco.png)

## Status

Release 1.4 is commit 3186eb0. `make signoff` on a clean checkout of it (run `release_1_4`, 222 minutes, empty
build folder, checkout beside the locked limits) built all seven configurations from the RTL: release 1.0's two
layouts, release 1.1's ECO on each, the 1.2 GHz grade, the IHP production layout and release 1.4's metal-only ECO
on it. All seven ended in SIGNOFF PASS with the lock included (`wmv_asap7` 28 checks, `wmv_asap7_eco` 29,
`wmv_ihp` 29, `wmv_ihp_eco` 30, `wmv_asap7_1200` 28, `wmv_ihp_spares` 29, `wmv_ihp_spares_eco` 30), and every
project script passed (the make ended with status 0). `signoff run --release` then passed on `wmv_ihp_spares_eco`
in the same checkout (31 checks, its recorded figures compared; `runs/signoff_wmv_ihp_spares_eco.txt`).

* The new level changes Via1, Metal2, Via2, Metal3, Via3 and Metal4. Every cell keeps its master and place (cells
  added, removed, resized and moved 0; sign-off `frozen`), and the pins, the outline, the clock tree, the base
  layers, Metal1, Via4, Metal5 and the top metals are held; 33 nets are rerouted. The lock is made from 15 of the
  702 spares (`runs/spares/wmv_ihp_spares_eco_mapping.csv`, inventory `runs/spares/wmv_ihp_spares_eco.csv`).
* Sign-off's frozen check holds each via with both layers that it joins, so a held Metal1 holds Via1 too, while
  the change needs 17 new Via1 (on spare outputs and the pins that now reach them) and loses one (a spare input
  taken off its tie). Each lies inside a cell's Metal1 pin. The level's configuration lists their nets as the
  check's exceptions with that reason (no cell is listed), and `make lock-held-layers` compares the held masks of
  the two GDS files and finds Metal1 and the six other held masks unchanged (its self-test fails on Metal2).
* In the same run every project script passed on the new level: equivalence of its netlist to the 1.4 RTL, the
  placed-design check, the scan flush with the lock register in chain 1, the four-state reset, timing correlation,
  timing with the metal fill (+0.011 ns setup, +0.052 ns hold in the flow's extraction, floor 6 ps), the drop-in
  check against the production layout's views (1,004 pins, 75 constraints), the held masks, the mapping table,
  the touched endpoints (worst with fill: setup 0.257 ns, hold 0.239 ns), the spare check and the inventory
  (record "Configuration lock: metal-only ECO on the production layout").
* The six released configurations again passed with their recorded figures unchanged (no line of
  `runs/signoff.csv` changed), and their final DEFs and netlists are byte for byte those of the work tree's
  earlier builds of the same sources. The production layout's final DEF and netlist are release 1.3's.
* `make selftests` (the rule of commit fb0dc17, read into that checkout's make) then ran 17 self-tests of 17 on
  that checkout's levels in 19 minutes, and each passed: the placed-design check on four levels, the scan flush on
  two, the four-state reset on two, the ECO checks on both release 1.1 levels, the views check, the Vt recovery,
  the spare check on the production layout and on the new level (with spoilt mapping tables), the drop-in check,
  the held-mask check and the model's unit test, each failing on its spoilt inputs as it must.

Later commits change no layout. The gate after global placement now fails on every warning of the timer's setup
check that the stage asks for, in the singular and the plural (commit 243cd35; `make log-check-selftest`, which
CI runs); CI runs sign-off's early check and the equivalence proof on release 1.4's synthesized netlist (commit
655b36b); and the production layout's clone table is committed (commit 1ae951f). For that table, run
`clone_table_spares` (commit 2736649, `make signoff-spares` in the work tree with an empty build folder) rebuilt
the production layout from the RTL and signed it off again: SIGNOFF PASS with 29 checks and its recorded figures
unchanged, its final LEF and Liberty views and its spare inventory byte for byte release 1.3's, and every project
script passing. Its cloning stage took 127 registers with 133 copies, worst placed slack -0.147 ns before and
+0.383 ns after (record "Register cloning", `runs/clones/wmv_ihp_spares.csv`).

Release 1.3 is commit 6e40964. `make signoff` on a clean checkout of it (run `release_1_3`, 172 minutes, empty
build folder, checkout beside the locked limits) built all six configurations from the RTL: release 1.0's two
layouts, release 1.1's ECO on each, the 1.2 GHz grade and the IHP production layout. For each it built and checked
the hand-off views, ran `signoff run --record`, the timing correlation and the project's own scripts. All six ended
in SIGNOFF PASS with the lock included (`wmv_asap7` 28 checks, `wmv_asap7_eco` 29, `wmv_ihp` 29, `wmv_ihp_eco` 30,
`wmv_asap7_1200` 28, `wmv_ihp_spares` 29), and every script passed: the equivalence proofs of the final
netlists, the placed-design checks of the placed and final layouts, the scan flush through all eight chains, the
four-state reset simulation, the views checks, the timing correlation, and for the production layout the spare
check after each of its eight stages, the spare inventory, the drop-in check against release 1.1's views and the
timing with the metal fill. `signoff run --release` then passed on `wmv_ihp_spares` in the same checkout (30
checks, its recorded figures compared). Later commits add documents and records only.

Releases 1.0 to 1.2 did not change. In run `release_1_3` their five final DEFs and netlists are byte for byte those
of run `release_1_2` (commit 5d1a13d), whose `--release` runs stand for them, and their recorded figures are
unchanged. The production layout's closure is in the record "IHP production layout: closure and release 1.3": with
the GDS fill read in as a grounded net it keeps +0.065 ns of setup and +0.047 ns of hold at sign-off, its LEF and
integration SDC match release 1.1's at every pin and budget, and its 702 spares keep their cells, places and ties
through every stage. The spare plan's first placement is in the record "IHP production layout: spare plan at the
first placement". The excerpts are in `runs/signoff_LEVEL.txt`, the figures in `runs/signoff.csv`, the spare
inventory in `runs/spares/`, and the records in `runs/`.

The per-corner port reference of the grade and the production layout now reads each corner's clock arrivals from
the layout tool's own timer (`clock_arrivals` in `flow/scripts/load.tcl`), not from a private procedure of
sign-off's SDC helper; on the grade the picks and the final layout are unchanged. The grade's Vt recovery stage has
a self-test (`make recover-selftest LEVEL=wmv_asap7_1200`), which forces every swap and must stop at the stage's
closing setup check; it did (-62.7 ps against the 10 ps floor).

Nothing stands in the pending list. Still open, and outside what is signed off:

* Sign-off's frozen check passes Metal1 on `wmv_ihp_spares_eco` only with its nets of changed Via1 listed as
  exceptions; that the Metal1 mask is unchanged rests on the project's own GDS comparison (`make lock-held-layers`).

* The 1.4 patches are not yet on the ASAP7 builds, which carry revision 1; they take them in a later job as an
  ordinary ECO on their released layouts (interface, section Revision of each build).
* The lock's read path costs the register file 1.09 ns at `read_data[4]`, whose drivers and spares lie 90 to
  250 um apart; it keeps 0.294 ns of slow-corner setup with the fill, and the register file is now among the units
  below one spare's cost (`runs/spares/wmv_ihp_spares_eco_slack.txt`, 7 of 13 units).
* One spare, `spare_15_mux2`, has an output that the router cannot reach without Metal1, and the mapping leaves it
  out. Other spares' outputs were not probed; the stage finds such a spare only when the mapping picks it.
* The production layout's spare flops cost more clock than planned. They are free-running `clk` sinks spread over
  the die, where the lanes' other registers sit behind clock gates, and the tree builder balances each with a chain
  of its own. After the tree, the mean `clk` latency at the slow corner is 1.82 ns against 1.39 ns in a scratch run
  without spares, with 213 more clock buffers, and at sign-off the port registers stay within 198 ps of their mean
  (limit 300 ps, release 1.1 62 ps) and every register within 499 ps in shift (limit 800 ps). The integration SDC
  carries the later arrival. Clock power is 17.0 mW of the 74.1 mW. A scratch run with each spare flop behind
  a spare clock gate of its own group brought skew from 0.67 to 0.30 ns and the port registers' spread back to
  55 ps, but raised the mean latency by 0.27 ns and added 142 clock buffers (record "Spare flops behind spare clock
  gates: a trial to the clock tree"), so the next production layout needs another way.
* At the production layout's 20 worst tap-input hold endpoints the flow reads 0.5 to 3.2 ps below sign-off (mean
  2.0 ps), with the same reference registers as sign-off; the grade reads within 1 ps.
* The self-tests are not part of `make signoff`, and CI runs only the model's and the placement gate's; `make
  selftests` runs them all after a whole run, and it ran once, in run `release_1_4`'s checkout (above), before
  the placement gate's self-test was added.
* The grade's setup rests near the Vt recovery's 10 ps floor in the flow on many paths (+13.6 ps at sign-off).
  A flow change that costs more setup needs that margin set again.
* Release 1.0 and 1.1 were built with one reference register picked before wires: on ASAP7 that read their tap
  paths' hold 2.7 ps pessimistic, on IHP 3.8 ps optimistic, under a tenth of the 50 ps hold uncertainty. Their
  layouts are frozen.
* The grade's views check catches a lost grade in setup only, since hold does not depend on the period.
* One mutant survives on IHP, in release 1.0, 1.1 and the production layout: the clock of the FREEZE_LIMIT register
  group inverted at its clock gate. That register only feeds reads, and a read cannot start before the written
  value has settled, so no test at the ports can tell it apart (specification, section Verification).
* Sign-off's own RTL-to-netlist check rests about 760 of 14,800 compare points (the interpolation products) on
  20,000 random cycles. The project's equivalence check proves the final netlists equal to the RTL, with `scan_en`
  at 0.
* Sign-off's ASAP7 DRC reads 36 of the die's 72 windows in a run (its own sampling). ASAP7 has no density rules in
  its deck. An IHP release run of this size leaves out the kit's extra rules; the whole runs included them.
* The IHP metal fill is in the GDS only, so the signed-off timing carries none of its capacitance, and Metal3 density
  is 37.0% against a minimum of 35%. Read in as a grounded net, the fill takes 0.185 ns of setup and 0.030 ns of
  hold at sign-off on release 1.0, more than the flow keeps back for its gap to sign-off. Release 1.0 is frozen, so
  its margins stay, and with the fill it keeps +0.018 ns of setup and +0.023 ns of hold. Release 1.1's ECO repair
  and the production layout take the fill into their margins and keep +0.086 / +0.066 ns and +0.065 / +0.047 ns
  with it. Floating fill is not modelled, so these are bounds.
* On ASAP7 the ECO's new read select loads the frame-fault count registers, and the freeze decision from them is
  now the worst setup path (+36.2 ps against +50.7 ps in release 1.0).
* The record input registers sit with the record intake, not in the band of input registers along the south edge
  that the floorplan plan describes (specification, section Placement).
* The plan expected the grade to grow by a fifth, to need about 40% SLVT and to drop more with more power; it grew
  by 0.9%, needed 10.7% SLVT before recovery, and its drop follows one row of clock leaf buffers rather than the
  total power. The plan also took the 1.06 GHz build's registers and clock buffers to be LVT, but its synthesis
  chose RVT for most of them and repair moved some into SLVT (specification, section "ASAP7 1.2 GHz grade").
* ASAP7 synthesizes to 47% of the plan's 46,000-cell estimate, so the planned size was corrected to the measured one
  at RTL freeze, as the plan's own rule for two lanes asks.
* The ECO finds its changed registers by random simulation of the two synthesized netlists, not by a proof; the
  equivalence proofs of the final netlists against the patched RTL then cover the result.

![wmv_ihp_spares by unit](doc/images/wmv_ihp_spares_units.png)

![wmv_asap7_1200 by unit](doc/images/wmv_asap7_1200_units.png)

## Targets and results

Figures come from the whole sign-off runs of `make signoff` on a clean checkout of commit 6e40964 (run
`release_1_3`), and for release 1.4 from run `release_1_4` (commit 3186eb0; its figures with fill from `make
fill-timing` in the same run, the flow's own extraction; run `release_1_4_partial` at commit 6697407 gave the same
figures). Release 1.0's, 1.1's and the grade's figures in run `release_1_3` equal those of run `release_1_2`
(commit 5d1a13d), release 1.0's and 1.1's those of run `release_1_1` (commit 1e92f7d), and release 1.0's those of
its own release run (`release_1_0`, commit 377b781); in run `release_1_4` all six earlier configurations gave their
recorded figures again. The grade's targets differ where the first column gives a third value. The production
layout has the IHP targets, and its figures with fill come from `signoff run --only slack` on the scratch DEF of
`make fill-timing` (record "IHP production layout: closure and release 1.3").

| target (ASAP7 / IHP / grade) | ASAP7 1.0 | ASAP7 1.1 | ASAP7 1.2 GHz grade | IHP 1.0 | IHP 1.1 | IHP 1.3 production | IHP 1.4 lock (metal-only) | source |
|---|---|---|---|---|---|---|---|---|
| clk 1.06 GHz / 175 MHz / 1.2 GHz, setup at SS / slow, 5% OCV, 28 / 170 / 28 ps uncertainty | +50.7 ps | +36.2 ps | +13.6 ps | +0.203 ns | +0.318 ns | +0.272 ns | +0.272 ns | sign-off slack |
| hold at the fast corner, 8 / 50 / 8 ps uncertainty | +7.1 ps | +7.1 ps | +7.4 ps | +0.053 ns | +0.096 ns | +0.086 ns | +0.086 ns | sign-off slack |
| shift mode 100 / 25 / 100 MHz, setup and hold | +237 ps, +7.1 ps | +111 ps, +7.1 ps | +96.6 ps, +7.4 ps | +0.775 ns, +0.053 ns | +0.746 ns, +0.096 ns | +0.781 ns, +0.086 ns | +0.448 ns, +0.086 ns | sign-off slack |
| func port registers within 47 / 300 / 41.6 ps of the mean clock arrival | 14 ps | 14 ps | 15.9 ps | 61 ps | 62 ps | 198 ps | 198 ps | sign-off clocks |
| shift port registers (all) within 500 / 800 / 500 ps | 22 ps | 22 ps | 17.5 ps | 268 ps | 272 ps | 499 ps | 499 ps | sign-off clocks |
| clock-pin slew at typical, 60 / 150 / 60 ps | 36.6 ps | 36.5 ps | 40.5 ps | 64.7 ps | 64.7 ps | 72.0 ps | 72.0 ps | sign-off clocks |
| tap input to freeze, at most 18 cycles, equal across lanes | 10 | 10 | 10 | 10 | 10 | 10 | 10 | bench on RTL and netlists |
| record input to freeze, at most 10 cycles | 8 | 8 | 8 | 8 | 8 | 8 | 8 | bench on RTL and netlists |
| checks per 1000 cycles, at least 1896 | 2000 | 2000 | 2000 | 2000 | 2000 | 2000 | 2000 | bench workload |
| static IR drop 3% / 2% / 3% per rail | 2.29% | 2.26% | 2.25% | 0.35% | 0.34% | 0.46% | 0.46% | sign-off ir |
| outline at most 6,620 / 1,000,000 / 6,680 um2 | 6,614.8 um2 | 6,614.8 um2 | 6,677.1 um2 | 999,302 um2 | 999,302 um2 | 999,302 um2 | 999,302 um2 | sign-off goals |
| SLVT at most 35% of the cells (ASAP7) | 1,471 (5.3%) | 1,471 (5.3%) | 276 (1.0%) | n/a | n/a | n/a | n/a | placed-design check, final DEF |
| placed cells (taps and fill aside) | 27,846 | 27,893 | 27,939 | 39,331 | 39,942 | 41,500 (702 spares) | 41,500 (15 spares used) | placement, ECO report |
| DRC (IHP with density), LVS, antennas, router | clean | clean | clean | clean | clean | clean | clean | sign-off |
| cells synthesized (buffers and ties aside), planned 43,000 / 60,000 / 43,000 | 21,482 | 21,457 | 21,660 | 30,905 | 30,842 | 30,842 | 30,875 | sign-off size |
| power on the workload | 14.7 mW | 14.5 mW | 16.1 mW | 70.7 mW | 70.5 mW | 74.1 mW | 74.1 mW | sign-off power (typical corner) |
| coverage, lines and branches | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.2% | sign-off coverage |
| mutants, all and control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| ECO: cells added, removed, resized, moved | n/a | 251, 204, 0, 0 | n/a | n/a | 910, 299, 0, 0 | n/a | 0, 0, 0, 0 | sign-off frozen |
| ECO: nets rerouted | n/a | 1,255 | n/a | n/a | 2,565 | n/a | 33 (Via1 to Metal4 only) | sign-off frozen |
| utilization at the floorplan, function and with spares (IHP production) | n/a | n/a | n/a | 58.1% | 58.1% | 58.2%, 59.4% | n/a | floorplan report, spare insertion |
| setup and hold with the GDS fill read in (IHP) | n/a | n/a | n/a | +0.018 ns, +0.023 ns | +0.086 ns, +0.066 ns | +0.065 ns, +0.047 ns | +0.011 ns, +0.052 ns (flow) | sign-off slack on the fill DEF |
| spare cells, groups, worst distance to a group at most 150 um | n/a | n/a | n/a | n/a | n/a | 702 in 50, 143.6 um | 702 in 50, 143.6 um | spare check, every stage |
| drop-in: LEF pins and integration SDC budgets equal to IHP 1.1's | n/a | n/a | n/a | n/a | n/a | 1,004 pins, 75 constraints | 1,004 pins, 75 constraints (against 1.3) | drop-in check |

Release 1.1's ECO targets are goals in its sign-off configurations, set before the run: no released cell moved or
resized, cells added at most 300 / 1,100, removed at most 251 / 365, nets rerouted at most 1,400 / 3,700. The IHP
1.1 figures include the repair that takes the metal fill into its margins (545 buffers). The starting utilization
(58.2% / 58.1%) is release 1.0's, and the ECO added no SLVT cell. The
grade starts at 57.8% utilization in its own outline, and its die-area goal is the locked limit of its configuration.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's unit test on release 1.0's, 1.1's and 1.4's model and its selftest on broken copies, the
placement gate's self-test, sign-off's lock, design, bench, coverage and mutants checks for both levels and for
release 1.4's copy, the lock, design and bench checks of both ECO levels, of the grade and of the production layout
on the patched copy of the sources, and for both levels, the grade and the production layout synthesis, the layout
flow through global placement (with the spare cells; the stage fails on any unconstrained endpoint, unclocked
register pin, combinational loop, generated clock without a source or constraint that matches nothing), the
floorplan and scan check of the placed design, the equivalence proof of the globally placed netlist against the
RTL, and sign-off's early checks on the placed DEF. Release 1.4's copy is synthesized, and sign-off's early checks
and the equivalence proof against its RTL run on that synthesized netlist. On a clean clone of commit 1ae951f
(`.ci/run` with an empty HOME and the system's PATH alone) it passed 33 steps of 33 in 15 minutes on this machine,
with the five levels side by side on three threads each; the new placement gate passed on all four placed levels,
and release 1.4's early check and proof took 50 s and 12 s of its level's 13 minutes (the longest level,
`wmv_asap7`, took 16). Later commits change documents and records only.

| command | what it does |
|---|---|
| `make synth LEVEL=wmv_asap7` | synthesis into `build/LEVEL/synth` |
| `make place LEVEL=..` | floorplan, scan swap, global placement, the spare groups where the level has them, scan stitching, register cloning, detailed placement |
| `make layout LEVEL=..` | the above, then clock tree, routing, fill, the ECO stage, the grade's Vt recovery (`make recover`) and the GDS, into `build/LEVEL/final` |
| `make signoff` | both layouts side by side, then both ECOs, then for release 1.0 and 1.1 of each level, for the grade and the production layout side by side, and for release 1.4's metal-only ECO, the hand-off views and their checks, `signoff run --record`, the equivalence proof of the final netlist and the project's own checks (release 1.0, the grade and the production layout also the timing correlation) |
| `make views LEVEL=..`, `make views-check` | the hand-off views (GDS, netlists, LEF, Liberty and SPEF at both corners, integration SDC, pin order) and their checks |
| `make unit-picture`, `make timing-correlation` | the placement picture by unit; the flow's endpoint slack beside sign-off's, from a sign-off run of the same final DEF |
| `make check-place`, `make check-final`, `make scan-flush`, `make reset-x` | the project's checks of the placed and the final design, the scan flush and the four-state reset simulation |
| `make unit-slack LEVEL=.. [SLACK_STAGE=gp]` | the worst setup slack of each unit and the SLVT share of a placed stage |
| `make signoff-grade` | the grade `wmv_asap7_1200` alone, from the patched RTL to its views, sign-off run and the project's checks |
| `make signoff-spares` | the production layout `wmv_ihp_spares` alone, in the same way |
| `make check-spares LEVEL=wmv_ihp_spares`, `make check-spares-selftest` | the spares of every stage's DEF against the spare settings and the inventory written at insertion, and the check on spoilt copies |
| `make spare-inventory LEVEL=wmv_ihp_spares` | the final layout's spare inventory and the units with less slow-corner slack than one spare's cost, into `runs/spares/` |
| `make drop-in-check LEVEL=wmv_ihp_spares`, `make drop-in-selftest` | the level's LEF and integration SDC against release 1.1's (`wmv_ihp_eco`) at every pin and budget, and the check on spoilt copies |
| `make recover-selftest LEVEL=wmv_asap7_1200` | the Vt recovery stage with every swap forced, which must stop at its closing check |
| `make port-reference LEVEL=..` | a final layout's port paths timed with the budgets' reference register as the flow picked it before wires and as sign-off picks it at each corner |
| `make model-test`, `make model-test-selftest` | the model's unit test on release 1.0's and 1.1's model, and on broken copies |
| `make log-check-selftest` | the gate after global placement on short logs, each with one warning of the timer's setup check (unconstrained endpoint, unclocked register pin, combinational loop, generated clock without a source, singular and plural) or a constraint that matches nothing, which it must fail, and on a clean log, which it must pass |
| `make eco-layout LEVEL=..` | release 1.1: the patched copy, its synthesis, the ECO stage on release 1.0's final database, the final views and GDS, into `build/LEVEL_eco` |
| `make eco-views`, `make eco-equivalence`, `make eco-picture` | the ECO's hand-off views and their checks, the proof of its final netlist against the patched RTL, its picture over release 1.0 |
| `make eco-check-place`, `make eco-timing-correlation`, `make eco-check-selftest` | the placed-design check and the timing correlation on the ECO's final layout, and both on spoilt inputs |
| `make lock-layout LEVEL=wmv_ihp_spares` | release 1.4: the patched copy (`lock-src`), the mapping of the lock onto spares, the route of the changed nets with the rest held, the splice, the final views and GDS, into `build/wmv_ihp_spares_eco` |
| `make lock-signoff-level LEVEL=wmv_ihp_spares` | release 1.4's layout, its views, `signoff run --record` and its scripts (`lock-scripts`: equivalence, placed design, scan flush, four-state reset, correlation, fill timing, drop-in, held masks, mapping table, touched endpoints; spare check and inventory) |
| `make lock-held-layers`, `make lock-held-layers-selftest`, `make lock-picture` | the held masks of the ECO's GDS against the production layout's, the check on a changed mask, and the ECO's picture |
| `make selftests` | after `make signoff`, in the same checkout: the self-test of every project check on the levels that it built (placed design, scan flush, four-state reset, ECO checks, views, Vt recovery, spares, drop-in, held masks, model test, placement gate), each on inputs spoilt in the way that it guards against; fails if any passes them or cannot run |
| `make fill-timing LEVEL=wmv_ihp [FINAL_DIR=..]` | the IHP timing without and with the GDS metal fill read in as a grounded net; on the production layout it fails below 6 ps with fill |

Each flow stage keeps its database in `build/LEVEL/` and is redone only when the content of its inputs changes.
`build/` is best a link to a folder outside the checkout.

## Tools

The project needs the installed `signoff` command (sign-off; only SIGNOFF PASS is signed off), and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions in [tools/README.rst](tools/README.rst),
which is the only place that names them. OpenROAD draws the layout pictures, KLayout merges the GDS, and Verilator
runs the testbench.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/asap7/` and `rtl/ihp/` hold each kit's clock gate wrapper |
| `model/`, `tb/` | the reference model, its unit tests and the self-checking testbench |
| `constraints/` | the block SDC, by clock and interface, for the func and shift modes of both kits |
| `flow/` | the layout flow: stage scripts and each level's and the grade's setup, floorplan, grid, clock and ECO settings, and the pin order |
| `checks/` | the project's own checks: placed design and floorplan targets, spare cells, drop-in, scan flush, four-state reset, the model's unit test |
| `signoff/`, `designs/` | the sign-off configuration of each level, of its ECO, of the grade and of the production layout, and the specification's locked limits |
| `eco/` | release 1.1: the patches to the RTL, model and testbench, and the make rules of the ECO; `eco/lock/` and `eco/lock*.mk`: release 1.4's patches and the rules of its metal-only ECO |
| `views/`, `constraints/integration/` | the generated LEF and Liberty views and the integration SDC of each level, of the grade and of the production layout, as `make views` writes them, and of each ECO level (`LEVEL_eco`), as `make eco-views` writes them |
| `runs/` | the table of runs, a record of each run that decided something, sign-off excerpts, register clone tables and the spare inventory |
| `doc/` | specification, interface, design review and integration notes |
| `tools/` | everything that names the team's tools |
