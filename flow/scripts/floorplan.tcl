source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/floorplan.tcl

read_verilog $::env(NETLIST)
link_design wmv
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# OUTLINE
# Core for the utilization of the synthesized netlist with every flop on its scan twin;
# the die is twice as wide as high.
set scan_map [scan_masters]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_map [$master getName]]} {
    set master [$db findMaster [dict get $scan_map [$master getName]]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set site_object [$lib findSite $site]
  }
}
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]
lassign $core_margin margin_x margin_y

# A level that takes another's outline gives its rows and sites.
if {[info exists core_rows]} {
  set rows $core_rows
  set sites $core_sites
} else {
  set core_target [expr {$cell_area / $utilization}]
  set best {}
  for {set rows 1} {$rows * $row_height < 4000} {incr rows} {
    set core_height [expr {$rows * $row_height}]
    set die_height [expr {$core_height + 2 * $margin_y}]
    set sites [expr {int(floor((2 * $die_height - 2 * $margin_x) / $site_width + 1e-6))}]
    set error [expr {abs($rows * $sites * $row_height * $site_width - $core_target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $rows $sites]
    }
  }
  lassign $best - rows sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {2 * $die_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tracks_script

set stream [open $report_dir/floorplan.txt w]
puts $stream [format "cell_area_um2 %.2f" $cell_area]
puts $stream [format "die_um %.3f x %.3f" $die_width $die_height]
puts $stream [format "core_um %.3f x %.3f (%d rows of %d sites)" $core_width $core_height $rows $sites]
puts $stream [format "utilization %.4f" [expr {$cell_area / ($core_width * $core_height)}]]
close $stream

# TAPS
if {$tap_master ne ""} {
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
}

# PINS
# Functional ports on the south edge in the order of the pin-order file, at one pitch,
# alternating between the two vertical layers; scan ports low on the west edge.
proc nearest_track {grid value} {
  set low 0
  set high [expr {[llength $grid] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $grid $middle] < $value} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set below [lindex $grid $low]
  set above [lindex $grid $high]
  return [expr {$value - $below < $above - $value ? $below : $above}]
}

set south_pins {}
set stream [open $flow_dir/pin_order.txt]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line - bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend south_pins "$bus\[$bit\]"
    }
  } elseif {[regexp {^\w+$} $line]} {
    lappend south_pins $line
  } else {
    error "pin order: cannot read '$line'"
  }
}
close $stream

set scan_ports {scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set listed [lsort [concat $south_pins $scan_ports]]
if {$ports ne $listed} {
  error "pin order: ports and list differ"
}

set south_count [llength $south_pins]
set span [expr {$die_width - 2 * $south_edge_margin}]
set pitch [expr {$span / ($south_count - 1)}]
puts [format "south edge: %d pins at %.4f um" $south_count $pitch]
set index 0
foreach name $south_pins {
  set layer [lindex $south_layers [expr {$index % [llength $south_layers]}]]
  set grid [[$block findTrackGrid [[$db getTech] findLayer $layer]] getGridX]
  set x [nearest_track $grid [expr {round(($south_edge_margin + $index * $pitch) * $dbu)}]]
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] 0] -force_to_die_boundary
  incr index
}

set grid [[$block findTrackGrid [[$db getTech] findLayer $west_layer]] getGridY]
set index 0
foreach name $scan_ports {
  set y [nearest_track $grid [expr {round(($west_pin_start + $index * $west_pin_pitch) * $dbu)}]]
  place_pin -pin_name $name -layer $west_layer -location [list 0 [expr {$y / double($dbu)}]] -force_to_die_boundary
  incr index
}

# SCAN SWAP
scan_swap

# POWER GRID
source $flow_dir/$level/pdn.tcl
pdngen

write_stage floorplan
