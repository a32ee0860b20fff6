# ECO
# Times in ps. Repairs on the extracted wires aim at these margins; where nothing misses no cell changes and the wires stay.
set eco_setup_margin 5
set eco_hold_margin 3
