Metal fill on IHP
=================

The kit's density rules ask for at least 35% of Metal1 to Metal5 and 25% of TopMetal1 and TopMetal2 over the die.
A sign-off DRC run with ``[decks] density = true`` on the IHP layout of commit 60387a3 (run ``density_first``)
failed on exactly these seven rules, with every other rule clean. The block had only the plain fill cells, whose
metal is the rails.

Fix
---

``flow/scripts/metal_fill.py`` runs after the GDS merge for every level that has fill settings
(``flow/wmv_ihp/fill.toml``; ASAP7 has none, and its GDS is unchanged). For each layer it takes every shape on the
layer, cell internals included, keeps fill a set distance away from them and from the die edge, cuts the free area
into rectangles along the routing direction first, and writes them flat into the top cell on the kit's fill
datatype. No cell is added, so sign-off's comparison of the GDS with the database still holds. Metal1 fill goes
only over the plain fill cells and outside the rows, never into logic cells.

======================  ============  =============  ==========  ===========
Layers                  Fill size     Minimum width  Fill space  Keep-out
======================  ============  =============  ==========  ===========
Metal1, Metal2, Metal4  5 um          1 um           0.5 um      0.5 um
Metal3, Metal5          5 um          1 um           0.5 um      0.45 um
TopMetal1, TopMetal2    10 um         5 um           4 um        4 um
======================  ============  =============  ==========  ===========

The kit's spacing rules are 0.42 um on Metal1 to Metal5 and 3 um on the TopMetals. Metal3 and Metal5 keep 0.45 um,
which still fits a 1 um fill between wires four free tracks apart.

Density before and after
------------------------

Density as the kit's deck reads it, before fill (run ``density_first``) and after (run ``density_filled``, a
``--only drc`` run on the filled GDS of the same layout).

==========  ========  ========  ==========
Layer       Before    After     Limits
==========  ========  ========  ==========
Metal1      30.69%    47.64%    35 to 60%
Metal2      9.84%     42.33%    35 to 60%
Metal3      17.81%    37.02%    35 to 60%
Metal4      13.28%    44.50%    35 to 60%
Metal5      19.81%    40.13%    35 to 60%
TopMetal1   8.37%     42.53%    25 to 70%
TopMetal2   15.11%    51.40%    25 to 70%
==========  ========  ========  ==========

The first filled run failed on shapes off the 5 nm grid, on slanted fill edges (one acute angle, one width and three
Metal2 spacing markers at 0.395 um) and on touching pieces that merged past 5 um. The script now snaps to the grid,
cuts only rectangles and keeps the fill space between pieces. The second run passed 862 rules (main, extra and
density) in 12 minutes, and ``--only lvs`` on the same file passed (0 opens, 0 shorts). The script takes about a
minute on one thread. Given a missing top cell, or a GDS that already holds fill, it exits with status 1 and writes
nothing.

Open
----

- Metal3 reads 37.0% against the minimum of 35%. A denser route could take it below.
- The fill is in the GDS alone. Neither the flow's extraction nor sign-off's sees its coupling capacitance, so the
  timing of both leaves it out.
- Pieces that still broke a rule after eight repair rounds are dropped; the figures above are after that.
- The sign-off of ``wmv_ihp`` now runs the density rules (``[decks] density = true``).
