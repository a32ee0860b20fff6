source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl
source $::env(ECO_PATCH)
source $flow_dir/scripts/eco_hold.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Only the patch's nets are routed, on the layers between these, so that the rest of the stack keeps its masks.
set eco_bottom_layer Metal2
set eco_top_layer Metal4

# The router crashes on a database read back from .odb once nets are made special, so this session starts from
# the released DEF.
read_def $::env(ECO_START_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# PATCH
# Connections only: every cell keeps its master and place.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach {old new} $eco_renames {
  set net [$block findNet $old]
  if {$net eq "NULL"} {
    error "ECO: no net $old to rename"
  }
  $net rename $new
}
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach {inst_name pin net_name} $eco_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "ECO: cannot connect $inst_name/$pin to $net_name"
  }
  $iterm disconnect
  $iterm connect $net
}

# A changed net loses its wires and is routed again whole.
set changed {}
foreach name $eco_changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no changed net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $net
}
puts "ECO: [llength $changed] nets to route"
set stream [open $eco_dir/changed_nets.txt w]
puts $stream [join $eco_changed_nets \n]
close $stream
write_def $eco_dir/patched.def

# HELD WIRING
set held [hold_wiring $eco_changed_nets]
puts "ECO: [llength $held] nets held as special wiring"

# ROUTE
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/eco_metal_congestion.rpt
# Access vias keep their Metal1 inside the cells' pins, so that Metal1 itself does not change.
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -via_in_pin_bottom_layer Metal1 -via_in_pin_top_layer Metal1 \
  -output_drc $report_dir/eco_metal_drc.rpt -verbose 1
set stream [open $report_dir/eco_metal_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "ECO: router violations $violations"
if {$violations != 0} {
  error "the router leaves $violations violations on the patch's nets"
}
check_antennas -report_file $report_dir/eco_metal_antennas.rpt

# No cell may have moved or changed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "ECO: cell $name was added, moved or changed"
  }
}

# Only the patch's routing leaves this session: the held nets give up their special copies, and the patched DEF
# takes the routed nets in.
release_wiring $held
write_def $eco_dir/routed_scratch.def
