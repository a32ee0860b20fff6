source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl
set ::clock_tree_built 1
read_stage wmv $::env(FINAL_DIR)
source $flow_dir/scripts/extract.tcl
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

# Sum of the nets' capacitance in a SPEF, in its own unit.
proc total_capacitance {spef} {
  set stream [open $spef]
  set total 0.0
  set nets 0
  while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set total [expr {$total + [lindex $line 2]}]
      incr nets
    }
  }
  close $stream
  return [list $total $nets]
}

# WITHOUT FILL
extract_wires $work_dir/${mode}_bare.spef
set bare [worst_slacks]
lassign [total_capacitance $work_dir/${mode}_bare.spef] bare_cap bare_nets

# FILL AS A GROUNDED NET
# The extractor leaves out fill objects, whether read from the DEF's FILLS or made in the database, and counts
# the special wires of supply nets. The fill is therefore read in as wires of a ground net of its own. A grounded
# shape adds at least as much capacitance as the same shape floating, so the result bounds the fill's effect.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set fill_net [odb::dbNet_create $block metal_fill]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set stream [open $work_dir/fill_shapes.txt]
set boxes [dict create]
while {[gets $stream line] >= 0} {
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "fill on $name, which the technology does not have"
  }
  set box {}
  foreach value [list $x1 $y1 $x2 $y2] {
    lappend box [expr {round($value * $dbu)}]
  }
  # A special wire with odd sides in both directions can't be written to DEF, so such a box gives up one unit.
  lassign $box x1 y1 x2 y2
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    incr x2 -1
  }
  odb::dbSBox_create $fill_wire $layer $x1 $y1 $x2 $y2 FILLWIRE
  dict incr boxes $name
}
close $stream
dict for {name count} $boxes {
  puts "fill boxes on $name: $count"
}

# The scratch DEF lets sign-off's timing read the same fill.
if {[info exists ::env(FILL_DEF)] && $::env(FILL_DEF) ne ""} {
  write_def $::env(FILL_DEF)
}

extract_wires $work_dir/${mode}_fill.spef
set filled [worst_slacks]
lassign [total_capacitance $work_dir/${mode}_fill.spef] fill_cap fill_nets

# A fill that the extraction did not see would show as no change at all, and pass for a harmless one.
if {$fill_nets != $bare_nets || $fill_cap <= $bare_cap} {
  error "with fill the extraction gives $fill_nets nets and $fill_cap of capacitance,\
    without it $bare_nets nets and $bare_cap"
}
puts [format "net capacitance, nominal SPEF: %.2f without fill, %.2f with it (%+.2f%%)" \
  $bare_cap $fill_cap [expr {100.0 * ($fill_cap - $bare_cap) / $bare_cap}]]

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
