source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl
set ::clock_tree_built 1
read_stage wmv $::env(FINAL_DIR)
source $flow_dir/scripts/extract.tcl
extract_wires $::env(SLACK_DIR)/final.spef
refresh_port_budgets

# ENDPOINT SLACK BY CORNER
# Every endpoint's worst setup and hold slack at each corner, as the flow's own repairs see them.
set stream [open $::env(SLACK_DIR)/flow_slack.tsv w]
foreach corner {slow fast} {
  foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -corner [sta::find_corner $corner] \
      -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      puts $stream [join [list $corner $side [format %.6f [sta::time_sta_ui [$end slack]]] \
        [get_full_name [$end pin]]] \t]
    }
  }
}
close $stream
puts "endpoint slacks written"
