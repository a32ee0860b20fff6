# GLOBAL PLACEMENT
set place_density 0.66

# CLONING
set clone_min_fanout 12
set clone_min_span 250.0                 ;# um, half perimeter of the loads' box
set clone_loads_per_copy 32
set clone_max_copies 4
set clone_inverter sg13g2_inv_4  ;# drives a group's loads that sat behind an inverter
set clone_slack_margin 0.12              ;# share of the clock period, above the gap between placed and signed-off slack

# LANE REGIONS
# Columns in shares of the core, lane 0 on the west, above the band of input registers.
set lane_regions {
  {g_lane\[0\]} {0.0 0.1 0.285 1.0}
  {g_lane\[1\]} {0.715 0.1 1.0 1.0}
}
