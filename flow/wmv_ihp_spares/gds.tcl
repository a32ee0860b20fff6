# STREAM OUT
# The platform's layer map file, named in its KLayout technology; the cells keep their own layouts as instances.
set klayout_tech $platform/sg13g2.lyt
set cell_gds [list $platform/gds/sg13g2_stdcell.gds]
set pin_copies {}                        ;# the map draws port shapes on the drawing datatype too
