Register cloning
================

The cloning stage of the layout flow (``flow/scripts/clone.tcl``) reads placed timing after global placement and
clones each register with at least 12 loads behind its buffers, whose loads span a box of over 25 um (ASAP7) or
250 um (IHP) in half perimeter, and whose worst path is within 5% (ASAP7) or 10% (IHP) of the period. The loads are
grouped by place, one group for each 32 loads and at most four, and each group gets its own copy. The scan chains
are stitched again afterwards. The placement stage (``flow/scripts/detail_place.tcl``) then writes the table of every cloned register with
its fanout and its worst slack before cloning and after the repair that follows. The tables in ``runs/clones/`` are
generated: ``make clone-tables`` rebuilds the placement of both levels and copies them from ``build/LEVEL/reports``.
The copies below are from commit 4fb06d4, whose layouts are the signed-off ones.

============  ==========  ===================================  ===================
Level         Registers   Kinds                                Worst slack (ns)
============  ==========  ===================================  ===================
wmv_asap7     25          lane filter weights and pixel        -0.016 before,
                          position, held slot vertices,        +0.036 after
                          fold-check edges
wmv_ihp       5           lane filter weights, fold-check      +0.301 before,
                          edges                                +0.410 after
============  ==========  ===================================  ===================

At the first placement (commit 65c1b74) the placed worst slack without the stage was +27.8 ps on ASAP7 and
+0.513 ns on IHP, against +24.8 ps and +0.399 ns with it, so at these slacks the stage gains nothing measurable; it
stays in the flow because the cloned registers no longer lead the worst paths. Every copy is proved equal to its source by the equivalence check of the cloned netlist
(runs record "Equivalence of cloned netlists").
