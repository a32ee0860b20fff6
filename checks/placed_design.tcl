set level $::env(LEVEL)
set stage $::env(CHECK_STAGE)
set root [file dirname [file dirname [file normalize [info script]]]]

# LEVELS
# Each level's flow settings and kit. An ECO level keeps the settings of the level whose final layout it changes.
set levels {
  wmv_asap7 {settings wmv_asap7 kit asap7}
  wmv_asap7_1200 {settings wmv_asap7_1200 kit asap7}
  wmv_ihp {settings wmv_ihp kit ihp}
  wmv_asap7_eco {settings wmv_asap7 kit asap7}
  wmv_ihp_eco {settings wmv_ihp kit ihp}
  wmv_ihp_spares {settings wmv_ihp_spares kit ihp}
}
if {![dict exists $levels $level]} {
  puts "FAIL level: $level is not one of [dict keys $levels]"
  exit 1
}
source $root/flow/[dict get $levels $level settings]/setup.tcl

# TARGETS
# Per kit: south pin layers west to east, west pin layer, signal and supply layers, rail layers.
set targets {
  asap7 {
    south_layers {M5 M3} west_layers {M4}
    signal_layers {M1 M2 M3 M4 M5 M6 M7} supply_layers {M8 M9} rail_layers {M1 M2} supply_pin_layers {M9}
    slvt_pattern *_ASAP7_75t_SL slvt_share 0.35 wide_spacing {}
  }
  ihp {
    south_layers {Metal2 Metal4} west_layers {Metal3}
    signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5} supply_layers {TopMetal1 TopMetal2} rail_layers {Metal1}
    supply_pin_layers {TopMetal1 TopMetal2} slvt_pattern {} slvt_share 0
    wide_spacing {layer TopMetal2 width 5.0 run 50.0 space 5.0}
  }
}
set target [dict get $targets [dict get $levels $level kit]]
set utilization_target 0.58
set utilization_tolerance 0.005
set chains {clk 7 cfg_clk 1}
set asynchronous_inputs {rst_n cfg_rst_n}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc is_logic {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE"}]
}

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

# UTILIZATION
# The target is a starting utilization and is judged on the floorplan. A final layout keeps the outline that its
# floorplan was judged in, with the clock tree, repair and any ECO cells added, so its figure is only reported.
if {$stage in {floorplan final}} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
  if {$stage eq "floorplan"} {
    verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
      [format "%.2f%% of the core (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
  } else {
    puts [format "NOTE utilization: %.2f%% of the core at the final stage, not judged (target %.0f%% at the floorplan)" \
      [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
  }
}

# SOUTH PINS IN THE PIN-ORDER FILE'S ORDER
set south {}
set stream [open $root/flow/pin_order.txt]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line - bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend south "$bus\[$bit\]"
    }
  } elseif {[regexp {^\w+$} $line]} {
    lappend south $line
  }
}
close $stream

set problems {}
set previous -1
set index 0
set layers [dict get $target south_layers]
foreach name $south {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend problems "$name missing"
    continue
  }
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  if {$y0 != [$die yMin]} {
    lappend problems "$name not on the south edge"
  }
  if {$x <= $previous} {
    lappend problems "$name out of order"
  }
  if {$layer ne [lindex $layers [expr {$index % [llength $layers]}]]} {
    lappend problems "$name on $layer"
  }
  set previous $x
  incr index
}
set unlisted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] eq "SIGNAL" && ![string match scan_* $name] && [lsearch -exact $south $name] < 0} {
    lappend unlisted $name
  }
}
if {[llength $unlisted] > 0} {
  lappend problems "not in the pin-order file: [lrange $unlisted 0 4]"
}
verdict south_pins [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [lrange $problems 0 4] : "[llength $south] pins west to east on $layers"}]

# SCAN PINS LOW ON THE WEST EDGE
set problems {}
set count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} {
    continue
  }
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  if {$x0 != [$die xMin] || $y1 > [$die yMin] + [$die dy] / 4 || $layer ni [dict get $target west_layers]} {
    lappend problems "[$bterm getName] on $layer at ([expr {$x0 / double($dbu)}], [expr {$y0 / double($dbu)}])"
  }
  incr count
}
verdict scan_pins [expr {$count == 17 && [llength $problems] == 0}] \
  [expr {[llength $problems] ? [lrange $problems 0 4] : "$count pins in the south quarter of the west edge"}]

# LAYERS
set problems {}
foreach bterm [$block getBTerms] {
  lassign [pin_box $bterm] layer
  set allowed [dict get $target [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_pin_layers" : "signal_layers"}]]
  if {$layer ni $allowed} {
    lappend problems "pin [$bterm getName] on $layer"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # via stacks and the pads that fill them out
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set rail [expr {[$box getWireShapeType] eq "FOLLOWPIN" && $layer in [dict get $target rail_layers]}]
      if {!$rail && $layer ni [dict get $target supply_layers]} {
        lappend problems "[$net getName] strap on $layer"
      }
    }
  }
}
# Routed signal wires, where the DEF has any, are read from its NETS section.
set stream [open $::env(DEF_FILE)]
set in_nets 0
while {[gets $stream line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(?:ROUTED|NEW) (\S+)} $line - layer] && $layer ni [dict get $target signal_layers]} {
    lappend problems "signal wire on $layer"
  }
}
close $stream
verdict layers [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [lrange [lsort -unique $problems] 0 4] : "signals on [dict get $target signal_layers], supply straps on [dict get $target supply_layers]"}]

# SLVT SHARE
if {[dict get $target slvt_pattern] ne ""} {
  set total 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {[is_logic $inst]} {
      incr total
      if {[string match [dict get $target slvt_pattern] [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  set share [expr {double($slvt) / max(1, $total)}]
  verdict slvt_share [expr {$share <= [dict get $target slvt_share]}] \
    [format "%d of %d cells (%.1f%%, limit %.0f%%)" $slvt $total [expr {100 * $share}] [expr {100 * [dict get $target slvt_share]}]]
}

# WIDE TOPMETAL2 SPACING
# Lines wider than the width limit keep the spacing from any line that runs beside them longer than the run limit.
if {[dict get $target wide_spacing] ne ""} {
  dict with target {
    lassign [list [dict get $wide_spacing layer] [dict get $wide_spacing width] [dict get $wide_spacing run] [dict get $wide_spacing space]] \
      rule_layer rule_width rule_run rule_space
  }
  set boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $rule_layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set problems {}
  set wide 0
  set scale [expr {double($dbu)}]
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1
    set a_width [expr {min($ax1 - $ax0, $ay1 - $ay0) / $scale}]
    if {$a_width > $rule_width} {
      incr wide
    }
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
      lassign [lindex $boxes $j] bx0 by0 bx1 by1
      set b_width [expr {min($bx1 - $bx0, $by1 - $by0) / $scale}]
      if {max($a_width, $b_width) <= $rule_width} {
        continue
      }
      set x_gap [expr {max($bx0 - $ax1, $ax0 - $bx1) / $scale}]
      set y_gap [expr {max($by0 - $ay1, $ay0 - $by1) / $scale}]
      set x_run [expr {(min($ax1, $bx1) - max($ax0, $bx0)) / $scale}]
      set y_run [expr {(min($ay1, $by1) - max($ay0, $by0)) / $scale}]
      if {($y_gap > 0 && $y_gap < $rule_space && $x_run > $rule_run) || ($x_gap > 0 && $x_gap < $rule_space && $y_run > $rule_run)} {
        lappend problems [format "lines at (%.1f, %.1f) and (%.1f, %.1f)" [expr {$ax0 / $scale}] [expr {$ay0 / $scale}] [expr {$bx0 / $scale}] [expr {$by0 / $scale}]]
      }
    }
  }
  verdict wide_spacing [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [lrange $problems 0 4] : "$wide $rule_layer lines over $rule_width um wide, none nearer than $rule_space um over $rule_run um"}]
}

# SCAN CHAINS
# Traced from each scan_in through the scan inputs to its scan_out.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [single_input $driver]
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_input {inst} {
  foreach pin {SI SCD} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc first_stage {inst clock} {
  global asynchronous_inputs
  foreach pin {D} {
    set net [[$inst findITerm $pin] getNet]
  }
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $asynchronous_inputs} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[scan_input $driver] ne ""} {
      return [expr {[clock_of $driver] ne $clock}]
    }
    set input [single_input $driver]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# The net that carries a scan input, from a register's output through buffers and inverters that repair added.
# Repair can leave a chain's leg inside a functional buffer tree eight cells deep, so both searches go sixteen deep.
proc scan_load {net} {
  set todo [list $net]
  for {set depth 0} {$depth < 16 && [llength $todo] > 0} {incr depth} {
    set next_todo {}
    foreach net $todo {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[[$load getMTerm] getName] in {SI SCD}} {
          return $net
        }
        set inst [$load getInst]
        if {[scan_input $inst] eq "" && [single_input $inst] ne ""} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next_todo [$output getNet]
            }
          }
        }
      }
    }
    set todo $next_todo
  }
  return ""
}

if {$stage ne "floorplan"} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_input $inst] ne ""} {
      lappend flops $inst
    }
  }
  set problems {}
  set seen [dict create]
  set summary {}
  set traced {}
  set chain 0
  foreach {clock count} $chains {
    for {set k 0} {$k < $count} {incr k} {
      # the port may reach its first register through a port buffer
      set net [scan_load [[$block findBTerm "scan_in\[$chain\]"] getNet]]
      set length 0
      set last ""
      while {$net ne ""} {
        set next ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {SI SCD}} {
            set next [$iterm getInst]
          }
        }
        if {$next eq "" || [dict exists $seen $next]} {
          break
        }
        dict set seen $next $chain
        if {$length == 0} {
          set first $next
        }
        if {[clock_of $next] ne $clock} {
          lappend problems "chain $chain holds [$next getName] of [clock_of $next]"
        }
        set last $next
        incr length
        set net ""
        set end ""
        foreach pin {QN Q Q_N} {
          set iterm [$next findITerm $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set found [scan_load [$iterm getNet]]
            if {$found ne ""} {
              set net $found
            } elseif {$end eq ""} {
              set end [$iterm getNet]
            }
          }
        }
        if {$net eq ""} {
          set net $end
          break
        }
      }
      # the chain's last register reaches its scan_out, through buffers and inverters at most
      set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
      set reached 0
      if {$last ne ""} {
        set todo {}
        foreach pin {QN Q Q_N} {
          set iterm [$last findITerm $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend todo [$iterm getNet]
          }
        }
        for {set depth 0} {$depth < 16 && !$reached && [llength $todo] > 0} {incr depth} {
          set next_todo {}
          foreach candidate $todo {
            if {$candidate eq $out} {
              set reached 1
            }
            foreach load [$candidate getITerms] {
              set inst [$load getInst]
              if {[$load isInputSignal] && [scan_input $inst] eq "" && [single_input $inst] ne ""} {
                foreach output [$inst getITerms] {
                  if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next_todo [$output getNet]
                  }
                }
              }
            }
          }
          set todo $next_todo
        }
      }
      if {$length == 0 || !$reached} {
        lappend problems "chain $chain is broken after $length flops"
      } elseif {[first_stage $last $clock]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
      }
      lappend summary $length
      lappend traced [list $clock $length [expr {$length ? [$first getName] : ""}] [expr {$length ? [$last getName] : ""}]]
      incr chain
    }
  }
  set unchained [expr {[llength $flops] - [dict size $seen]}]
  if {$unchained != 0} {
    lappend problems "$unchained scan flops on no chain"
  }
  verdict scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [lrange $problems 0 4] : "$chain chains of $summary flops, [llength $flops] in all"}]

  # CHAINS AS STITCHED
  # A layout that keeps its level's chains, such as an ECO's, still has each chain's domain, length and end
  # registers as the stitching report gives them.
  if {[info exists ::env(CHAIN_REPORT)]} {
    set stream [open $::env(CHAIN_REPORT)]
    set stitched {}
    foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
      lappend stitched [lrange [split [string trim $line]] 1 4]
    }
    close $stream
    set problems {}
    if {[llength $stitched] != [llength $traced]} {
      lappend problems "[llength $traced] chains, [llength $stitched] in the report"
    }
    set index 0
    foreach row $stitched {
      if {$row ne [lindex $traced $index]} {
        lappend problems "chain $index is [join [lindex $traced $index]], stitched as [join $row]"
      }
      incr index
    }
    verdict chain_report [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [lrange $problems 0 2] : "$chain chains as in [file tail $::env(CHAIN_REPORT)] (domain, length, first and last register)"}]
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0 || $passed == 0} {
  exit 1
}
