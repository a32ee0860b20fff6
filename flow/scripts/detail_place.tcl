source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/place.tcl
read_stage clone
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port meets a buffer of its own. The buffers are kept through later repairs, which would
# otherwise remove some and leave the port wired straight to logic.
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell $buffer_master
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# REPAIR AT THE SLOW CORNER
# Both corners are loaded, so sizing keeps the fast corner's limits too.
repair_design
foreach pin $tie_pins {
  repair_tie_fanout [lindex [get_lib_pins */$pin] 0]
}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

# PLACED TIMING
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3 > $report_dir/placed_timing.rpt
report_tns -digits 3 >> $report_dir/placed_timing.rpt
report_wns -digits 3 >> $report_dir/placed_timing.rpt
report_design_area >> $report_dir/placed_timing.rpt

# CLONE TABLE
# Slack in ns at the slow corner, worst over the register and its copies.
set to_ns [expr {[sta::time_ui_sta 1.0] / 1e-9}]
set block [ord::get_db_block]
set source [open $report_dir/clone_list.txt]
set table [open $report_dir/clone_table.csv w]
puts $table "register,fanout,copies,slack_before_ns,slack_after_ns"
foreach line [split [string trim [read $source]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line register pin fanout before copies
  set after 1e30
  foreach name [concat [list $register] $copies] {
    set iterm [[$block findInst $name] findITerm $pin]
    set after [expr {min($after, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
  }
  set name [get_full_name [sta::db_inst_to_sta [$block findInst $register]]]
  puts $table [format "%s,%d,%d,%.3f,%.3f" $name $fanout [llength $copies] [expr {$before * $to_ns}] [expr {$after * $to_ns}]]
}
close $source
close $table

write_stage placed
write_verilog -remove_cells $tap_master $place_dir/placed.v

# CONGESTION
# A trial global route of the placed design, for the report only; the database is already written.
global_route -verbose -allow_congestion -congestion_report_file $report_dir/placed_congestion.rpt
