# CLOCK TREE
# Times in ps. Clock wires are priced on M5, whose resistance is a third of the platform's clock estimate.
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 45                    ;# slow corner, under the typical-corner limit of 60
set clock_cluster_size 32
set clock_cluster_diameter 0             ;# the builder's own
set clock_sink_buffer {}
set clock_buffer_distance 0              ;# the builder's own
set clock_leaf_buffer BUFx6f_ASAP7_75t_L
# The grade builds its tree from LVT buffers alone (SLVT plan: no SLVT clock cells).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set trunk_rule {-width *2 -spacing *2}

# REPAIR AFTER THE TREE
set setup_margin 10
set hold_margin 5
