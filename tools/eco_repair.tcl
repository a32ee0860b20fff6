# ECO REPAIR
# The layout tool's repair also pads ends that meet hold narrowly and moves cells for shorter wires. On a released
# database an ECO does neither, so both are switched off by its own options.
proc eco_setup_repair {margin} {
  repair_timing -setup -setup_margin $margin -skip_cell_moves
}

proc eco_hold_repair {margin} {
  repair_timing -hold -hold_margin $margin -skip_cell_moves -hold_missed_only
}
