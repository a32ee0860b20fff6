source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/place.tcl
read_stage gp
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]
set period [get_property [get_clocks clk] period]

proc cell_kind {master} {
  global kind_of
  set name [$master getName]
  if {![info exists kind_of($name)]} {
    set cell [lindex [get_lib_cells */$name] 0]
    set kind_of($name) other
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind_of($name) buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind_of($name) inverter
    }
  }
  return $kind_of($name)
}

# Sinks behind the buffers and inverters of a net, each with the number of inversions on its way (0 or 1);
# the buffers and inverters are gathered, since the copies take over their loads.
proc leaf_loads {net tree_name {parity 0}} {
  global scan_pins
  upvar $tree_name tree
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind ne "other" && ![$inst isDoNotTouch]} {
      lappend tree $inst
      set flip [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {[llength [[$output getNet] getBTerms]] > 0} {
            return {}
          }
          lappend loads {*}[leaf_loads [$output getNet] tree $flip]
        }
      }
    } elseif {[[$iterm getMTerm] getName] ne [dict get $scan_pins input] || ![is_scan_flop $inst]} {
      lappend loads [list $iterm $parity]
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
  # Synchronizer stages are never copied, because parallel copies of a second stage can resolve one
  # metastable first stage differently in the same cycle.
  if {[string match {*_sync.stage_*} [$inst getName]]} {
    continue
  }
  foreach pin [dict get $scan_pins outputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]] > 0} {
      continue
    }
    set tree {}
    set loads [leaf_loads [$iterm getNet] tree]
    if {[llength $loads] < $clone_min_fanout || [box_span [lmap load $loads {lindex $load 0}]] < $clone_min_span} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack > $clone_slack_margin * $period} {
      continue
    }
    lappend candidates [list $inst $pin $slack [llength $loads] $tree $loads]
  }
}
puts "cloning: [llength $candidates] registers"

# COPIES
# The register and each copy drive one group of the leaf loads, with an inverter of their own for the loads
# that sat behind an odd number of inverters. The old buffer and inverter tree is removed; repair after
# placement buffers the new nets again where they need it.
proc group_centre {group} {
  set sx 0.0; set sy 0.0
  foreach load $group { lassign [iterm_point $load] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
  set n [llength $group]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc drive_group {driver pin net members parity_of name} {
  global block clone_inverter
  set even {}
  set odd {}
  foreach load $members {
    if {[dict get $parity_of $load]} { lappend odd $load } else { lappend even $load }
  }
  foreach load $even {
    $load connect $net
  }
  if {[llength $odd] > 0} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $clone_inverter] ${name}_inverter]
    set inverted [odb::dbNet_create $block ${name}_inverted]
    foreach iterm [$inverter getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net } elseif {[$iterm isOutputSignal]} { $iterm connect $inverted }
    }
    foreach load $odd {
      $load connect $inverted
    }
    lassign [group_centre $odd] cx cy
    $inverter setLocation [expr {int($cx)}] [expr {int($cy)}]
    $inverter setPlacementStatus PLACED
  }
}

set table [open $report_dir/clone_list.txt w]
set copy_index 0
foreach candidate [lsort -real -index 2 $candidates] {
  lassign $candidate inst pin slack fanout
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set tree {}
  set loads [leaf_loads $net tree]
  set parity_of [dict create]
  foreach load $loads {
    dict set parity_of [lindex $load 0] [lindex $load 1]
  }
  set sinks [dict keys $parity_of]
  set count [expr {min($clone_max_copies, max(2, int(ceil([llength $sinks] / double($clone_loads_per_copy)))))}]
  set groups [cluster_loads $sinks $count]

  # the loads leave the old tree, which is then removed with its nets
  foreach load $sinks {
    $load disconnect
  }
  set tree_nets {}
  foreach cell [lsort -unique $tree] {
    foreach pin_of_cell [$cell getITerms] {
      if {[$pin_of_cell isOutputSignal] && [$pin_of_cell getNet] ne "NULL"} {
        lappend tree_nets [$pin_of_cell getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
  foreach tree_net [lsort -unique $tree_nets] {
    odb::dbNet_destroy $tree_net
  }

  # the register keeps the group nearest to it
  lassign [flop_center $inst] x0 y0
  set groups [lsort -real -index 0 [lmap group $groups {
    lassign [group_centre $group] cx cy
    list [expr {abs($cx - $x0) + abs($cy - $y0)}] $cx $cy $group
  }]]
  drive_group $inst $pin $net [lindex $groups 0 3] $parity_of "[$inst getName]_own"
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
    set copy_net [odb::dbNet_create $block "${name}_out"]
    [$copy findITerm $pin] connect $copy_net
    drive_group $copy $pin $copy_net $members $parity_of $name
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
