# Chains in clock order: seven in clk, one in cfg_clk. Gated branches count as clk.
set scan_chains {clk 7 cfg_clk 1}
set asynchronous_inputs {rst_n cfg_rst_n}

proc scan_masters {} {
  global scan_swap
  set db [ord::get_db]
  set names {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      foreach {pattern target} $scan_swap {
        set name [$master getName]
        if {[regsub $pattern $name $target scan_name] && $scan_name ne $name} {
          dict set names $name $scan_name
        }
      }
    }
  }
  return $names
}

proc is_scan_flop {inst} {
  global scan_pins
  set master [$inst getMaster]
  return [expr {[$master findMTerm [dict get $scan_pins enable]] ne "NULL"
                && [$master findMTerm [dict get $scan_pins input]] ne "NULL"
                && [$master findMTerm [dict get $scan_pins data]] ne "NULL"}]
}

# SCAN SWAP
# Each flop is rebuilt on its scan twin under the same name, because the masters'
# pin lists differ and the database refuses a plain master swap.
proc scan_swap {} {
  global scan_pins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set map [scan_masters]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set left {}
  foreach cell [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[is_scan_flop $inst]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {![dict exists $map $name]} {
      lappend left "[$inst getName] ($name)"
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $map $name]] $inst_name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm [dict get $scan_pins enable]] connect $scan_enable
    incr swapped
  }
  if {[llength $left] > 0} {
    error "no scan twin for [llength $left] registers: [lrange $left 0 9]"
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

# CLOCK DOMAINS
# Follows a clock pin back through gates and buffers to the clock port.
proc clock_port {net} {
  global clock_port_of
  set start $net
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists clock_port_of($net)]} {
      set port $clock_port_of($net)
      break
    }
    lappend seen $net
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  foreach visited $seen {
    set clock_port_of($visited) $port
  }
  return $port
}

proc flop_domain {inst} {
  return [clock_port [[$inst findITerm CLK] getNet]]
}

proc flop_output {inst} {
  global scan_pins
  foreach pin [dict get $scan_pins outputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  set iterm [$inst findITerm [lindex [dict get $scan_pins outputs] 0]]
  set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
  $iterm connect $net
  return $net
}

# A first synchronizer stage samples an asynchronous port or another clock's register.
proc is_first_stage {inst domain} {
  global scan_pins asynchronous_inputs
  set net [[$inst findITerm [dict get $scan_pins data]] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[lsearch -exact $asynchronous_inputs [$bterm getName]] >= 0} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[$driver findITerm CLK] ne "NULL" && [is_scan_flop $driver]} {
      return [expr {[flop_domain $driver] ne $domain}]
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# CHAIN ORDER
# A band is walked in an even number of passes, east then west, so that every
# chain starts and ends on the west side beside its scan pins.
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake_order {insts} {
  set points {}
  foreach inst $insts {
    lappend points [list $inst {*}[flop_center $inst]]
  }
  set count [llength $points]
  if {$count < 4} {
    return $insts
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {max(1.0, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1.0, [lindex $ys end] - [lindex $ys 0])}]
  set passes [expr {2 * max(1, int(round(sqrt($count * $height / (3.0 * $width)) / 2.0)))}]
  set points [lsort -integer -index 2 $points]
  set order {}
  for {set pass 0} {$pass < $passes} {incr pass} {
    set first [expr {$pass * $count / $passes}]
    set last [expr {($pass + 1) * $count / $passes - 1}]
    set direction [expr {$pass % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer $direction -index 1 [lrange $points $first $last]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

# SCAN STITCHING
proc scan_stitch {report} {
  global scan_chains scan_pins buffer_master clock_port_of
  array unset clock_port_of
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne "NULL" && [$inst findITerm CLK] ne "NULL" && [is_scan_flop $inst]} {
      set domain [flop_domain $inst]
      if {![dict exists $scan_chains $domain]} {
        error "[$inst getName] is clocked from '$domain', which has no chain"
      }
      dict lappend flops $domain $inst
      set scan_input [$inst findITerm [dict get $scan_pins input]]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
    }
  }

  set stream [open $report w]
  puts $stream "chain domain length first last"
  set chain 0
  foreach {domain count} $scan_chains {
    set members [lsort -integer -index 1 [lmap inst [dict get $flops $domain] {list $inst [lindex [flop_center $inst] 1]}]]
    set total [llength $members]
    for {set band 0} {$band < $count} {incr band} {
      set first [expr {$band * $total / $count}]
      set last [expr {($band + 1) * $total / $count - 1}]
      set order [snake_order [lmap member [lrange $members $first $last] {lindex $member 0}]]

      # end on a stage that samples its own clock
      set tail [expr {[llength $order] - 1}]
      while {$tail > 0 && [is_first_stage [lindex $order $tail] $domain]} {
        incr tail -1
      }
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

      set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
      foreach inst $order {
        [$inst findITerm [dict get $scan_pins input]] connect $net
        set net [flop_output $inst]
      }
      connect_scan_out $chain $net
      puts $stream "$chain $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
      incr chain
    }
  }
  close $stream
}

# The port keeps its own buffer, so the last register's net is left as it is.
proc connect_scan_out {chain net} {
  global buffer_master
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne ""} {
    set inputs [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] == 1 && [[[$driver getInst] getMaster] getType] eq "CORE"} {
      [lindex $inputs 0] connect $net
      return
    }
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$chain"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $port_net
    } elseif {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}
