source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl
source $flow_dir/$level/eco.tcl
if {[file exists $flow_dir/$level/eco_functional.tcl]} {
  source $flow_dir/$level/eco_functional.tcl
}
source $flow_dir/scripts/extract.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ECO_PATCH)

set db [ord::get_db]
set block [ord::get_db_block]

# START STATE
# Every cell of the released layout but the fill, with its master and place. These cells are never moved.
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_cells} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
extract_wires $eco_dir/start.spef
report_slack_table $report_dir/eco_start_slack.rpt

# NEW CELLS
# Fill is taken up and the global router follows every change from here on.
remove_fillers
global_route -start_incremental

# The patch names the new logic's cells and nets. Cone inputs join the nets that the released registers drive.
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] 1
}

set eco_net [dict create]
dict for {patch_net source} $eco_leaves {
  lassign $source kind name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO: no port $name"
    }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: no register $name in the released layout"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_$patch_net]
      $iterm connect $net
    }
  }
  dict set eco_net $patch_net $net
}
dict for {patch_net name} $eco_nets {
  dict set eco_net $patch_net [odb::dbNet_create $block $name]
}

set added {}
foreach {name master connections} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name ($master)"
  }
  foreach {pin patch_net} $connections {
    set net [dict get $eco_net $patch_net]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend added $inst
}

# CHANGED REGISTERS
set dead {}
foreach {name pin patch_net} $eco_registers {
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $eco_net $patch_net]
  if {$old ne "NULL"} {
    lappend dead [$old getName]
  }
}

# SWEEP
# A cell whose outputs reach no input pin and no port is removed, and its input nets are looked at in turn.
proc sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set removed {}
while {[llength $dead]} {
  set net [$block findNet [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$net eq "NULL" || [sinks $net] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL"} {
    if {[$driver isFixed] || [[$driver getMaster] isSequential]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        touch $input
        lappend dead [$input getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "ECO: [llength $added] cells added, [llength $removed] removed"

# PLACEMENT
# Each new cell starts at the mean of its placed neighbours' pins, and the legalizer then finds it free sites
# while every released cell stays locked.
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour isPlaced]} {
          set box [$neighbour getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {![$inst isPlaced]} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

proc lock_released {} {
  global start block
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set locked [lock_released]
detailed_placement
unlock $locked

# ROUTE
# Wires of every net at a new or removed cell are taken up and routed again, the rest stay.
proc route_touched {name} {
  global touched block report_dir antenna_diode antenna_margin
  set rewired 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "ECO $name: [dict size $touched] nets touched, $rewired wires taken up"
  global_route -end_incremental -congestion_report_file $report_dir/eco_${name}_congestion.rpt
  if {$antenna_diode ne ""} {
    set locked [lock_released]
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    unlock $locked
  }
  file delete $report_dir/eco_${name}_drc.rpt
  detailed_route -output_drc $report_dir/eco_${name}_drc.rpt -verbose 1
  set stream [open $report_dir/eco_${name}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  puts "router violations after $name: $violations"
  if {$violations != 0} {
    error "the router leaves $violations violations after the ECO's $name"
  }
  if {$antenna_diode ne ""} {
    check_antennas -report_file $report_dir/eco_${name}_antennas.rpt
  }
}
route_touched patch
write_db $eco_dir/patched.odb

# REPAIR ON EXTRACTED WIRES
# Released cells are held as they are, so repairs can only add buffers or size the new cells.
extract_wires $eco_dir/patched.spef
report_slack_table $report_dir/eco_patched_slack.rpt
set held {}
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched [dict create]
# The repair hook keeps released cells in place and pads no hold end that already meets the margin.
source $::env(ECO_REPAIR_HOOK)
# Released cells stay locked through the repairs, whose own legalizing would otherwise shift them by a site.
global_route -start_incremental
set locked [lock_released]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
eco_setup_repair $eco_setup_margin
eco_hold_repair $eco_hold_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
detailed_placement
unlock $locked
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr repaired
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}
puts "ECO repair: $repaired cells new or changed"
if {$repaired > 0} {
  route_touched repair
} else {
  global_route -end_incremental
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def

# REPORTS
extract_wires $eco_dir/after.spef
report_slack_table $report_dir/eco_slack.rpt
report_clock_tree $report_dir/eco_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 > $report_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 >> $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> $report_dir/eco_timing.rpt
report_design_area >> $report_dir/eco_timing.rpt

# CHANGE COUNT
set moved 0
set gone 0
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
  } elseif {[lindex $state 1] ne [$inst getLocation]} {
    incr moved
  }
}
set stream [open $report_dir/eco_changes.txt w]
puts $stream "cells added by the patch: [llength $added]"
puts $stream "cells removed by the sweep: [llength $removed]"
puts $stream "cells added by repair: $repaired"
puts $stream "released cells moved: $moved"
puts $stream "released cells removed: $gone"
foreach name [lsort $removed] {
  puts $stream "removed: $name"
}
close $stream
if {$moved > 0} {
  error "ECO: $moved released cells moved"
}
