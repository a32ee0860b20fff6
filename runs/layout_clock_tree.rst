Clock trees
===========

Both trees are built from the placed database by ``make cts``, from the clock pins at the south centre. Gated
branches are built under their gates and balanced with the ungated registers. Nets that drive no register clock pin
carry a trunk rule of double width and double spacing (116 nets on ASAP7, 638 on IHP). After the tree the
constraints are read again, so the port budgets count from the mean clock arrival, and setup, hold and limits are
repaired with both corners loaded.

ASAP7
-----

The first tree, with clock wires priced on M5, a skew bound of 25 ps and a slew aim of 45 ps at the slow corner, met
every target at once. The builder left two configuration gates (7 and 16 registers) wired straight to their
registers; each got one buffer, so that every register is clocked from a tree cell. Hold repair added about 2,900
buffers, almost all of them on the input paths, whose minimum input delay is 0 against the mean arrival: with 5%
derates on a latency of about 215 ps, each input register needs about 40 ps of delay at SS.

IHP SG13G2
----------

The first tree had clusters of eight registers (the library's fanout limit) spread over their lane column, so some
leaf nets carried 0.13 pF behind an inverter of size 4. Its latency ran from 1,451 to 1,837 ps (387 ps of skew), the
largest slew at a register was 188 ps, and 157 clock pins behind fanout-8 leaves of sg13g2_inv_4 saw more than
0.15 ns (leaf load 0.100 pF, 0.160 ns at the inverter's output). The tree builder's own summary line is kept with
the tools' log excerpts.

A tighter skew bound or slew aim did not change the tree, and a smaller cluster span alone (80 um, then 40 um) made
it worse, because more and weaker leaves came with more wire. An inverter of size 8 at every leaf left a tail of
77 pins over 0.14 ns; with that inverter and the cluster span capped at 120 um every clock pin met the slew aim.

=============================  ==============  ===============
Slow corner, after the tree     first tree      inv_8, 120 um
=============================  ==============  ===============
Latency (ns)                    1.45 to 1.84    1.49 to 1.80
Skew, builder (ps)              387             312
Worst clock pin slew (ps)       188             140
Clock buffers                   1,136           1,313
Port register spread (ps)       121             153
=============================  ==============  ===============

Result at sign-off
------------------

Sign-off (timing and layout checks) measured these on the final layouts:

=============================  ==========  ==========
Figure                          ASAP7       IHP
=============================  ==========  ==========
Clock latency (ns)              0.238       1.893
Clock skew (ns)                 0.032       0.279
Port register skew (ns)         0.023       0.183
Clock pin slew, typical (ps)    35.8        69.9
=============================  ==========  ==========

The port register limits are 47 ps and 300 ps, and the slew limits 60 ps and 150 ps. Both clock checks passed.
