# ECO REPAIR
# The layout tool's repair also pads ends that meet hold narrowly, moves cells for shorter wires and places a crowded
# die again. On a released database an ECO does none of these, so they are switched off by its own options.
proc eco_setup_repair {margin} {
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again
}

proc eco_hold_repair {margin} {
  repair_timing -hold -hold_margin $margin -skip_cell_moves -skip_placing_again -hold_missed_only
}
