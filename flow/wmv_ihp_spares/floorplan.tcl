# OUTLINE
# The outline is release 1.0's (1413.72 x 706.86 um), because the chip's floorplan already holds the block.
set core_rows 183
set core_sites 2913
set core_margin {7.68 7.56}              ;# x y, whole sites and rows
set tracks_script $flow_dir/wmv_ihp_spares/tracks.tcl

# TAPS
set tap_distance 0                       ;# the kit's cells carry their own well ties

# PINS
set south_layers {Metal2 Metal4}         ;# alternate west to east
set south_edge_margin 4.0
set west_layer Metal3
set west_pin_start 12.0
set west_pin_pitch 5.04
