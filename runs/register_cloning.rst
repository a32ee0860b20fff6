Register cloning
================

The cloning stage of the layout flow (``flow/scripts/clone.tcl``) reads placed timing after global placement and
clones each register with at least 12 leaf loads, whose loads span a box of over 25 um (ASAP7) or 250 um (IHP) in
half perimeter, and whose worst path is within 5% (ASAP7) or 12% (IHP) of the period. Leaf loads are counted through
buffers and inverters. The loads are grouped by place, one group for each 32 loads, at least two and at most four,
and the register and each copy drive one group. A group whose loads sat behind an odd number of inverters gets an
inverter of its own, and the old buffer and inverter tree is removed. Synchronizer stages are never cloned. The scan
chains are stitched again afterwards. The placement stage (``flow/scripts/detail_place.tcl``) then writes the table
of every cloned register with its leaf fanout, its worst slack before cloning and after the repair that follows. The
tables in ``runs/clones/`` are generated: ``make clone-tables`` rebuilds the placement of every level on the thread
count that ``make signoff`` builds its layout on, and copies them from ``build/LEVEL/reports``. The copies of
``wmv_asap7`` and ``wmv_ihp`` are from commit 005e890, the grade's from commit 874f239, and the production layout's
from run ``clone_table_spares`` (commit 2736649, whose placement inputs are release 1.4's), which rebuilt that level
from the RTL to its final layout. In that run the other three tables came out byte for byte as committed, and the
production layout's final views (LEF and Liberty at both corners) as committed for release 1.3.

==============  ==========  ==========  ===================================  ===================
Level           Registers   Copies      Kinds                                Worst slack (ns)
==============  ==========  ==========  ===================================  ===================
wmv_asap7       111         119         held slot vertices (79), fold-check  -0.016 before,
                                        edges, lane filter weights and       +0.032 after
                                        pixel positions
wmv_asap7_1200  77          87          held slot vertices (60), lane        -0.002 before,
                                        filter weights and pixel positions,  +0.030 after
                                        fold-check edges, record vertices
wmv_ihp         138         146         held slot vertices (75), fold-check  +0.276 before,
                                        edges (44), record vertices, lane    +0.516 after
                                        pixel positions and filter weights
wmv_ihp_spares  127         133         held slot vertices (80), fold-check  -0.147 before,
                                        edges (33), lane filter weights and  +0.383 after
                                        pixel positions, record vertices
==============  ==========  ==========  ===================================  ===================

The production layout's worst slack before cloning is below zero where release 1.0's IHP layout's is not: at
``u_record_intake.slot_vertex[50]`` (15 leaf loads) it reads -0.147 ns before cloning and +0.908 ns after, with one
copy. The stage's placed timing is read after the spare groups are inserted.

Choice on sign-off timing
-------------------------

Until commit 9884ebc the stage counted loads behind buffers only, with a margin of 10% on IHP, and cloned five IHP
registers. The held slot vertices, which feed both lanes across the die, reach their loads through inverters, so
none of them was cloned, and the worst sign-off path of the signed-off IHP layout ran from
``u_record_intake.slot_vertex[18]`` into lane 0 at +0.044 ns. Placement read that register at +0.528 ns, a gap of
0.48 ns, or 8.5% of the period. The margin is now 12% of the period, above that gap, and loads are counted through
inverters.

On ASAP7 placement reads the worst paths more pessimistically than sign-off (the register that leads the worst
sign-off path, ``g_lane[0].u_lane.pos_t2[1]``, reads +21.6 ps at placement and +50.7 ps at sign-off), so the
margin of 5% stayed.

Registers that lead the worst sign-off paths of commit 005e890 (run ``timing_005e890``). Slack in ns, placed slack
before cloning and after the repair that follows, beside the worst sign-off path from the register.

==============================================  =======  ========  ========  ========  =================================
Register                                        Cloned   Placed    Placed    Sign-off  Why not cloned
                                                         before    after
==============================================  =======  ========  ========  ========  =================================
IHP ``u_record_intake.slot_vertex[90]``         no       +0.774              +0.2026   slack above 12% of the period
IHP ``u_record_intake.slot_vertex[32]``         no       +0.731              +0.2300   slack above 12% of the period
IHP ``g_lane[0].u_lane.pos_t3[4]``              yes      +0.337    +0.516    +0.2360   (its third copy leads)
IHP ``u_record_intake.slot_vertex[50]``         yes      +0.604    +0.723    +0.2419
IHP ``u_fold_check.edge_y[2][0]``               yes      +0.617    +0.665    +0.2792
ASAP7 ``g_lane[0].u_lane.pos_t2[1]``            no       +0.0216             +0.0507   5 leaf loads over 1.8 um
ASAP7 ``u_fold_check.edge_x[2][2]``             no       +0.0201             +0.0528   loads span 13.4 um
ASAP7 ``u_fold_check.edge_y[2][2]``             no       +0.0253             +0.0531   loads span 16.8 um
ASAP7 ``g_lane[1].u_lane.filter_bottom_t6[1]``  yes      +0.019    +0.051    +0.0561
ASAP7 ``g_lane[0].u_lane.pos_t2[2]``            yes      +0.014    +0.042    +0.0564
==============================================  =======  ========  ========  ========  =================================

Placed slack before cloning of the registers that were not cloned was read at global placement in the stage's own
session. The worst IHP path moved from +0.044 ns to +0.203 ns (runs record "Timing correlation of the flow and
sign-off", which also holds the extraction and clock tree changes made at the same time).

A wider margin was tried and dropped. At 17% of the period, 223 IHP registers were cloned and sign-off setup
read +0.164 ns, against +0.203 ns at 12%: the copies of the slot vertices then led the worst paths, whose delay is
the lane's logic, and the extra cells crowded the lane columns.

Every copy is proved equal to its source by the equivalence check of the cloned netlist (runs record "Equivalence
of cloned netlists").
