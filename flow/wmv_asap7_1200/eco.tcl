# ECO
# Times in ps. Repairs on the extracted wires aim at these margins; where nothing misses no cell changes and the wires stay.
# The flow read hold up to 1.9 ps more optimistic than sign-off at the worst endpoints (runs record "Timing
# correlation of the flow and sign-off"). Hold keeps twice that back, and 4 ps more because flat timing at the
# chip reads hold inside a block a few picoseconds worse than the block alone.
set eco_setup_margin 5
set eco_hold_margin 8
