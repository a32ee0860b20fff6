ECO stage
=========

``make eco`` reads the routed database, extracts it, and repairs loads, slews, setup and hold against the margins in
``flow/LEVEL/eco.tcl``. Cells that did not change are locked while the new and resized ones are legalized. The wires
of every net at a new, resized, moved or removed cell are taken up, the global routes are updated and the detailed
router routes those nets again. Fill is put back and the result is written as the ECO database. Where nothing misses
a margin no cell changes and the routed wires stay.

Forced round on ASAP7
---------------------

To see the rerouting work before it was needed, the stage ran once on a scratch copy of the script with the round
forced and the margins raised (setup 30 ps, hold 9 ps) on the first routed ASAP7 database. Hold repair inserted
354 buffers, the stage took up the wires of 201 of the 912 nets that it touched, and the detailed router's first
pass found 560 violations, which its later passes cleared (0 at the end). The tools' log excerpts keep the router's
lines.

=============================  ===========  ===========
ASAP7, extracted               before       after
=============================  ===========  ===========
Setup, slow (ps)               +44.0        +43.9
Hold, fast (ps)                +4.8         +8.8
Router violations              0            0
=============================  ===========  ===========

The round took 22 s on 8 threads.

Rounds in the flow
------------------

=============================  ===================  ===================
Final layouts                   ASAP7                IHP
=============================  ===================  ===================
Cells changed                   373                  81
Wires taken up                  98                   133
Setup, slow, before (ns)        +0.0532              -0.1234
Setup, slow, after (ns)         +0.0527              +0.2174
Hold, fast, before (ns)         +0.0026              +0.0502
Hold, fast, after (ns)          +0.0034              +0.0499
Router violations after         0                    0
=============================  ===================  ===================

On ASAP7 the round buffers loads that sit within the 5% margin of their limit and pads hold to its 3 ps margin. On IHP it mends the setup miss
that sign-off would see, as the record of the routed layouts against sign-off tells.
