set level $::env(LEVEL)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$level/setup.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and regions only: the grid and the stacks under it hide the placement. A routed picture names the
# layers that it hides in HIDDEN_LAYERS (the supply straps).
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  if {[info exists ::env(HIDDEN_LAYERS)] && [$layer getName] ni $::env(HIDDEN_LAYERS)} {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
lappend options -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Pins false}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
