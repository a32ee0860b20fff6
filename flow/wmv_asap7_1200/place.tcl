# GLOBAL PLACEMENT
set place_density 0.68

# CLONING
set clone_min_fanout 12
set clone_min_span 25.0                  ;# um, half perimeter of the loads' box
set clone_loads_per_copy 32
set clone_max_copies 4
set clone_inverter INVx4_ASAP7_75t_L  ;# drives a group's loads that sat behind an inverter
set clone_slack_margin 0.05              ;# share of the clock period

# LANE REGIONS
# Columns in shares of the core, lane 0 on the west, above the band of input registers.
set lane_regions {
  {g_lane\[0\]} {0.0 0.08 0.285 1.0}
  {g_lane\[1\]} {0.715 0.08 1.0 1.0}
}
