source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/place.tcl
read_stage floorplan
set block [ord::get_db_block]

# LANE REGIONS
# A lane takes its registers and the logic that feeds only them. Its column starts above the band of input
# registers, because the placer keeps other cells out of a region.
proc fanin_cone {prefix} {
  set cells [dict create]
  set todo {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
      dict set cells $inst 1
      lappend todo $inst
    }
  }
  while {[llength $todo] > 0} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$input getNet] getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [$source findITerm CLK] eq "NULL" && ![dict exists $cells $source]} {
          dict set cells $source 1
          lappend todo $source
        }
      }
    }
  }
  return [dict keys $cells]
}

set core [$block getCoreArea]
set owner [dict create]
foreach {prefix box} $lane_regions {
  foreach inst [fanin_cone $prefix] {
    dict lappend owner $inst $prefix
  }
}
foreach {prefix box} $lane_regions {
  set name [string map {\\ {} [ {} ] {}} $prefix]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region \
    [expr {int([$core xMin] + $x0 * [$core dx])}] [expr {int([$core yMin] + $y0 * [$core dy])}] \
    [expr {int([$core xMin] + $x1 * [$core dx])}] [expr {int([$core yMin] + $y1 * [$core dy])}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  set area 0.0
  dict for {inst prefixes} $owner {
    if {$prefixes eq [list $prefix]} {
      $group addInst $inst
      incr members
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  puts [format "region %s: %d cells, %.1f%% full" $name $members \
    [expr {100 * $area / (($x1 - $x0) * [$core dx] * ($y1 - $y0) * [$core dy])}]]
}

# GLOBAL PLACEMENT
# The fixed pins draw the input registers south under their buses.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
if {[info exists spare_grid]} {
  source $flow_dir/scripts/spares.tcl
  insert_spares $report_dir/spares_placed.csv $report_dir/spares_gp.txt
}

# SCAN STITCHING
scan_stitch $report_dir/scan_chains_gp.txt
global_connect

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $report_dir/gp_timing.rpt
report_tns -digits 3 >> $report_dir/gp_timing.rpt
report_wns -digits 3 >> $report_dir/gp_timing.rpt

# CHECKS FOR CI
# Unconstrained endpoints and constraints that match nothing are read from the log by the make rule.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

write_stage gp
write_verilog -remove_cells $tap_master $place_dir/gp.v
