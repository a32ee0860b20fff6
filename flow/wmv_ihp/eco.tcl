# ECO
# Times in ns. Repairs on the extracted wires aim at these margins; where nothing misses no cell changes and the wires stay.
# With each corner's capacitance scaled as sign-off scales it, the flow's slow-corner setup slack is 0.03 ns or more
# below sign-off's at the worst endpoints, and its hold slack up to 0.026 ns above it. Hold keeps twice that back
# (runs record "Timing correlation of the flow and sign-off").
set eco_setup_margin 0.05
set eco_hold_margin 0.06
