# ECO
# Times in ns. Repairs on the extracted wires aim at these margins; where nothing misses no cell changes and the wires stay.
# Sign-off's slow corner takes the extracted capacitance times 1.12 and read the worst setup path 0.14 ns below
# this session's nominal extraction, so setup keeps 0.2 ns back.
set eco_setup_margin 0.2
set eco_hold_margin 0.02
