Timing correlation of the flow and sign-off
===========================================

The layout flow repairs setup and hold on its own extraction of the routed design, and sign-off times the same
layout again with its own extraction, one corner per session. Where the two disagree, a margin in the flow either
hides a miss or buys area for nothing. We measured the gap endpoint by endpoint on both levels, removed the causes
that could be removed, and set the repair margins from what was left.

Method
------

``make timing-correlation LEVEL=..`` runs ``flow/scripts/slack_dump.tcl``, which loads the final database in the
flow's own session (both corners, layout mode of the constraints, the flow's extraction), and writes the worst
setup and hold slack of every endpoint at each corner. ``flow/scripts/correlate.py`` then takes the 20 worst
endpoints of sign-off's functional mode at each corner and check, and lists the flow's slack at the same endpoint.
The gap is sign-off's slack minus the flow's, so a negative gap means the flow was optimistic. The tables of each
run are in ``build/LEVEL/reports/timing_correlation.txt``.

Causes
------

Two causes were found on IHP, and none of any size on ASAP7.

- Sign-off scales the extracted capacitance by corner. Its SPEF files carry ``*C_UNIT 1.12 PF`` at the slow corner
  and ``0.88 PF`` at the fast corner on IHP, and 1 on ASAP7, which has one set of rules. The flow read one nominal
  SPEF at both corners. On the signed-off IHP layout this made the flow read the worst setup path 0.19 ns better
  than sign-off: the held slot vertex net into lane 0 carried 151 fF in the flow and 167 fF at sign-off.
- The technology LEF of IHP gives Via3 no resistance, and the LEF of ASAP7 gives none to any cut. Extraction now
  takes the kit's cut resistances (``via_resistance`` in ``flow/LEVEL/route.tcl``). On IHP this moved the fast-corner
  hold gap from -0.080 ns to -0.026 ns. On ASAP7 it changed no slack at the worst endpoints, since the kit's wire
  settings already reach the extraction there.

``flow/scripts/extract.tcl`` now sets the cut resistances, extracts once, and gives each corner its own copy of the
SPEF with the capacitance unit of that corner (``extraction_scale``). The routing and ECO stages both use it.

A gap of up to 0.1 ns remains at the slow corner of IHP, on the pessimistic side: the flow's extraction gives the
clock and long data nets a few percent more capacitance than sign-off's. It was left alone, because it costs no
sign-off slack.

Gap before and after
--------------------

Worst and mean gap over the 20 worst sign-off endpoints, in ns. The first two columns are the signed-off layouts
of commits 7927fb2 (ASAP7) and 0c5530f (IHP), timed by the flow as it then was, and by the flow with the causes
removed. The last column is the layout of commit 005e890, timed against sign-off run ``timing_005e890`` (sign-off
``--only slack,electrical,clocks``).

=========================  ====================  ====================  ====================
Level, corner, check       old flow              causes removed        commit 005e890
=========================  ====================  ====================  ====================
ASAP7 slow setup           +0.0002 / +0.0059     +0.0002 / +0.0059     +0.0042 / +0.0065
ASAP7 slow hold            -0.0019 / -0.0001     -0.0019 / -0.0001     -0.0021 / -0.0000
ASAP7 fast setup           -0.0008 / +0.0034     -0.0008 / +0.0034     -0.0031 / +0.0041
ASAP7 fast hold            -0.0019 / -0.0006     -0.0019 / -0.0006     -0.0021 / -0.0008
IHP slow setup             -0.1977 / -0.1545     +0.0336 / +0.0523     +0.0522 / +0.0752
IHP slow hold              -0.0167 / -0.0103     -0.0192 / -0.0150     -0.0067 / +0.0093
IHP fast setup             -0.0540 / +0.0287     -0.0248 / +0.0171     -0.0026 / +0.0166
IHP fast hold              -0.0795 / -0.0589     -0.0223 / -0.0141     -0.0071 / -0.0036
=========================  ====================  ====================  ====================

Margins
-------

The ECO margins follow from the remaining gap, so that no sign-off slack rests on less than it.

- ASAP7 hold: the flow read up to 2 ps more than sign-off. The ECO keeps 8 ps back, twice that gap and 4 ps more,
  because flat timing at the chip reads hold inside a block a few picoseconds worse than the block alone.
  Setup keeps 5 ps.
- IHP hold: the flow read up to 0.026 ns more than sign-off on the old layout. The ECO and the repair after the
  clock tree keep 0.06 ns back, twice that.
- IHP setup: the flow now reads setup lower than sign-off, so the 0.2 ns that the ECO kept back for the unscaled
  extraction came down to 0.05 ns.

Sign-off slack
--------------

=============================  ===================  ===================  ===================
Sign-off (ns)                  signed-off layout    commit 943bdc7       commit 005e890
=============================  ===================  ===================  ===================
ASAP7 setup, SS                +0.0592              +0.0430              +0.0507
ASAP7 hold, FF                 +0.0030              +0.0072              +0.0071
IHP setup, slow                +0.0444              +0.1332              +0.2026
IHP hold, fast                 +0.0380              +0.0538              +0.0529
=============================  ===================  ===================  ===================

Commit 943bdc7 is the new extraction, the new margins and the cloning through inverter trees (runs record
"Register cloning"). Commit 005e890 also keeps each lane's clock tree cells inside the lane's region, which took the
IHP leaves off the region edges and gained 0.07 ns of setup there.

What was not done
-----------------

- Shift mode was not correlated; its slack at the shift period is several nanoseconds.
- The gap was measured on the 20 worst endpoints of each list only.
- The gap between placement estimates and sign-off is far larger (0.48 ns on the worst IHP path) and is handled by
  the cloning margin, not by this record.
