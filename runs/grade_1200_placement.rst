ASAP7 1.2 GHz grade: placement
==============================

The grade's first placement ran the released flow with the grade's settings: floorplan at 58%, scan swap, lane
regions as in release 1.0, timing-driven global placement, chain stitching, register cloning from placed timing,
port buffers, repair at the slow corner and detailed placement (commit 7ba73e3, ``make place
LEVEL=wmv_asap7_1200``, eight threads, about 11 s). Scan flops, clock gates, OCV and the setup uncertainty are in;
clocks are ideal until the tree. Registers and clock gates may not become SLVT and registers stay LVT (the grade's
cell bars), while repair may pick SLVT for logic. ``make unit-slack`` gives the tables below.

Worst setup slack by unit
-------------------------

Slow corner, placement parasitics, worst slack at each unit's register inputs in ps.

======================  ============  ============  ============  ============
Unit                    global place  placed        1.0 global    1.0 placed
======================  ============  ============  ============  ============
``g_lane[0]``           -2.8          +31.0         -13.6         +31.3
``g_lane[1]``           -6.9          +26.6         -16.0         +33.5
``u_fold_check``        +7.0          +23.8         -1.7          +28.8
``u_freeze_control``    +11.8         +24.6         -6.7          +40.8
``u_crc_check``         +64.0         +103.2        +67.3         +120.1
``u_record_intake``     +60.2         +87.4         +200.3        +148.9
``u_register_file``     +145.5        +180.8        +313.1        +302.4
``u_sampler``           +170.6        +189.3        +159.9        +131.1
``u_tap_input``         +325.5        +289.4        +435.2        +404.3
Whole block             -6.9          +23.8         -16.0         +28.8
Total negative          -16.1         0             -56.4         0
SLVT share              5.9%          7.5%          3.4%          4.9%
======================  ============  ============  ============  ============

The 1.0 columns are release 1.0's own placement of ``wmv_asap7`` at 943 ps, read by the same report.

The grade's worst paths at global placement are the lanes' refilter blends (``row_bottom_t6`` from
``filter_left_t5``) and the reference compare (``reference_t7`` from ``row_top_t6``), six endpoints in all, each
within 7 ps. Detailed placement's repair and the cloning of 77 registers (87 copies, worst copy +30 ps after) take
every unit above +23 ps. The worst placed path is the fold check's second cross-product stage
(``u_fold_check.first_high[1][16]``). The read select of release 1.1 shows in the freeze control at +24.6 ps.

Placed timing met the period on the first run, with 7.5% SLVT, so the grade needed no second placement run and
no fix from these paths: SLVT in the critical cones, cloning and sizing came from the released flow unchanged.
The plan's estimate of 40% SLVT on the critical paths assumed the 1.06 GHz netlist. Synthesis at 833 ps with LVT
registers restructured the cones instead (run record "ASAP7 1.2 GHz grade: trial synthesis and outline"), and the
released levels' margin at placement (+28.8 ps at 943 ps) was about what the grade keeps at 833 ps.

The SLVT share from here to the final layout is in the run record "ASAP7 1.2 GHz grade: first full pass".
