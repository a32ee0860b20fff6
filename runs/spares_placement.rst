IHP production layout: spare plan at the first placement
========================================================

The first placement of ``wmv_ihp_spares`` ran the released IHP flow on the patched RTL in release 1.0's outline
(183 rows of 2913 sites), with the spare groups inserted after global placement (commit 5def6b8, ``make place
LEVEL=wmv_ihp_spares``, four threads). To see what the spares cost, the same placement ran once more in a scratch
checkout of commit e853875 whose settings leave the spare groups out. That commit's flow differs from 5def6b8 only
in how the per-corner reference reads clock arrivals, which gives the same pick with ideal clocks, and in the
spare distance report.

Figures
-------

Slow corner, placement parasitics, ideal clocks. Slack is the worst over the stage's timing report. Congestion is
the trial global route that the detailed placement stage writes for its report.

=====================================  ==============  ==============
Figure                                 with spares     without
=====================================  ==============  ==============
Function's cells at the floorplan      562,788.8 um²   562,788.8 um²
Utilization at the floorplan           58.19%          58.19%
Spare cells                            702             none
Spare area (share of the core)         11,387.2 um²    none
                                       (1.18%)
Cell area after detailed placement     620,995 um²     608,129 um²
Utilization after detailed placement   64.2%           62.9%
Worst setup, global placement          -0.903 ns       -0.208 ns
Worst setup, detailed placement        +0.376 ns       +0.392 ns
Trial route usage, all layers          31.85%          31.52%
Trial route usage, Metal2 / Metal3     19.41 / 30.46%  19.24 / 30.13%
Trial route overflow                   0               0
Trial route wire length                3,438,861 um    3,404,877 um
Chains (clk, after cloning)            698 and 699     698 and 699
Worst distance to a group              143.6 um        none
=====================================  ==============  ==============

The spares take 1.2 points of the core, as planned, and the repair that follows adds about 1,500 um² more (mostly
the buffers on ``scan_en``, which now reaches 52 more flops spread over the die). The trial route uses 0.3 points
more of its tracks, and the wire length grows by 1%, with no overflow in either run.

At global placement the worst path with spares is ``scan_en`` into the ``cfg_clk`` registers of the register port,
bounded to one ``clk`` period in the flow's own mode. The net is unbuffered there and its fanout grows by the spare
flops, so the path reads -0.903 ns. Detailed placement's port buffers and repair take it off the list, and the worst
placed paths are the lanes' interpolation and refilter stages, at +0.376 ns against +0.392 ns without spares. The
spares did not change where the lanes, the fold check and the input band sit, so the spare plan needed no second
placement run.

Groups and distance
-------------------

The 50 groups sit on the 10 x 5 grid. The south row is lifted to rows 19 and 20, clear of the input band, and the
two ``cfg_clk`` flops went to groups 05 and 06, the nearest to the register port's ``cfg_clk`` registers. The spare
check reads the worst Manhattan distance from a logic cell to the centre of a group as placed: 143.2 um at global
placement (a register of tap pixel 2) and 143.6 um after detailed placement (a port buffer in the input band),
under the 150 um limit and the 145.5 um bound of the specification's section "IHP production layout with spare
cells". The first insertion measured to the grid points (138.3 um) and was changed to measure to the groups as
placed (commit 5def6b8).

Unchecked
---------

The unit slack report prints IHP slack in ns under a column labelled ps, with one decimal, so the table above takes
the timing reports' own figures. The scratch run without spares was not committed.
