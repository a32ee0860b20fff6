source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source $flow_dir/$level/clock.tcl
source $flow_dir/$level/route.tcl
set cts_dir $::env(CTS_DIR)
read_stage placed
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK TREES
# Both clocks are built from their south pins; gated branches are built under their gates and balanced with the rest.
set options [list -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -apply_ndr none]
if {$clock_buffer_distance > 0} {
  lappend options -distance_between_buffers $clock_buffer_distance
}
if {$clock_cluster_diameter > 0} {
  lappend options -sink_clustering_max_diameter $clock_cluster_diameter
}
if {$clock_sink_buffer ne ""} {
  lappend options -sink_clustering_buffer $clock_sink_buffer
}
# A level that names its clock buffers keeps the tree to them; the others take the builder's choice.
if {[info exists clock_buffers] && $clock_buffers ne ""} {
  lappend options -buf_list $clock_buffers
}
clock_tree_synthesis {*}$options

# GATES WITHOUT A TREE
# The builder leaves a gate that drives few registers wired straight to them. Each such net gets one buffer,
# so that every register is clocked from the tree's own cells.
proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

set block [ord::get_db_block]
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0 || [is_buffer_master [$driver getMaster]]} {
    continue
  }
  incr added
  insert_buffer -net [get_full_name [sta::db_net_to_sta $net]] -buffer_cell $clock_leaf_buffer \
    -buffer_name clkbuf_gate_$added -net_name clknet_gate_$added
  puts "gate [$driver getName]: $sinks registers behind a new buffer"
}

# CLOCK CELLS IN THE LANE REGIONS
# The lane regions keep cells that belong to no group out, so legalisation would move the tree's cells for a lane
# to the region's edge, hundreds of microns from their registers on IHP. A clock cell whose loads all belong to
# one lane joins that lane's group, from the leaves up.
set joined 1
set clock_cells 0
while {$joined > 0} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![is_buffer_master [$inst getMaster]]} {
      continue
    }
    set groups {}
    set clock_net 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set clock_net [expr {[$net getSigType] eq "CLOCK"}]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend groups [[$load getInst] getGroup]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {$clock_net && [llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $inst
      incr joined
      incr clock_cells
    }
  }
}
puts "clock cells joined to lane regions: $clock_cells"

# TRUNK RULE
# Clock nets that drive no register clock pin are trunks: they take double width and spacing.
create_ndr -name clock_trunk {*}$trunk_rule
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta::db_to_sta_pin $iterm] is_register_clock]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [get_full_name [sta::db_net_to_sta $net]]
    incr trunks
  }
}
puts "trunk rule on $trunks nets"
detailed_placement

# PORT BUDGETS FOLLOW THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
refresh_port_budgets
report_clock_tree $report_dir/cts_tree_built.rpt
report_slack_table $report_dir/cts_slack_built.rpt

# REPAIR
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_clock_tree $report_dir/cts_tree.rpt
report_slack_table $report_dir/cts_slack.rpt
report_clock_skew -digits 4 > $report_dir/cts_skew.rpt
report_clock_skew -hold -digits 4 >> $report_dir/cts_skew.rpt
report_clock_latency -digits 4 >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 > $report_dir/cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 >> $report_dir/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> $report_dir/cts_timing.rpt
report_design_area >> $report_dir/cts_timing.rpt

write_stage cts $cts_dir
