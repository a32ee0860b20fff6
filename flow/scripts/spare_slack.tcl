source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl
set ::clock_tree_built 1
read_stage wmv $::env(FINAL_DIR)
source $flow_dir/scripts/extract.tcl
source $flow_dir/scripts/fill_wires.tcl
set work_dir $::env(SLACK_DIR)

# WIRES AND METAL FILL
# The fill of the final GDS goes in as for the fill timing, and the extraction without it shows that it was seen.
extract_wires $work_dir/final.spef
read_fill_wires $::env(FILL_SHAPES)
extract_wires $work_dir/final_fill.spef
compare_fill_capacitance $work_dir/final.spef $work_dir/final_fill.spef
refresh_port_budgets

# A spare flop whose data pin has left its tie is in use, and is counted with the unit that its output net names.
proc spare_flop_unit {name} {
  global scan_pins
  set inst [[ord::get_db_block] findInst $name]
  set data [$inst findITerm [dict get $scan_pins data]]
  if {$data eq "NULL" || [$data getNet] eq "NULL" || [regexp {^spare_\d+_(low|high)$} [[$data getNet] getName]]} {
    return ""
  }
  set output [$inst findITerm [lindex [dict get $scan_pins outputs] 0]]
  if {[$output getNet] eq "NULL"} {
    return ""
  }
  return [[$output getNet] getName]
}

# WORST SETUP SLACK BY UNIT
# Units are named as in unit_slack.tcl: the first part of an endpoint's instance name, "top" for the top level and
# its ports. Free spares belong to no unit.
set cost $::env(SPARE_COST_NS)
set worst [dict create]
set below [dict create]
set ends [sta::find_timing_paths -path_delay max -corner [sta::find_corner slow] -group_path_count 100000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach end $ends {
  set pin [$end pin]
  set slack [sta::time_sta_ui [$end slack]]
  set name [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
  if {[string match spare_* $name]} {
    set name [spare_flop_unit $name]
    if {$name eq ""} {
      continue
    }
  }
  set dot [string first . $name]
  set unit [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
  if {$slack < $cost} {
    dict incr below $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name $pin]]
  }
}
if {[dict size $worst] == 0} {
  error "no setup endpoint at the slow corner"
}

set level_name [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : $level}]
set stream [open $::env(SPARE_SLACK) w]
puts $stream [format "# make spare-inventory LEVEL=%s: units whose worst setup slack is below %.2f ns, the cost of one inserted spare (slow corner, functional mode, final layout with extracted wires and its GDS metal fill as grounded wires)" $level_name $cost]
puts $stream [format "%-16s %14s %20s  %s" unit worst_slack_ns endpoints_below_cost worst_endpoint]
set units 0
foreach item [lsort -real -index 1 [lmap unit [dict keys $worst] {list $unit [lindex [dict get $worst $unit] 0]}]] {
  lassign $item unit slack
  if {$slack < $cost} {
    puts $stream [format "%-16s %14.3f %20d  %s" $unit $slack [dict get $below $unit] [lindex [dict get $worst $unit] 1]]
    incr units
  }
}
puts $stream "# $units of [dict size $worst] units below [format %.2f $cost] ns"
close $stream
