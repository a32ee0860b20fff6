Spare flops behind spare clock gates: a trial to the clock tree
===============================================================

On the production layout ``wmv_ihp_spares`` every register of the lanes and the fold check sits behind a clock
gate, while the 50 spare flops on ``clk`` (one ``sg13g2_sdfrbp_1`` a group) run free. The tree builder balances
each of them to the gated registers, and the release 1.3 tree came out 0.43 ns later on average, with 0.42 ns more
skew and 213 more clock buffers than a scratch run of the same placement without spares (record "IHP production
layout: closure and release 1.3", section "Clock tree"). We tried whether a spare clock gate in front of each spare
flop lets the flop sit in the tree like the gated registers.

This is a trial on a scratch run, not a change to the production layout. It was run from commit c6bec1b with the
uncommitted trial scripts, on four threads, and ends after the tree stage. Every file that the production flow
reads is as committed, and the tree stage's stamp, computed again from this checkout, is the released one.

Trial
-----

The trial starts from release 1.3's placed database, the one that the tree stage reads. In each group a
``sg13g2_slgcp_1`` is added, the cell and pin use of the design's own clock gates: ``CLK`` on ``clk``, ``GATE`` on
the group's tie-high net and ``SCE`` on the ``scan_en`` branch of the group's flop. The flop's ``CLK`` moves to the
gate's output. With every other cell locked, the legaliser placed only the new gates, on average 14.9 um from
their flops and 48.5 um at most (group 36, where no nearer site was free). The gates are then fixed in place, as the
other spares are, but not held from repair, since the tree builder must reconnect their clock pins. The level's
tree stage then ran on this placement unchanged, with its own settings and repair. The two spare flops on
``cfg_clk`` stay as they were.

* ``make -f flow/spare_gates_trial.mk spare-gates-trial`` inserts the gates, runs the tree stage into the trial's
  folder, and takes the same figures from the released tree and the trial's (65 s in all).
* ``make -f flow/spare_gates_trial.mk spare-gates-control`` runs the released placement through the same stage in
  this checkout. Its tree reports and DEF equal the released ones byte for byte, so the differences below come from
  the gates alone. The same comparison fails on the trial's reports. A second trial run from an empty folder gave
  the same DEFs.

Figures
-------

Slow corner after the tree stage, from the stage's own clock report, which takes the mean over every register's
clock pin and the port registers' largest distance from that mean. The column without spares is the earlier
scratch run of the closure record.

========================================  ==============  ===============  ===============
After the tree, slow corner               without spares  release 1.3      trial
========================================  ==============  ===============  ===============
``clk`` latency, mean                     1.39 ns         1.82 ns          2.09 ns
``clk`` latency, max                      1.54 ns         2.33 ns          2.28 ns
``clk`` skew                              0.25 ns         0.67 ns          0.30 ns
Port registers from their mean            0.057 ns        0.171 ns         0.055 ns
Clock buffers, both clocks                1,314           1,527            1,669
Spare flops' clock pins, mean and max                     1.84, 2.33 ns    2.23, 2.28 ns
Buffers that serve only a spare flop                      45               144
Design's clock gates, clock pin mean                      1.17 ns          1.34 ns
Spare clock gates, clock pin mean                                          1.95 ns
Setup, slow corner, after repair                          +0.338 ns        +0.158 ns
Hold, fast corner, after repair                           +0.050 ns        +0.050 ns
Cell area after the stage                                 657,413 um²      669,367 um²
========================================  ==============  ===============  ===============

The trial's buffers are 1,574 on ``clk``, 45 on ``cfg_clk`` and 50 that the stage puts behind the spare gates,
because the builder leaves a gate with one register wired straight to it. At the fast corner the mean went from
0.79 to 0.91 ns, the skew from 0.28 to 0.13 ns and the port registers' spread from 85 to 33 ps. Sign-off's
figure of 198 ps for the port registers in the functional mode is taken on the final layout, which the trial does
not reach.

From the trial's clock report and the figures of ``spare-gates-trial``::

    clock    scene      mean      min      max     skew  ports  port_spread
    clk      slow     2.0898   1.9827   2.2847   0.3020    924       0.0546
    clk      fast     0.9107   0.8548   0.9874   0.1326    924       0.0325

    clk slow  spare  gates  50  clock pin mean 1.9533  min 1.9004  max 1.9968
    clk spare flops' own buffers and inverters: total 144  min 1  max 9

Cause
-----

A spare gate drives one flop, so it adds only its own delay and the leaf buffer, about 0.28 ns at the slow corner.
From a design gate's clock pin to its registers takes 0.65 to 0.75 ns on average. The builder therefore reaches
the spare gates' clock pins about 0.6 ns after the design's gates and delays them with buffers of their own, 94
above the gates and 50 below, against 45 above the bare flops in release 1.3. The gate only moves the balancing
chain up by one cell, and a spare flop would sit as deep as the gated registers only if its gate carried a
subtree's worth of delay.

Skew and the port registers' spread fell to about what the run without spares gave, because the builder built the
whole tree differently: paths of 16 to 20 cells in place of 20 to 23, with the other registers between 1.98 and
2.21 ns in place of 1.66 and 2.17 ns, and the design's gates reached 0.18 ns later. The mean latency rose by
0.27 ns, and 142 more clock buffers came with it. Only 45 of release 1.3's 213 extra buffers serve a spare flop
alone, so most of the spares' clock cost seems to lie in how the builder shapes the rest of the tree around 50 more
far-flung sinks, not in their own chains.

On this result the spare gates do not pay for themselves in the next production layout. They halve the skew but
add latency and buffers, the very cost that they were meant to remove.

Unchecked
---------

* One run only. How much of the later tree comes from the gates and how much from the builder's different build
  of the whole tree is not separated.
* Nothing was routed, so sign-off's figures (latency, port registers, clock-pin slew) are not known for the trial.
* The ``cfg_clk`` tree was not touched, yet it came out with 45 buffers in place of 34.
* Scan shift through the gated spare flops, equivalence and the spare check were not run on the trial. The spare
  inventory does not list the gates.
* The variant with ``SCE`` tied to the group's tie-low net was not run. It would not change the tree.
