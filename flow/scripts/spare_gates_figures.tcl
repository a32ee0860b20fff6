source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source $flow_dir/$level/clock.tcl
read_db $::env(FIGURES_ODB)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
refresh_port_budgets
set block [ord::get_db_block]

# CLOCK CELLS
# Buffers and inverters that drive a clock net, by the clock port that they lead back to.
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set net [clock_input_net $driver]
  }
  return ""
}

proc clock_input_net {inst} {
  set pin [$inst findITerm CLK]
  if {$pin ne "NULL"} {
    return [$pin getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Cells between the clock port and a register's clock pin
proc clock_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    incr depth
    set net [clock_input_net $driver]
  }
  return $depth
}

set cells [dict create clk 0 cfg_clk 0]
set gates [dict create clk 0 cfg_clk 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set clock [clock_source $output]
  if {![dict exists $cells $clock]} {
    continue
  }
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict incr cells $clock
  } elseif {$master eq "sg13g2_slgcp_1"} {
    dict incr gates $clock
  }
}

# SPARE FLOPS AGAINST THE REST
set stream [open $::env(FIGURES_REPORT) w]
puts $stream "database $::env(FIGURES_ODB)"
foreach clock {clk cfg_clk} {
  puts $stream [format "%-8s clock buffers and inverters %5d, clock gates %3d" $clock [dict get $cells $clock] \
    [dict get $gates $clock]]
}
foreach scene {slow fast} {
  set spare {}
  set other {}
  dict for {pin time} [clock_arrivals clk $scene] {
    if {[string match spare_*_flop/CLK [get_full_name $pin]]} {
      lappend spare $time
    } else {
      lappend other $time
    }
  }
  foreach label {spare other} {
    set values [set $label]
    puts $stream [format "clk %-5s %-6s registers %5d  mean %.4f  min %.4f  max %.4f" $scene $label [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
}
set spare {}
set other {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {[clock_gate_pin $pin]} {
    continue
  }
  set depth [clock_depth [sta::sta_to_db_pin $pin]]
  if {[string match spare_*_flop/CLK [get_full_name $pin]]} {
    lappend spare $depth
  } else {
    lappend other $depth
  }
}
foreach label {spare other} {
  set values [set $label]
  puts $stream [format "clk depth %-6s cells from clk to the clock pin: min %d  max %d" $label \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# CHAINS OF THEIR OWN
# Buffers and inverters on the way from clk to a spare flop that drive nothing else
set own {}
foreach flop [$block getInsts] {
  if {![string match spare_*_flop [$flop getName]]} {
    continue
  }
  set count 0
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 1} {
      break
    }
    set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr count
    }
    set net [clock_input_net $driver]
  }
  lappend own $count
}
puts $stream [format "clk spare flops' own buffers and inverters: total %d  min %d  max %d" \
  [tcl::mathop::+ {*}$own] [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]

# GATES' CLOCK PINS
foreach scene {slow fast} {
  set times [dict create design {} spare {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [clock_source [[$inst findITerm CLK] getNet]] ne "clk"} {
      continue
    }
    set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "design"}]
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[scan [string range $text [expr {[string first "(clk ^) r " $text] + 10}] end] %f:%f early late] != 2} {
      error "spare gates: no arrival at [get_full_name $pin]"
    }
    dict lappend times $kind [expr {($early + $late) / 2}]
  }
  dict for {kind values} $times {
    if {[llength $values]} {
      puts $stream [format "clk %-5s %-6s gates %3d  clock pin mean %.4f  min %.4f  max %.4f" $scene $kind \
        [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
        [tcl::mathfunc::max {*}$values]]
    }
  }
}
close $stream
