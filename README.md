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

## Status

Both levels are signed off from one command and released. `make signoff` on a clean checkout of commit 377b781,
with an empty build folder, built both layouts from the RTL, built and checked the hand-off views, ran
`signoff run --record` on each level and then the project's own scripts. Both runs ended in SIGNOFF PASS, and every
script passed: the equivalence proof of the final netlist (register clones included), the placed-design check, the
scan flush through all eight chains, the four-state reset simulation, the views checks and the timing correlation.
`signoff run --release` then passed on both levels in the same checkout. The excerpts are in
`runs/signoff_wmv_asap7.txt` and `runs/signoff_wmv_ihp.txt`, the figures in `runs/signoff.csv`, and the runs that
led there in `runs/` (record "Closure from one command").

Nothing stands in a pending list. Still open, and outside what is signed off:

* One mutant survives on IHP: the clock of the FREEZE_LIMIT register group inverted at its clock gate. That
  register only feeds reads, and a read cannot start before the written value has settled, so no test at the ports
  can tell it apart (specification, section Verification).
* Sign-off's own RTL-to-netlist check rests about 760 of 14,800 compare points (the interpolation products) on
  20,000 random cycles. The project's equivalence check proves the final netlists equal to the RTL, with `scan_en`
  at 0.
* Sign-off's ASAP7 DRC reads 36 of the die's 72 windows in a run (its own sampling); a second run with another seed
  also passed. ASAP7 has no density rules in its deck. An IHP release of this size leaves out the kit's extra rules;
  the whole runs before it included them and passed.
* The IHP metal fill is in the GDS only, so neither the flow's timing nor sign-off's sees its coupling, and Metal3
  density is 37.0% against a minimum of 35%.
* The IHP port registers stay within 268 ps of the mean clock arrival, against a limit of 300 ps.
* The record input registers sit with the record intake, not in the band of input registers along the south edge
  that the floorplan plan describes (specification, section Placement).
* ASAP7 synthesizes to 47% of the plan's 46,000-cell estimate, so the planned size was corrected to the measured one
  at RTL freeze, as the plan's own rule for two lanes asks.

## Targets and results

Figures come from the whole sign-off runs of `make signoff` at commit 377b781 (run `release_1_0`), except where
the source column says otherwise.

| target (ASAP7 / IHP) | ASAP7 | IHP | source |
|---|---|---|---|
| clk 1.06 GHz / 175 MHz, setup at SS / slow, 5% OCV, 28 / 170 ps uncertainty | +50.7 ps | +0.203 ns | sign-off slack |
| hold at the fast corner, 8 / 50 ps uncertainty | +7.1 ps | +0.053 ns | sign-off slack |
| shift mode 100 / 25 MHz, setup and hold | +237 ps, +7.1 ps | +0.775 ns, +0.053 ns | sign-off slack |
| input delay 377 ps / 2.29 ns, output 471 ps / 2.86 ns, register port 1.8 / 9 ns | met | met | sign-off sdc and slack |
| port registers within 47 / 300 ps of the mean clock arrival | 22 ps | 268 ps | sign-off clocks |
| clock-pin slew at typical, 60 / 150 ps | 36.6 ps | 64.7 ps | sign-off clocks |
| tap input to freeze, at most 18 cycles, equal across lanes | 10 | 10 | bench on RTL and netlists |
| record input to freeze, at most 10 cycles | 8 | 8 | bench on RTL and netlists |
| checks per 1000 cycles, at least 1896 | 2000 | 2000 | bench workload |
| outline at most 6,620 / 1,000,000 um2 | 6,614.8 um2 | 999,302 um2 | sign-off goals |
| starting utilization 58% | 58.2% (68.1% routed) | 58.1% (67.2% routed) | floorplan report, sign-off placement |
| SLVT at most 35% of ASAP7 cells | 4.9% (1,183 of 24,246) | n/a | placed-design check |
| static IR drop 3% / 2% per rail | 2.29% | 0.35% | sign-off ir |
| TopMetal2 lines over 5 um wide at least 5 um apart over 50 um | n/a | met (18 lines) | placed-design check |
| cells, ceiling 43,000 / 60,000 | 21,491 synthesized, 27,846 placed | 31,393 synthesized, 39,331 placed | sign-off size, placement |
| DRC (IHP with density), LVS, antennas, router | clean | clean | sign-off |
| power on the workload | 14.7 mW | 70.7 mW | sign-off power (typical corner) |
| coverage, lines and branches | 99.7%, 99.1% (98.2% by the main bench) | 99.7%, 99.1% (98.2%) | sign-off coverage |
| mutants, all and control | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 | sign-off mutants |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks for both levels, synthesis, the layout flow
through global placement, the floorplan and scan check of the placed design, the equivalence proof of the globally
placed netlist against the RTL, and sign-off's early checks on the placed DEF. It takes about ten minutes on this
machine with four threads a level.

| command | what it does |
|---|---|
| `make synth LEVEL=wmv_asap7` | synthesis into `build/LEVEL/synth` |
| `make place LEVEL=..` | floorplan, scan swap, global placement, scan stitching, register cloning, detailed placement |
| `make layout LEVEL=..` | the above, then clock tree, routing, fill, the ECO stage and the GDS, into `build/LEVEL/final` |
| `make signoff` | both layouts side by side, then for each level the hand-off views and their checks, `signoff run --record`, the timing correlation, the equivalence proof of the final netlist and the project's own checks |
| `make views LEVEL=..`, `make views-check` | the hand-off views (GDS, netlists, LEF, Liberty and SPEF at both corners, integration SDC, pin order) and their checks |
| `make unit-picture`, `make timing-correlation` | the placement picture by unit; the flow's endpoint slack beside sign-off's |
| `make check-place`, `make scan-flush`, `make reset-x` | the project's checks of the placed design, the scan flush and the four-state reset simulation |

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
| `flow/` | the layout flow: stage scripts and each level's setup, floorplan, grid, clock and ECO settings, and the pin order |
| `checks/` | the project's own checks: placed design and floorplan targets, scan flush, four-state reset |
| `signoff/`, `designs/` | the sign-off configuration of each level and the specification's locked limits |
| `views/`, `constraints/integration/` | the generated LEF and Liberty views and the integration SDC of each level, as `make views` writes them |
| `runs/` | the table of runs, a record of each run that decided something, and sign-off excerpts |
| `doc/` | specification, interface, design review and integration notes |
| `tools/` | everything that names the team's tools |
