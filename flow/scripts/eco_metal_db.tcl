source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source $flow_dir/$level/route.tcl
source $flow_dir/scripts/extract.tcl
set ::clock_tree_built 1
set eco_dir $::env(ECO_DIR)

# PATCHED DATABASE
read_def $eco_dir/eco_spliced.def
read_constraints
write_db $eco_dir/eco.odb
write_def $eco_dir/eco.def
check_antennas -report_file $report_dir/eco_antennas.rpt

# TIMING WITH WIRES
extract_wires $eco_dir/eco.spef
refresh_port_budgets
report_slack_table $report_dir/eco_slack.rpt
set stream [open $::env(ECO_ENDPOINTS)]
set endpoints {}
foreach line [split [read $stream] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend endpoints $line
  }
}
close $stream
set stream [open $report_dir/eco_endpoints.rpt w]
puts $stream [format "%-60s %10s %10s" endpoint setup_ns hold_ns]
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    error "ECO: no endpoint $endpoint"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $stream [format "%-60s %10.4f %10.4f" $endpoint $setup $hold]
}
close $stream
