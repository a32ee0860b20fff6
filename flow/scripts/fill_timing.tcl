source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl
set ::clock_tree_built 1
read_stage wmv $::env(FINAL_DIR)
source $flow_dir/scripts/extract.tcl
source $flow_dir/scripts/fill_wires.tcl
set work_dir $::env(FILL_TIMING_DIR)
set mode $::env(SIGNOFF_MODE)

# Worst slack and its endpoint at each corner and check.
proc worst_slacks {} {
  set result {}
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set ends [sta::find_timing_paths -path_delay $delay -corner [sta::find_corner $corner] \
        -group_path_count 1 -endpoint_path_count 1]
      set slack 1e30
      set endpoint ""
      foreach end $ends {
        set value [sta::time_sta_ui [$end slack]]
        if {$value < $slack} {
          set slack $value
          set endpoint [get_full_name [$end pin]]
        }
      }
      if {$endpoint eq ""} {
        error "no $check path at the $corner corner"
      }
      dict set result $corner $check [list $slack $endpoint]
    }
  }
  return $result
}

# WITHOUT FILL
extract_wires $work_dir/${mode}_bare.spef
set bare [worst_slacks]

# WITH FILL
read_fill_wires $work_dir/fill_shapes.txt

# The scratch DEF lets sign-off's timing read the same fill.
if {[info exists ::env(FILL_DEF)] && $::env(FILL_DEF) ne ""} {
  write_def $::env(FILL_DEF)
}

extract_wires $work_dir/${mode}_fill.spef
set filled [worst_slacks]
compare_fill_capacitance $work_dir/${mode}_bare.spef $work_dir/${mode}_fill.spef

# REPORT
set stream [open $work_dir/${mode}_slack.tsv w]
puts $stream [join {mode corner check without_fill with_fill change endpoint_without endpoint_with} \t]
foreach corner {slow fast} {
  foreach check {setup hold} {
    lassign [dict get $bare $corner $check] before before_end
    lassign [dict get $filled $corner $check] after after_end
    puts [format "FILL_TIMING %-5s %-4s %-5s without fill %8.4f  with fill %8.4f  change %+7.4f  %s" \
      $mode $corner $check $before $after [expr {$after - $before}] $after_end]
    puts $stream [join [list $mode $corner $check [format %.4f $before] [format %.4f $after] \
      [format %+.4f [expr {$after - $before}]] $before_end $after_end] \t]
  }
}
close $stream
