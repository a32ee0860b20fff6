Global route capacity
=====================

The global router takes a share of each layer's capacity off as room for detailed routing. It reports two figures:
the tracks by which demand exceeds that reduced capacity, and the gcell edges that are short of real tracks. The
route fails on the second, and detailed routing starts only when it is 0. The first figure stays above zero on both
levels at the hot spots, so the reduction was judged by the router's own estimate of what detailed routing can fill,
on the clock tree database, with no repair in between.

=========================================  ================  ===============  =================
Reduction per layer                        over reduced cap  edges short      die over 100 %
=========================================  ================  ===============  =================
ASAP7, M2 0.35, M3 0.3, M4 to M7 0.25/0.2  3,304             0                2.5 %
ASAP7, M2 to M7 0.2                        1,045             0                3.8 %
ASAP7, M2 to M7 0.1                        166               0                5.5 %
IHP, Metal2 0.65, Metal3 0.5, above 0.15   2,190             0                1.5 %
IHP, Metal2 0.3, Metal3 0.2, above 0.05    10                0                5.4 %
IHP, Metal2 to Metal5 0.05                 7                 0                9.6 %
=========================================  ================  ===============  =================

A smaller reduction lowers the first figure only by planning closer to the real tracks, and leaves more of the die
over what detailed routing can fill. We keep the larger reductions. The tightest spots are the input band under the
south pins and the lower corners of the lane regions, where the placer packs cells against the region edges:

    ASAP7  Tightest area (33.1, 0.0) (35.3, 2.3) um: 111% of what detailed routing can fill
    IHP    Tightest area (1008.0, 72.0) (1036.8, 100.8) um: 111% of what detailed routing can fill

Detailed routing confirmed the choice. With 6 threads ASAP7 routed in 36 s and IHP in 6 s, both with 0 violations
(ASAP7 fell from 4,244 violations after the first pass to 1 after the fourth and 0 at the end).

Not tried: cell padding or a lower density at the lane region corners, which would lower the hot spots themselves.
