source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl
set ::clock_tree_built 1
read_stage wmv $::env(FINAL_DIR)
source $flow_dir/scripts/extract.tcl
extract_wires $::env(SLACK_DIR)/final.spef
refresh_port_budgets

# WORST SETUP SLACK BY UNIT
# Units are named as in unit_slack.tcl: the first part of an endpoint's instance name, "top" for the top level and
# its ports. Spare flops belong to no unit.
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
    continue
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

set stream [open $::env(SPARE_SLACK) w]
puts $stream [format "# make spare-inventory LEVEL=%s: units whose worst setup slack is below %.2f ns, the cost of one inserted spare (slow corner, functional mode, final layout with extracted wires, no metal fill)" $level $cost]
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
