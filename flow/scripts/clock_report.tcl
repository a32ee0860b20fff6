# Registers on port paths: those that a functional input reaches through logic, and those whose output reaches an
# output through logic. The clock ports and scan_en, which reaches every scan flop, are left out.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found [dict create]
  set seen [dict create]
  set todo {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk cfg_clk scan_en}} {
      lappend todo [$bterm getNet]
    }
  }
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        continue
      }
      set inst [$iterm getInst]
      set name [get_full_name [sta::db_inst_to_sta $inst]]
      if {[dict exists $registers $name]} {
        dict set found $name 1
      } elseif {![dict exists $seen $name]} {
        dict set seen $name 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  set seen [dict create]
  set todo {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend todo [$bterm getNet]
    }
  }
  while {[llength $todo] > 0} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [get_full_name [sta::db_inst_to_sta $inst]]
      if {[dict exists $registers $name]} {
        dict set found $name 1
      } elseif {![dict exists $seen $name]} {
        dict set seen $name 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend todo [$input getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Latency, skew and the spread of the port registers around the mean, per clock and scene, in the session's time unit;
# with the worst slew at a register clock pin.
proc report_clock_tree {file} {
  set stream [open $file w]
  set port_cells [port_registers]
  puts $stream [format "%-8s %-6s %8s %8s %8s %8s %6s %12s" clock scene mean min max skew ports port_spread]
  foreach clock {clk cfg_clk} {
    foreach scene [sta::scenes] {
      set name [$scene name]
      set arrivals [clock_arrivals $clock $name]
      set values [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set spread 0.0
      set count 0
      dict for {pin time} $arrivals {
        if {[file dirname [get_full_name $pin]] in $port_cells} {
          set spread [expr {max($spread, abs($time - $mean))}]
          incr count
        }
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $stream [format "%-8s %-6s %8.4f %8.4f %8.4f %8.4f %6d %12.4f" $clock $name $mean $low $high \
        [expr {$high - $low}] $count $spread]
    }
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $stream [format "worst register clock pin slew %.4f at %s" $worst $worst_pin]
  close $stream
}

# Setup and hold at each corner: worst slack, total negative slack, in the session's time unit.
proc report_slack_table {file} {
  set stream [open $file w]
  puts $stream [format "%-6s %-6s %10s %10s" corner check wns tns]
  foreach scene [sta::scenes] {
    foreach {check delay} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $delay]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $delay]]
      puts $stream [format "%-6s %-6s %10.4f %10.4f" [$scene name] $check $worst $total]
    }
  }
  close $stream
}
