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

# SPARE CELLS
# Groups on a regular grid over the core, placed after the first global placement. Gates take drive 2 where the kit
# has one. Each group ties its own inputs; its flop is a scan flop on clk with its reset held off.
set spare_grid {10 5}                    ;# columns rows
set spare_south_band 0.1                 ;# share of the core's height kept for the input registers
set spare_gates {
  nand2 sg13g2_nand2_2
  nor2 sg13g2_nor2_2
  inv sg13g2_inv_2
  a21oi sg13g2_a21oi_2
  a22oi sg13g2_a22oi_1
  o21ai sg13g2_o21ai_1
  mux2 sg13g2_mux2_2
  xor2 sg13g2_xor2_1
  xnor2 sg13g2_xnor2_1
}
set spare_buffer sg13g2_buf_8
set spare_diode sg13g2_antennanp
set spare_tie_high {sg13g2_tiehi L_HI}
set spare_tie_low {sg13g2_tielo L_LO}
set spare_flop sg13g2_sdfrbp_1
set spare_flop_high {RESET_B}            ;# tied inactive
set spare_cfg_flops 2                    ;# one each in the groups nearest the cfg_clk registers
