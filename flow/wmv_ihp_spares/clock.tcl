# CLOCK TREE
# Times in ns. The library's fanout limit of 8 holds on clock nets too, so no cluster is larger. A gated group
# is spread thinly over its lane column, so a cluster of eight can span hundreds of microns: its span is capped
# and an inverter of size 8 drives it, which keeps every clock pin under the slew limit at the slow corner.
set clock_wire_layer {}
set clock_max_skew 0.08
set clock_max_slew 0.12                  ;# slow corner, under the typical-corner limit of 0.15
set clock_cluster_size 8
set clock_cluster_diameter 120           ;# um
set clock_sink_buffer sg13g2_inv_8
set clock_buffer_distance 150            ;# um, repeaters along the trunks across the die
set clock_leaf_buffer sg13g2_buf_4
set trunk_rule {-width *2 -spacing *2}

# REPAIR AFTER THE TREE
set setup_margin 0.15
set hold_margin 0.06
