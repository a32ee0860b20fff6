# FUNCTIONAL ECO
# Times in ns. The released margins of eco.tcl plus what the GDS metal fill takes, which neither the flow's nor
# sign-off's extraction sees. With the fill read in as a grounded net, the flow lost 0.21 ns of slow-corner setup and
# 0.04 ns of fast-corner hold at the worst endpoints (runs record "Metal fill in IHP timing").
set eco_setup_margin 0.25
set eco_hold_margin 0.10
