# STREAM OUT
# The platform's layer map in its KLayout technology; the cells keep their own layouts as instances.
set klayout_tech $platform/KLayout/asap7.lyt
set cell_gds {}
foreach flavour {R L SL} {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
# The map puts port shapes on the pin datatype alone: they are copied to the drawing datatype, so that
# wires of the level above meet metal there.
set pin_copies {30/251 30/0 40/251 40/0 50/251 50/0}
