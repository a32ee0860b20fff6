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

Both levels are signed off. A whole `signoff run` gave SIGNOFF PASS on `wmv_ihp` (commit 0c5530f) and on
`wmv_asap7` (commit 7927fb2), and the project's own scripts (final-netlist equivalence, placed-design and floorplan
check, scan flush through all eight chains, four-state reset check) passed on both final layouts. A clean checkout of
commit 4fb06d4 rebuilt both layouts with `make layout`: the DEF and netlists are byte for byte those that were
signed off, and the GDS files compare equal cell by cell (only their time stamps differ). The sign-off excerpts are
in `runs/signoff_wmv_asap7.txt` and `runs/signoff_wmv_ihp.txt`, the figures in `runs/signoff.csv`, and the runs that
led there in `runs/`.

Nothing stands in a pending list. Still open, and outside what is signed off:

* The hand-off views LEF, Liberty (slow and fast) and SPEF are not generated yet; `make layout` writes the GDS,
  netlist and DEF, and the SDC and pin order are source files.
* ASAP7 hold at the fast corner passes by 3 ps, so an ECO that touches the clock or the input band must recheck it.
* Sign-off's ASAP7 DRC reads 36 of the die's 72 windows (its own sampling), and IHP density rules were not run.
* The SDC sets no clock-path slew limit, so no clock-slew script of the project's own is needed; sign-off holds the
  clock-pin slew at the typical corner.
* The testbench exercises the free order of a configuration write against checks in flight only for the command and
  seed registers; other writes are made with traffic drained. Counter saturation at 2^24 - 1 is not reached, and one
  control mutant (bit 16 of a record-fault counter stuck at 0) survives on both levels for that reason. On IHP a
  second mutant survives: the clock of the FREEZE_LIMIT register group inverted at its clock gate, which moves the
  capture of a written limit by half a cycle, inside the write's free-order window. Both need a better test.
* ASAP7 synthesizes to 47% of the plan's 46,000-cell estimate (the kit's complex cells absorb logic), so the planned
  size was corrected to the measured one at RTL freeze, as the plan's own rule for two lanes asks.

## Targets and results

Figures come from the whole sign-off runs named above, except where the source column says otherwise.

| target (ASAP7 / IHP) | ASAP7 | IHP | source |
|---|---|---|---|
| clk 1.06 GHz / 175 MHz, setup at SS / slow, 5% OCV, 28 / 170 ps uncertainty | +59 ps | +0.044 ns | sign-off |
| hold at the fast corner, 8 / 50 ps uncertainty | +3 ps | +0.038 ns | sign-off |
| shift mode 100 / 25 MHz, setup and hold | +224 ps, +3 ps | +0.640 ns, +0.038 ns | sign-off |
| input delay 377 ps / 2.29 ns, output 471 ps / 2.86 ns, register port 1.8 / 9 ns | met | met | sign-off sdc and slack |
| port registers within 47 / 300 ps of the mean clock arrival | 23 ps | 183 ps | sign-off clocks |
| clock-pin slew at typical, 60 / 150 ps | 35.8 ps | 69.9 ps | sign-off clocks |
| tap input to freeze, at most 18 cycles, equal across lanes | 10 | 10 | bench on RTL and netlists |
| record input to freeze, at most 10 cycles | 8 | 8 | bench on RTL and netlists |
| checks per 1000 cycles, at least 1896 | 2000 | 2000 | bench workload |
| starting utilization 58% | 58.2% (67.1% routed) | 58.1% (66.5% routed) | floorplan report, sign-off placement |
| SLVT at most 35% of ASAP7 cells | 5.4% (1,476 of 27,385) | n/a | final netlist |
| static IR drop 3% / 2% per rail | 2.29% | 0.39% | sign-off ir |
| TopMetal2 lines over 5 um wide at least 5 um apart over 50 um | n/a | met (18 lines) | placed-design check |
| cells, plan 46,000 / 30,000 | 21,491 synthesized, 27,385 placed | 31,393 synthesized, 39,827 placed | sign-off size, placement |
| DRC, LVS, antennas, router | clean | clean | sign-off |
| power on the workload | 14.3 mW | 70.5 mW | sign-off power (typical corner) |
| coverage, lines and branches | 99.7%, 98.2% | 99.7%, 98.2% | sign-off coverage |
| mutants, all and control | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's lock, design, bench, coverage and mutants checks for both levels, synthesis, the layout flow
through global placement, the floorplan and scan check of the placed design, the equivalence proof of the globally
placed netlist against the RTL, and sign-off's early checks on the placed DEF. It takes about five minutes on this
machine with four threads a level.

| command | what it does |
|---|---|
| `make synth LEVEL=wmv_asap7` | synthesis into `build/LEVEL/synth` |
| `make place LEVEL=..` | floorplan, scan swap, global placement, scan stitching, register cloning, detailed placement |
| `make layout LEVEL=..` | the above, then clock tree, routing, fill, the ECO stage and the GDS, into `build/LEVEL/final` |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run`, the equivalence proof of the final netlist and the project's own checks |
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
| `runs/` | the table of runs, a record of each run that decided something, and sign-off excerpts |
| `doc/` | specification, interface, design review and integration notes |
| `tools/` | everything that names the team's tools |
