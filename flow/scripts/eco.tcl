source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl
source $flow_dir/$level/eco.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)
read_stage routed $::env(ROUTE_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $eco_dir

source $flow_dir/scripts/extract.tcl
proc extract {name} {
  global eco_dir
  extract_wires $eco_dir/$name.spef
  refresh_port_budgets
}

proc limit_misses {} {
  with_output_to_variable report [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
  return [regexp -all -line {\(VIOLATED\)} $report]
}

# MISSES ON EXTRACTED WIRES
extract before
report_slack_table $report_dir/eco_slack_before.rpt
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before the ECO: setup %.4f, hold %.4f, %d limit misses" $setup_worst $hold_worst [limit_misses]]

# Cells as they stand: master, place and nets. Fill is left out, since it is taken up and put back.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# REPAIR
# The repairs keep the limits' margins and aim past the misses; where nothing misses they change no cell.
remove_fillers
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Unchanged cells are locked while the new and resized ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net at a new, resized, moved or removed cell are taken up and routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name]} {
    set same [expr {[lrange [dict get $before $name] 0 1] eq $state}]
    dict unset before $name
    if {$same} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
dict for {name state} $before {
  incr changed
  foreach net [lindex $state 2] {
    dict set touched $net 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: $changed cells changed, [dict size $touched] nets touched, $rewired wires taken up"
global_route -end_incremental

# ROUTE AND FILL AGAIN
if {$changed > 0} {
  file delete $report_dir/eco_drc.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set stream [open $report_dir/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  puts "router violations: $violations"
  if {$antenna_diode ne ""} {
    check_antennas -report_file $report_dir/eco_antennas.rpt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage eco $eco_dir
if {$changed > 0} {
  if {$violations != 0} {
    error "the router leaves $violations violations after the ECO"
  }
  extract after
}

# REPORTS
report_slack_table $report_dir/eco_slack.rpt
report_clock_tree $report_dir/eco_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 > $report_dir/eco_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 >> $report_dir/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> $report_dir/eco_timing.rpt
report_design_area >> $report_dir/eco_timing.rpt
