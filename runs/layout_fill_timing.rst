Metal fill in IHP timing
========================

The IHP level gets its metal fill in the merged GDS alone (runs record "Metal fill on IHP"), so the database and the
DEF that sign-off times hold none of it. We measured what the fill does to the timing of the release 1.0 layout at
both corners, and tried two ways of keeping it inside the margins that the flow keeps back. The layout is that of
run ``release_1_0`` (commit 377b781, in ``build/wmv_ihp/final``). The scripts ran in the work tree at commit
af136f0 with this change, as run ``fill_timing_release_1_0``.

Method
------

Sign-off extracts the layout that it reads from the DEF. Fill in the usual form would not reach it. We checked this on
a test layout of two routed nets with 80 and 106 um of Metal3. Beside the longer one, over 70 um of its length, we
put a Metal3 fill rectangle 0.45 um away, with 4 um plates on Metal2 below and Metal4 above. The victim net had
15.0 fF in the flow's extraction. In the OpenROAD extraction that sign-off runs, with the same rules in a session of
our own, it had 14.9 fF. A FILLS section in the DEF left it unchanged in both, and so did fill objects made in the
database. The same rectangles as wires of a ground net raised it to 21.4 fF in both. Both extractors count supply
wires and skip fill.

The fill is therefore read in as a ground net of its own. A floating shape never adds more capacitance than the
same shape grounded, so every figure below is an upper bound on the fill's cost. We did not estimate how far below
that bound floating fill lies.

``make fill-timing LEVEL=wmv_ihp [FINAL_DIR=...] [FILL_TIMING_DIR=...]`` runs the measurement:

- ``flow/scripts/fill_shapes.py`` takes the fill from the top cell of ``FINAL_DIR/wmv.gds``, cuts it into rectangles
  and prints each layer's density, counted as the fill script counts it.
- ``flow/scripts/fill_timing.tcl`` loads the final database in the flow's session with the constraints of one mode
  and extracts it as the ECO does, with the capacitance scaled for each corner. It reports the worst setup and hold
  slack at each corner. It then adds the fill as the ground net ``metal_fill``, extracts again and reports again. The
  first session also writes the DEF with that net (``wmv_fill.def``).
- The target fails on a missing input, on a fill layer of ``fill.toml`` with no fill in the GDS, and on an extraction
  with fill whose total capacitance is not above the one without. It was seen to fail on a copy of the GDS with its
  fill removed, and the script on an empty list of fill rectangles.

The target takes a minute on 4 threads. For sign-off's own figures we ran ``signoff run --only slack`` twice. One run
used a scratch copy of the level's configuration whose only change is ``files.def = wmv_fill.def``. The other used
the level's own configuration, for the figures without fill. Each run took about two minutes.

Results on release 1.0
----------------------

Worst slack in ns, functional mode. Sign-off's figures without fill are those of the release.

==============================  ============  ============  ========  ============  ============  ========
Layout, corner, check           sign-off,     sign-off,     change    flow,         flow,         change
                                no fill       fill                    no fill       fill
==============================  ============  ============  ========  ============  ============  ========
Release 1.0, slow, setup        +0.2026       +0.0176       -0.185    +0.1258       -0.0946       -0.220
Release 1.0, slow, hold         +0.2027       +0.1357       -0.067    +0.1862       +0.1168       -0.069
Release 1.0, fast, setup        +2.3753       +2.3769       +0.002    +2.3390       +2.3359       -0.003
Release 1.0, fast, hold         +0.0529       +0.0231       -0.030    +0.0589       +0.0223       -0.037
ECO, released margins, setup    +0.1938       +0.0113       -0.183    +0.1170       -0.0945       -0.212
ECO, released margins, hold     +0.0530       +0.0231       -0.030    +0.0602       +0.0223       -0.038
ECO (release 1.1), slow, setup  +0.3177       +0.0862       -0.232    +0.2409       -0.0289       -0.270
ECO (release 1.1), fast, hold   +0.0956       +0.0659       -0.030    +0.0980       +0.0654       -0.033
==============================  ============  ============  ========  ============  ============  ========

The ECO rows come from ``make fill-timing LEVEL=wmv_ihp FINAL_DIR=build/wmv_ihp_eco/final`` on the ECO layout,
with sign-off's timing of that layout for the figures without fill and ``signoff run --only slack`` on its DEF with
the fill net for those with it (run ``fill_timing_eco``). The rows "released margins" are the ECO stage of commit
040f6cd, which repaired to release 1.0's margins. The rows "release 1.1" are the ECO stage of commit a707c2b, which
takes the fill into its margins (below).

The fill adds 9.4% to the nominal capacitance of the signal nets (489.1 to 534.8 pF). Shift mode has ample setup
slack with fill (sign-off +0.775 to +0.701 ns, flow +0.679 to +0.599 ns), and its hold endpoints and figures are
those of the functional mode.

The worst setup path runs from the held slot vertex (``u_record_intake.slot_vertex[32]``) into lane 1
(``top_t3[0][16]``). With fill its data arrives 0.267 ns later, 0.050 ns of that in the launch clock, while the
capture clock gains 0.033 ns. The largest single step is the long rebuffered Metal5 net towards the lane, which gains
12 fF and 0.06 ns. The rest is spread over the 20 gates of the path. The worst hold endpoints are the scan data
inputs of lane 1 (``tile_t6``). On the worst of them the capture clock arrives 0.061 ns later with fill, against
0.012 ns for the launch clock and 0.005 ns for the data.

In the flow, with fill on one layer at a time, the cost is spread over the layers as follows:

==========  ========  ============  ============  ============
Layer       Fill %    Capacitance   Setup, slow   Hold, fast
==========  ========  ============  ============  ============
Metal1      16.95     +0.56%        -0.007        +0.000
Metal2      32.48     +1.87%        -0.031        +0.000
Metal3      19.22     +1.91%        -0.020        -0.002
Metal4      31.22     +2.76%        -0.082        -0.009
Metal5      20.32     +1.65%        -0.025        -0.019
TopMetal1   34.16     +1.48%        -0.073        -0.004
TopMetal2   36.29     +0.21%        -0.007        -0.000
==========  ========  ============  ============  ============

Metal4 fill and TopMetal1 fill cost the most, because they lie under and over the long Metal5 nets. Total density is
unchanged from the runs record "Metal fill on IHP", with Metal3 at 37.02%.

Against the margins
-------------------

- Setup: at sign-off the fill takes 0.185 ns, nearly four times the 0.05 ns that the ECO keeps back. Release 1.0
  keeps +0.018 ns with fill only because it finished 0.15 ns above that margin.
- Hold: at sign-off the fill takes 0.030 ns, and 0.037 ns in the flow. The ECO keeps 0.06 ns back against a
  flow-to-sign-off gap of up to 0.026 ns (runs record "Timing correlation of the flow and sign-off"), so 0.034 ns was
  spare. The fill uses nearly all of it, and more than all of it in the flow's reading.
- The flow reads the fill's cost 0.035 ns above sign-off at slow setup and 0.007 ns above it at fast hold, so the
  target errs on the safe side.

Remedies tried
--------------

Both trials ran on scratch copies. Nothing in the flow or the fill settings was changed.

Margins (run ``fill_margin_trial``). We set the ECO margins to setup 0.25 ns and hold 0.10 ns in a scratch copy of
the flow scripts. The ECO stage then ran on release 1.0's routed database, followed by the final stage, the GDS
merge, the fill, ``make fill-timing`` and the same two sign-off runs. The router left no violation.

==============================  ===================  ===================
IHP, ECO margins (ns)           0.05 / 0.06          0.25 / 0.10
==============================  ===================  ===================
Cells changed by the ECO        836                  1834
Cell area (um2)                 650012               657355
Metal3 density with fill        37.02%               36.92%
Sign-off setup, no fill / fill  +0.2026 / +0.0176    +0.3104 / +0.0861
Sign-off hold, no fill / fill   +0.0529 / +0.0231    +0.0969 / +0.0787
Flow setup, fill                -0.0946              +0.0120
Flow hold, fill                 +0.0223              +0.0829
==============================  ===================  ===================

Keep-out. Fill was cut out of the list of rectangles wherever it came within 1.5 um of a critical net's wires on the
same layer, or within 1 um on the two layers above and below. The critical nets were the 935 data nets on every
path below 0.1 ns with fill in the flow. This took the flow's setup cost from 0.220 to 0.021 ns. Hold barely moved
(0.037 to 0.033 ns), and Metal3 lost 1.6 points, down to 35.4%. Keeping fill off the 1406 clock nets instead left a
hold cost of 0.0003 ns, but took Metal3 down by 5.7 points to 31.3%, below its minimum.

What was done
-------------

Release 1.0 is frozen, so its margins and its fill stay as they are, and its signed-off timing carries no fill. With
the fill as a grounded net it keeps +0.018 ns of setup and +0.023 ns of hold at sign-off, so the bound still meets.

Release 1.1 takes the fill into the repair margins of its own ECO stage (``flow/wmv_ihp/eco_functional.tcl``):
setup 0.25 ns and hold 0.10 ns, release 1.0's margins plus the fill's cost in the flow, rounded. The ECO holds and
locks every released cell, so the repair works with new buffers only. It added 61 setup buffers and 481 hold buffers
beside the 365 cells of the patch, and no released cell moved or changed size (sign-off's frozen check). With fill,
sign-off then reads +0.086 ns of setup and +0.066 ns of hold, against +0.011 and +0.023 ns for the same ECO at
release 1.0's margins. The keep-out was not taken, because Metal3 would keep only 0.4 points above its minimum and
the timing's net list would have to reach the GDS step.

Not run or not checked
----------------------

- Floating fill. No extractor here models it, so every figure is the grounded bound.
- The ECO's repair reached +0.241 ns of flow setup slack without fill, just short of its 0.25 ns margin; the flow
  reads the worst path with fill at -0.029 ns, where sign-off reads +0.086 ns.
- The margin trial had sign-off's slack check only, with no DRC, density deck, LVS, electrical or clock check. It
  is not a candidate layout.
- The keep-out trial cut the fill in a scratch script, not in ``flow/scripts/metal_fill.py``, and had no DRC.
- The target reports the slow and fast corners only. Sign-off's typical corner went from +0.1154 to +0.0686 ns of
  hold with fill.
