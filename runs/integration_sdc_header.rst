Integration SDC: reference registers in the header
==================================================

Each integration SDC lists, under ``CLOCK ARRIVAL``, the register whose clock arrival its port delays hold, with the
early and late arrival at each corner. The register is chosen once for each corner, in that corner's timing
session, and the two corners usually pick different registers. The header named only the slow corner's register,
while the figures on its ``fast`` line, and every ``-min`` delay in the file, came from the fast corner's register.
The port delays were right, and only the stated basis was wrong.

On ``wmv_ihp`` the fast corner's timing of the released views shows the error. The old header gave
``u_fold_check.cross_product[3][18]`` with a fast early arrival of 0.677 ns, but that register's own early arrival
at the fast corner is 0.664 ns. The 0.677 ns belongs to ``u_crc_check.low_part_r2[29]``, the fast corner's register:

::

    fast corner: u_fold_check.cross_product[3][18]$_DFF_P_/CLK   early 0.664 late 0.734
    fast corner: u_crc_check.low_part_r2[29]$_DFF_P_/CLK         early 0.677 late 0.748

Fix
---

``flow/scripts/views_sdc.tcl`` now names each corner's register on the clock line, with the corner in parentheses,
or once with "(slow and fast)" where both corners chose the same register. The text above the list says that the
register is found at each corner separately. The generator also names the sign-off constraints that the corner
sessions read, where it had the path written in. The arrival block keeps its form, so the drop-in check still
reads it.

We rebuilt the views of all six levels from their final layouts with ``make views views-check`` and ``make
eco-views`` (4 threads, two levels at a time) in the work tree at commit c6bec1b with this change. The LEF and both
Liberty views came out byte for byte as committed. In each of the 12 committed files
(``constraints/integration/LEVEL/wmv_func.sdc`` and ``wmv_shift.sdc``), only the header changed:

- The three lines 7 to 9 of the explanation became four (lines 7 to 10).
- The ``clk`` line (line 10, now 11) and the ``cfg_clk`` line (line 13, now 14) name the registers shown below.

Every arrival figure and every line from ``# CLOCKS`` on is unchanged, one line further down.

==============  =========  ========================================  ========================================
Level           Clock      Slow corner                               Fast corner
==============  =========  ========================================  ========================================
wmv_asap7       clk        g_lane[1].u_lane.reference_t7[2][8]       g_lane[1].u_lane.rgb_t3[10]
wmv_asap7       cfg_clk    u_register_port.access_data[14]           same
wmv_ihp         clk        u_fold_check.cross_product[3][18]         u_crc_check.low_part_r2[29]
wmv_ihp         cfg_clk    u_register_port.reg_ack                   u_register_port.access_address[4]
wmv_asap7_eco   clk        g_lane[1].u_lane.rgb_t2[1]                g_lane[0].u_lane.tile_t5[12]
wmv_asap7_eco   cfg_clk    u_register_port.access_data[14]           same
wmv_ihp_eco     clk        g_lane[0].u_lane.src_t5[94]               u_crc_check.low_part_r2[0]
wmv_ihp_eco     cfg_clk    u_register_port.state[0]                  same
wmv_asap7_1200  clk        g_lane[0].u_lane.src_t2[37]               g_lane[1].u_lane.src_t3[45]
wmv_asap7_1200  cfg_clk    u_register_port.reg_rdata[1]              u_register_port.reg_rdata[7]
wmv_ihp_spares  clk        g_lane[1].u_lane.addr_t2[13]              u_record_intake.record_vertex_r1[93]
wmv_ihp_spares  cfg_clk    u_register_port.access_address[5]         u_register_port.reg_rdata[10]
==============  =========  ========================================  ========================================

Before the fix, every row with two different registers gave only the slow one. That is 9 of the 12 clock lines.

Checks
------

- ``views-check`` passed on all six levels (19 of 19 items each).
- Sign-off's ``rebuilt`` check passed on all six configurations (5 of 5 items each).
- ``make drop-in-check LEVEL=wmv_ihp_spares`` passed (1004 pins, 75 constraints), and so did its selftest, which reads
  the new arrival block in both the level's and the reference's files.

Not run: a full ``signoff run`` of any level, because only comments changed. The views selftest was not run either,
because its spoilt copies alter port delays, not the header.
