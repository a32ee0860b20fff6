# OUTLINE
set utilization 0.58
set core_margin {1.08 1.08}              ;# x y, whole sites and rows
set tracks_script $platform/openRoad/make_tracks.tcl

# TAPS
set tap_distance 25

# PINS
set south_layers {M5 M3}                 ;# alternate west to east
set south_edge_margin 0.5
set west_layer M4
set west_pin_start 1.5
set west_pin_pitch 0.576
