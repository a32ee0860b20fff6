# ECO
# Times in ns. Repairs on the extracted wires aim at these margins. They hold back what the GDS metal fill takes,
# which neither the flow's nor sign-off's extraction sees: release 1.0's margins (0.05 and 0.06) plus the fill's
# measured cost on that layout, 0.21 ns of slow-corner setup and 0.04 ns of fast-corner hold at the worst endpoints
# (runs record "Metal fill in IHP timing").
set eco_setup_margin 0.25
set eco_hold_margin 0.10
