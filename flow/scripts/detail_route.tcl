source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl
set ::clock_tree_built 1
set route_dir $::env(ROUTE_DIR)
read_stage grt $route_dir
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETAILED ROUTE
file delete $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
set stream [open $report_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "router violations: $violations"
if {$antenna_diode ne ""} {
  check_antennas -report_file $report_dir/route_antennas.rpt
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage routed $route_dir

# TIMING ON EXTRACTED WIRES
# The database is written first, because extraction drops the router's patches.
source $flow_dir/scripts/extract.tcl
extract_wires $route_dir/routed.spef
refresh_port_budgets
report_slack_table $report_dir/route_slack.rpt
report_clock_tree $report_dir/route_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 > $report_dir/route_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 >> $report_dir/route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> $report_dir/route_timing.rpt
report_design_area >> $report_dir/route_timing.rpt

if {$violations != 0} {
  error "the router leaves $violations violations"
}
