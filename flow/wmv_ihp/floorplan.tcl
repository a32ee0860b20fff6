# OUTLINE
set utilization 0.58
set core_margin {7.68 7.56}              ;# x y, whole sites and rows
set tracks_script $flow_dir/wmv_ihp/tracks.tcl

# TAPS
set tap_distance 0                       ;# the kit's cells carry their own well ties

# PINS
set south_layers {Metal2 Metal4}         ;# alternate west to east
set south_edge_margin 4.0
set west_layer Metal3
set west_pin_start 12.0
set west_pin_pitch 5.04
