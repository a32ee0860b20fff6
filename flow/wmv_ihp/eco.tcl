# ECO
# Times in ns. Repairs on the extracted wires aim at these margins; where nothing misses no cell changes and the wires stay.
set eco_setup_margin 0.1
set eco_hold_margin 0.02
