# ECO
# Times in ps. Repairs on the extracted wires aim at these margins; where nothing misses no cell changes and the wires stay.
# The flow's extraction read hold up to 1.9 ps more optimistic than sign-off at the worst endpoints, so hold keeps
# twice that back (runs record "Timing correlation of the flow and sign-off").
set eco_setup_margin 5
set eco_hold_margin 5
