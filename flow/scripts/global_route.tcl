source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl
set ::clock_tree_built 1
read_stage cts $::env(CTS_DIR)
set route_dir $::env(ROUTE_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the route fails on overflow, and detailed routing does not start.
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
refresh_port_budgets
report_slack_table $report_dir/grt_slack_routed.rpt

# REPAIR ON THE GLOBAL ROUTES
global_route -start_incremental
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repaired.rpt

# ANTENNAS
if {$antenna_diode ne ""} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  check_placement -verbose
  check_antennas -report_file $report_dir/grt_antennas.rpt
}
global_connect

# REPORTS
estimate_parasitics -global_routing
report_slack_table $report_dir/grt_slack.rpt
report_clock_tree $report_dir/grt_tree.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 > $report_dir/grt_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 >> $report_dir/grt_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> $report_dir/grt_timing.rpt
report_design_area >> $report_dir/grt_timing.rpt

write_stage grt $route_dir

# Detailed routing starts only from timing that is nearly met.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $grt_setup_floor} {
  error [format "setup slack %.4f at global route is below %.4f" $worst $grt_setup_floor]
}
