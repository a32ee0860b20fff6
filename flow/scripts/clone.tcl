source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/place.tcl
read_stage gp
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set period [get_property [get_clocks clk] period]

proc is_buffer {master} {
  global buffer_of
  set name [$master getName]
  if {![info exists buffer_of($name)]} {
    set cell [lindex [get_lib_cells */$name] 0]
    set buffer_of($name) [expr {$cell ne "" && [get_property $cell is_buffer]}]
  }
  return $buffer_of($name)
}

# Sinks behind the buffers of a net; the buffers are gathered for removal.
proc leaf_loads {net buffers_name} {
  global scan_pins
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer [$inst getMaster]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[leaf_loads [$output getNet] buffers]
        }
      }
    } elseif {[[$iterm getMTerm] getName] ne [dict get $scan_pins input] || ![is_scan_flop $inst]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Groups of loads by k-means, seeded by cutting the loads into equal runs along the longer side.
proc cluster_loads {loads count} {
  set points [lmap iterm $loads {list $iterm {*}[iterm_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set total [llength $points]
  set assignment {}
  for {set index 0} {$index < $total} {incr index} {
    lappend assignment [expr {$index * $count / $total}]
  }
  for {set round 0} {$round < 10} {incr round} {
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
      set sx 0.0; set sy 0.0; set n 0
      foreach point $points member $assignment {
        if {$member == $group} {
          set sx [expr {$sx + [lindex $point 1]}]; set sy [expr {$sy + [lindex $point 2]}]; incr n
        }
      }
      lappend centres [expr {$n ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : {1e18 1e18}}]
    }
    set assignment [lmap point $points {
      set best 0
      set best_distance 1e30
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      set best
    }]
  }
  set groups {}
  for {set group 0} {$group < $count} {incr group} {
    set members {}
    foreach point $points member $assignment {
      if {$member == $group} {
        lappend members [lindex $point 0]
      }
    }
    if {[llength $members] > 0} {
      lappend groups $members
    }
  }
  return $groups
}

proc box_span {iterms} {
  set xs {}; set ys {}
  foreach iterm $iterms {
    lassign [iterm_point $iterm] x y
    lappend xs $x; lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# CANDIDATES
# Registers whose loads are many and far apart, on paths within the margin of the period.
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || ![is_scan_flop $inst]} {
    continue
  }
  foreach pin [dict get $scan_pins outputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]] > 0} {
      continue
    }
    set buffers {}
    set loads [leaf_loads [$iterm getNet] buffers]
    if {[llength $loads] < $clone_min_fanout || [box_span $loads] < $clone_min_span} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack > $clone_slack_margin * $period} {
      continue
    }
    lappend candidates [list $inst $pin $slack [llength $loads] $buffers]
  }
}
puts "cloning: [llength $candidates] registers"

# COPIES
set table [open $report_dir/clone_list.txt w]
set copy_index 0
foreach candidate [lsort -real -index 2 $candidates] {
  lassign $candidate inst pin slack fanout buffers
  set iterm [$inst findITerm $pin]
  if {[llength $buffers] > 0} {
    remove_buffers {*}[lmap buffer $buffers {get_full_name [sta::db_inst_to_sta $buffer]}]
  }
  set loads [leaf_loads [$iterm getNet] buffers]
  set count [expr {min($clone_max_copies, max(2, int(ceil([llength $loads] / double($clone_loads_per_copy)))))}]
  set groups [cluster_loads $loads $count]

  # the register keeps the group nearest to it
  lassign [flop_center $inst] x0 y0
  set groups [lsort -real -index 0 [lmap group $groups {
    set sx 0.0; set sy 0.0
    foreach load $group { lassign [iterm_point $load] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
    set n [llength $group]
    list [expr {abs($sx / $n - $x0) + abs($sy / $n - $y0)}] [expr {$sx / $n}] [expr {$sy / $n}] $group
  }]]
  set copies {}
  foreach group [lrange $groups 1 end] {
    lassign $group - cx cy members
    set name "[$inst getName]_copy[incr copy_index]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach original [$inst getITerms] {
      set mterm [[$original getMTerm] getName]
      if {[$original isInputSignal] && $mterm ne [dict get $scan_pins input] && [$original getNet] ne "NULL"} {
        [$copy findITerm $mterm] connect [$original getNet]
      }
    }
    set net [odb::dbNet_create $block "${name}_out"]
    [$copy findITerm $pin] connect $net
    foreach load $members {
      $load disconnect
      $load connect $net
    }
    # two thirds of the way from the register to its loads
    $copy setLocation [expr {int($x0 + 2 * ($cx - $x0) / 3)}] [expr {int($y0 + 2 * ($cy - $y0) / 3)}]
    $copy setPlacementStatus PLACED
    lappend copies $name
  }
  puts $table [list [$inst getName] $pin $fanout $slack $copies]
}
close $table
global_connect

# SCAN STITCHING AGAIN
scan_stitch $report_dir/scan_chains.txt

write_stage clone
