source [file join [file dirname [info script]] load.tcl]
set stage $::env(SLACK_STAGE)
set stage_dir $::env(SLACK_STAGE_DIR)
read_stage $stage $stage_dir
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(SLACK_PROPAGATED)] && $::env(SLACK_PROPAGATED)} {
  set ::clock_tree_built 1
  read_constraints
}
estimate_parasitics -placement

# ENDPOINTS BY UNIT
# A register's unit is the first part of its name; registers of the top level form the unit "top".
set block [ord::get_db_block]
set worst [dict create]
set failing [dict create]
set endpoints [dict create]
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set dot [string first . $name]
  set unit [string map {\\ {}} [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]]
  set pin [sta::db_to_sta_pin $data]
  set slack [get_property $pin slack_max]
  dict incr endpoints $unit
  if {$slack < 0} {
    dict incr failing $unit
  }
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name $pin]]
  }
}

# SLVT SHARE
# Logic cells only: taps and fillers aside.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $tap_master $master] || [string match FILLER* $master]} {
    continue
  }
  incr cells
  if {[string match $slvt_pattern $master]} {
    incr slvt
  }
}

set report [open $report_dir/${stage}_units.rpt w]
puts $report "stage $stage, slow corner, placement parasitics"
puts $report [format "worst setup slack %.1f ps, total negative %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $report ""
puts $report [format "%-16s %9s %9s %10s  %s" unit registers failing worst_ps endpoint]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack pin
  set fail [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $report [format "%-16s %9d %9d %10.1f  %s" $unit [dict get $endpoints $unit] $fail $slack $pin]
}
puts $report ""
close $report
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack pin
  report_checks -to [get_pins $pin] -path_delay max -corner slow -format full -digits 1 -fields {fanout} \
    >> $report_dir/${stage}_units.rpt
}
