Closure from one command
========================

Both levels were taken from the RTL to sign-off by ``make signoff`` on a clean checkout with an empty build folder.
The command builds the two layouts side by side on four threads each, then for each level builds and checks the
hand-off views, runs ``signoff run --record``, writes the timing correlation, and runs the project's own scripts
(equivalence of the final netlist, placed-design check, scan flush, four-state reset).

Final run
---------

Commit 377b781, run ``release_1_0``: ``make signoff`` exited 0 after 54 minutes, and left the checkout clean (the
recorded figures equal the committed ones). The same command on commit 809f85b (run ``signoff_clean``), before the
saturation run was lengthened, gave the same layouts and figures in 44 minutes.

========================================  =====================  =====================
Item                                      wmv_asap7              wmv_ihp
========================================  =====================  =====================
Sign-off                                  SIGNOFF PASS, 28       SIGNOFF PASS, 29
Setup slack, slow corner                  +0.0507 ns             +0.2026 ns
Hold slack, fast corner                   +0.0071 ns             +0.0529 ns
Static IR drop                            2.29%                  0.35%
Placed cells                              27,846                 39,331
Views checks (LEF, Liberty, SDC)          19 passed              19 passed
Final netlist equivalence                 proved, 119 copies     proved, 146 copies
Scan flush, eight chains                  pass                   pass
Four-state reset (RTL, synthesized,       pass                   pass
placed)
========================================  =====================  =====================

The figures went into ``runs/signoff.csv`` and the excerpts into ``runs/signoff_wmv_asap7.txt`` and
``runs/signoff_wmv_ihp.txt``. The IHP run includes the kit's density rules.

Failures on the way, by class
-----------------------------

Function (the project's scripts). The first clean run, on commit 60387a3, passed sign-off on both levels, but the
equivalence proof of the IHP final netlist stopped at once. The proof of the clones was handed the ASAP7 level's
netlist from before cloning as its base, so the checker found ASAP7 cells that the IHP libraries do not define and
refused to start. It gave no verdict on the IHP netlist itself. The checker's own lines are kept with the other
tool log excerpts in the tools' notes (section "Log excerpts").

The base netlist of a cloned netlist was exported with a conditional assignment, so the first level's value
reached the second level's make. Commit ffeb93b sets it per level. The IHP scripts then passed in that checkout
(146 clones proved), and again in the final run.

DRC. With the kit's density rules switched on, IHP failed the global minimum density on Metal1 to Metal5 and on
both TopMetals (run ``density_first``). Commits 68f84ee and e167c51 add metal fill after the GDS merge, and commit
809f85b turns the density rules on in the sign-off configuration (runs record "Metal fill on IHP").

Timing. No sign-off slack failed. The flow's extraction was brought in line with sign-off's and its margins were set
from the remaining gap (runs record "Timing correlation of the flow and sign-off"). ASAP7 hold went from +3.0 ps to
+7.1 ps and IHP setup from +0.044 ns to +0.203 ns.

Layout scripts. The GDS merge's guards against a missing cell layout ended with status 0 under the viewer's batch
mode, so make would have gone on with a broken GDS. They now raise an error (commit 95afac4); a spoilt list of
inputs was seen to stop the merge with status 1.

Not run
-------

- The DRC of ASAP7 reads 36 of the die's 72 windows in each sign-off run. One more ``--only drc`` run with another
  seed passed; which windows the two runs shared was not recorded.
- The views selftest is not part of ``make signoff``. It was run on commit 377b781 (``make views-selftest``, 19 of 19
  spoilt copies caught on each level).

Release
-------

``signoff run --release`` on both levels, in the checkout of the final run:

=====================  ======================================  ======================================
Level                  Verdict                                 Not applicable
=====================  ======================================  ======================================
wmv_asap7              SIGNOFF PASS, 29 checks                 frozen, macros, antenna, levels, faults
wmv_ihp                SIGNOFF PASS, 30 checks                 frozen, macros, levels, faults
=====================  ======================================  ======================================

At a release the record check compares the figures with ``runs/signoff.csv`` (18 of 18 on each level), coverage and
mutants bind on the main bench alone (99.7% of lines, 98.2% of branches; all mutants on ASAP7, 29 of 30 on IHP,
whose survivor is the FREEZE_LIMIT clock gate described in the specification), and the IHP DRC leaves out the kit's
extra rules, which the whole runs before it included. The same release runs on the build of commit 809f85b had
passed as well.

Release 1.1
-----------

Commit 1e92f7d, run ``release_1_1``: ``make signoff`` on a clean checkout with an empty build folder now also
builds the ECO of each level on release 1.0's final database and signs off the ECO configurations. It exited 0
after 123 minutes with SIGNOFF PASS on ``wmv_asap7`` (27 checks), ``wmv_asap7_eco`` (28), ``wmv_ihp`` (28) and
``wmv_ihp_eco`` (29), every project script passing. Release 1.0's figures equal those of ``release_1_0``. The only
change to the checkout was the ECO levels' new rows in ``runs/signoff.csv``, which were then committed. The
checkout lay outside the folder that holds the locked limits, so its lock check had nothing to compare.
``signoff run --release`` on the two ECO configurations, in the work tree with the code, configurations and views of
that commit (same ECO netlists and DEFs by checksum), passed with 30 and 31 checks, lock and record included. The ECO's own record is "Release 1.1:
functional ECO on the released layouts".
