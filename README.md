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

A faster grade of the ASAP7 build, level `wmv_asap7_1200`, implements release 1.1 with `clk` at 0.833 ns
(1.2 GHz) for SoCs whose warp engine runs at that clock (specification, section "ASAP7 1.2 GHz grade"). It has its
own outline, LVT registers and an LVT clock tree, and SLVT in logic cells only. It is not released yet.

![wmv_asap7_1200 routed](doc/images/wmv_asap7_1200_route.png)

## Status

Release 1.1 and release 1.0 are signed off from one command. `make signoff` on a clean checkout of commit
1e92f7d (run `release_1_1`, 123 minutes), with an empty build folder, built release 1.0's two layouts from the RTL,
then the ECO of each level on them, and for each of the four configurations built and checked the hand-off views, ran
`signoff run --record` and the project's own scripts. All four runs ended in SIGNOFF PASS (`wmv_asap7`,
`wmv_asap7_eco`, `wmv_ihp`, `wmv_ihp_eco`), and every script passed: the equivalence proofs of the final netlists
(release 1.1's against the patched RTL), the placed-design check (release 1.0), the scan flush through all eight
chains, the four-state reset simulation, the views checks and the timing correlation (release 1.0).
`signoff run --release` then passed on `wmv_asap7_eco` (30 checks) and `wmv_ihp_eco` (31 checks), run in the work
tree, whose code, configurations and views are those of 1e92f7d (later commits change documents and records only)
and whose ECO netlists and DEFs have the same checksums as the clean run's. Release 1.0's own `--release` runs are
those of run `release_1_0`; its layouts and figures did not change.
The ECO's frozen check passed on both levels: no released cell moved or changed size, and ports, pins, pin order,
outline and clock tree are those of release 1.0. The excerpts are in `runs/signoff_LEVEL.txt`, the figures in
`runs/signoff.csv`, and the records in `runs/` (records "Release 1.1: functional ECO on the released layouts",
"Metal fill in IHP timing" and "Closure from one command").

With the grade added, the released configurations were built and signed off again: `make signoff` on a clean
checkout of commit 8576256 (run `release_check_1_2`, 105 minutes, empty build folder, checkout beside the locked
limits) ended in SIGNOFF PASS on all four, lock included (`wmv_asap7` 28 checks, `wmv_asap7_eco` 29, `wmv_ihp` 29,
`wmv_ihp_eco` 30), with every project script passing. That run now also gave both ECO layouts the placed-design
check on their final DEFs and the timing correlation, and every level the check of its final DEF. Its four final
DEFs and netlists are byte for byte those of run `release_1_1`, and its GDS files differ only in their dates, so the
recorded figures did not change. `make signoff-grade` in the same checkout then rebuilt the grade, whose final DEF
and netlist equal those of run `grade_1200_first_pass`, and passed again (27 checks, project scripts passing).

Nothing stands in a pending list. Still open, and outside what is signed off:

* One mutant survives on IHP, in release 1.0 and 1.1: the clock of the FREEZE_LIMIT register group inverted at its
  clock gate. That register only feeds reads, and a read cannot start before the written value has settled, so no
  test at the ports can tell it apart (specification, section Verification).
* Sign-off's own RTL-to-netlist check rests about 760 of 14,800 compare points (the interpolation products) on
  20,000 random cycles. The project's equivalence check proves the final netlists equal to the RTL, with `scan_en`
  at 0.
* Sign-off's ASAP7 DRC reads 36 of the die's 72 windows in a run (its own sampling). ASAP7 has no density rules in
  its deck. An IHP release run of this size leaves out the kit's extra rules; the whole runs included them.
* The IHP metal fill is in the GDS only, so the signed-off timing carries none of its capacitance, and Metal3 density
  is 37.0% against a minimum of 35%. Read in as a grounded net, the fill takes 0.185 ns of setup and 0.030 ns of
  hold at sign-off, more than the flow keeps back for its gap to sign-off. Release 1.0 is frozen, so its margins
  stay, and with the fill it keeps +0.018 ns of setup and +0.023 ns of hold. Release 1.1's ECO repair takes the fill
  into its margins and keeps +0.086 ns and +0.066 ns with it. Floating fill is not modelled, so these are bounds.
* On ASAP7 the ECO's new read select loads the frame-fault count registers, and the freeze decision from them is
  now the worst setup path (+36.2 ps against +50.7 ps in release 1.0).
* The record input registers sit with the record intake, not in the band of input registers along the south edge
  that the floorplan plan describes (specification, section Placement).
* ASAP7 synthesizes to 47% of the plan's 46,000-cell estimate, so the planned size was corrected to the measured one
  at RTL freeze, as the plan's own rule for two lanes asks.
* The ECO finds its changed registers by random simulation of the two synthesized netlists, not by a proof; the
  equivalence proofs of the final netlists against the patched RTL then cover the result.

## Grade wmv_asap7_1200

The grade has reached its first full pass. Synthesis at 0.833 ns gave 21,669 cells with 12.8% SLVT, and the
grade's own outline is 115.56 x 57.78 um (6,677 um2, 57.8% starting utilization). The first placement met the
period (+23.8 ps at SS with 7.5% SLVT), so no fix was needed before the clock tree. `make layout` at commit
7ba73e3 and a whole `signoff run --record` on it (run `grade_1200_first_pass`, configuration of commit 68dc941)
ended in SIGNOFF PASS with 27 checks, both modes included, and the project's checks passed: the equivalence proof
of the final netlist against the patched RTL, the scan flush, the four-state reset, the placed-design check on the
placed and final DEFs, and the timing correlation. The records are "ASAP7 1.2 GHz grade: trial synthesis and
outline", "ASAP7 1.2 GHz grade: placement" and "ASAP7 1.2 GHz grade: first full pass" in `runs/`, the excerpt is
`runs/signoff_wmv_asap7_1200.txt`.

| target (grade) | result | source |
|---|---|---|
| clk 1.2 GHz, setup at SS, 5% OCV, 28 ps uncertainty | +41.3 ps | sign-off slack |
| hold at the fast corner, 8 ps uncertainty | +4.0 ps | sign-off slack |
| shift mode 100 MHz, setup and hold | +171.8 ps, +4.0 ps | sign-off slack |
| func port registers within 41.6 ps of the mean clock arrival | 14.7 ps | sign-off clocks |
| clock-pin slew at typical, 60 ps | 40.7 ps | sign-off clocks |
| SLVT at most 35% of the cells | 10.7% (2,949 of 27,489) | placed-design check, final DEF |
| static IR drop 3% per rail | 2.23% | sign-off ir |
| latencies 10 and 8 cycles, 2000 checks per 1000 cycles | 10, 8, 2000 | bench on RTL and netlists |
| power on the workload | 15.9 mW | sign-off power (typical corner) |
| coverage, mutants | 99.7% / 99.1%, 100% / 100% | sign-off coverage, mutants |
| DRC, LVS, router | clean | sign-off |

Still open for the grade, for its closure and release 1.2:

* Hold at the fast corner reads 6 ps worse at sign-off than in the flow on the tap input registers, because
  sign-off sets their budget against a reference register of its own at each corner; the flow's 8 ps margin is
  mostly taken by it.
* No Vt recovery pass has run, the die-area goal is not yet in the grade's limits, and the grade has no hand-off
  views.
* The grade was expected to grow by a fifth and to need about 40% SLVT on its critical paths; it grew by 0.9%
  and uses 10.7% SLVT. The plan also took the 1.06 GHz build's registers and clock buffers to be LVT, but its
  synthesis chose RVT for most of them and repair moved some into SLVT; the grade keeps them out of SLVT and makes
  them LVT (specification, section ASAP7 1.2 GHz grade).

## Targets and results

Figures come from the whole sign-off runs of `make signoff` on a clean checkout of commit 1e92f7d (run
`release_1_1`). Release 1.0's figures there equal those of its own release run (`release_1_0`, commit 377b781).

| target (ASAP7 / IHP) | ASAP7 1.0 | ASAP7 1.1 | IHP 1.0 | IHP 1.1 | source |
|---|---|---|---|---|---|
| clk 1.06 GHz / 175 MHz, setup at SS / slow, 5% OCV, 28 / 170 ps uncertainty | +50.7 ps | +36.2 ps | +0.203 ns | +0.318 ns | sign-off slack |
| hold at the fast corner, 8 / 50 ps uncertainty | +7.1 ps | +7.1 ps | +0.053 ns | +0.096 ns | sign-off slack |
| shift mode 100 / 25 MHz, setup and hold | +237 ps, +7.1 ps | +111 ps, +7.1 ps | +0.775 ns, +0.053 ns | +0.746 ns, +0.096 ns | sign-off slack |
| func port registers within 47 / 300 ps of the mean clock arrival | 14 ps | 14 ps | 61 ps | 62 ps | sign-off clocks |
| shift port registers (all) within 500 / 800 ps | 22 ps | 22 ps | 268 ps | 272 ps | sign-off clocks |
| clock-pin slew at typical, 60 / 150 ps | 36.6 ps | 36.5 ps | 64.7 ps | 64.7 ps | sign-off clocks |
| tap input to freeze, at most 18 cycles, equal across lanes | 10 | 10 | 10 | 10 | bench on RTL and netlists |
| record input to freeze, at most 10 cycles | 8 | 8 | 8 | 8 | bench on RTL and netlists |
| checks per 1000 cycles, at least 1896 | 2000 | 2000 | 2000 | 2000 | bench workload |
| static IR drop 3% / 2% per rail | 2.29% | 2.26% | 0.35% | 0.34% | sign-off ir |
| outline at most 6,620 / 1,000,000 um2 | 6,614.8 um2 | 6,614.8 um2 | 999,302 um2 | 999,302 um2 | sign-off goals |
| placed cells (taps and fill aside) | 27,846 | 27,893 | 39,331 | 39,942 | placement, ECO report |
| DRC (IHP with density), LVS, antennas, router | clean | clean | clean | clean | sign-off |
| cells synthesized (buffers and ties aside), planned 43,000 / 60,000 | 21,482 | 21,457 | 30,905 | 30,842 | sign-off size |
| power on the workload | 14.7 mW | 14.5 mW | 70.7 mW | 70.5 mW | sign-off power (typical corner) |
| coverage, lines and branches | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.1% | 99.7%, 99.1% | sign-off coverage |
| mutants, all and control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| ECO: cells added, removed, resized, moved | n/a | 251, 204, 0, 0 | n/a | 910, 299, 0, 0 | sign-off frozen |
| ECO: nets rerouted | n/a | 1,255 | n/a | 2,565 | sign-off frozen |

Release 1.1's ECO targets are goals in its sign-off configurations, set before the run: no released cell moved or
resized, cells added at most 300 / 1,100, removed at most 251 / 365, nets rerouted at most 1,400 / 3,700. The IHP
1.1 figures include the repair that takes the metal fill into its margins (545 buffers). The starting utilization
(58.2% / 58.1%) and the ASAP7 SLVT count (1,183 cells) are release 1.0's, since the ECO added no SLVT cell.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's unit test on release 1.0's and 1.1's model and its selftest on broken copies, sign-off's lock,
design, bench, coverage and mutants checks for both levels, the lock, design and bench checks of both ECO levels
and of the grade on the patched copy of the sources, and for both levels and the grade synthesis, the layout flow
through global placement, the floorplan and scan check of the placed design, the equivalence proof of the globally
placed netlist against the RTL, and sign-off's early checks on the placed DEF. On a clean clone of commit 32548b2
it passed 22 steps of 22 in 11 minutes on this machine, with the levels and the grade side by side on four
threads each.

| command | what it does |
|---|---|
| `make synth LEVEL=wmv_asap7` | synthesis into `build/LEVEL/synth` |
| `make place LEVEL=..` | floorplan, scan swap, global placement, scan stitching, register cloning, detailed placement |
| `make layout LEVEL=..` | the above, then clock tree, routing, fill, the ECO stage and the GDS, into `build/LEVEL/final` |
| `make signoff` | both layouts side by side, then both ECOs, then for release 1.0 and 1.1 of each level the hand-off views and their checks, `signoff run --record`, the equivalence proof of the final netlist and the project's own checks (release 1.0 also the timing correlation) |
| `make views LEVEL=..`, `make views-check` | the hand-off views (GDS, netlists, LEF, Liberty and SPEF at both corners, integration SDC, pin order) and their checks |
| `make unit-picture`, `make timing-correlation` | the placement picture by unit; the flow's endpoint slack beside sign-off's, from a sign-off run of the same final DEF |
| `make check-place`, `make check-final`, `make scan-flush`, `make reset-x` | the project's checks of the placed and the final design, the scan flush and the four-state reset simulation |
| `make unit-slack LEVEL=.. [SLACK_STAGE=gp]` | the worst setup slack of each unit and the SLVT share of a placed stage |
| `make signoff-grade` | the grade `wmv_asap7_1200` from the patched RTL to its sign-off run and the project's checks (no views yet) |
| `make model-test`, `make model-test-selftest` | the model's unit test on release 1.0's and 1.1's model, and on broken copies |
| `make eco-layout LEVEL=..` | release 1.1: the patched copy, its synthesis, the ECO stage on release 1.0's final database, the final views and GDS, into `build/LEVEL_eco` |
| `make eco-views`, `make eco-equivalence`, `make eco-picture` | the ECO's hand-off views and their checks, the proof of its final netlist against the patched RTL, its picture over release 1.0 |
| `make eco-check-place`, `make eco-timing-correlation`, `make eco-check-selftest` | the placed-design check and the timing correlation on the ECO's final layout, and both on spoilt inputs |
| `make fill-timing LEVEL=wmv_ihp [FINAL_DIR=..]` | the IHP timing without and with the GDS metal fill read in as a grounded net |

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
| `checks/` | the project's own checks: placed design and floorplan targets, scan flush, four-state reset, the model's unit test |
| `signoff/`, `designs/` | the sign-off configuration of each level, of its ECO and of the grade, and the specification's locked limits |
| `eco/` | release 1.1: the patches to the RTL, model and testbench, and the make rules of the ECO |
| `views/`, `constraints/integration/` | the generated LEF and Liberty views and the integration SDC of each level, as `make views` writes them, and of each ECO level (`LEVEL_eco`), as `make eco-views` writes them |
| `runs/` | the table of runs, a record of each run that decided something, and sign-off excerpts |
| `doc/` | specification, interface, design review and integration notes |
| `tools/` | everything that names the team's tools |
