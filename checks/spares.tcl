set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]

# TRACING
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# buffer, inverter or nothing, as the slow Liberty gives the function
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![info exists cell_kinds($name)]} {
    set cell [sta::find_liberty_cell $name]
    set cell_kinds($name) [expr {$cell eq "NULL" ? "" : [$cell is_buffer] ? "buffer" : [$cell is_inverter] ? "inverter" : ""}]
  }
  return $cell_kinds($name)
}

# Back from a pin through buffers and inverters to an input port: {port inversions stop}.
proc trace_to_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions "an open pin"]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions ""]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return [list "" $inversions "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind eq ""} {
      return [list "" $inversions "[$inst getName] ([[$inst getMaster] getName])"]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [[lindex [signal_inputs $inst] 0] getNet]
  }
  return [list "" $inversions "more than 32 levels"]
}

# Forward from a net through buffers and inverters: the first scan input, or the net of a port. Repair can leave
# a chain's last leg inside a functional buffer tree, eight cells deep or more, so the search goes sixteen deep.
proc scan_reach {net {port ""}} {
  global scan_pins
  set todo [list $net]
  for {set depth 0} {$depth < 16 && [llength $todo] > 0} {incr depth} {
    set next_todo {}
    foreach net $todo {
      if {$port ne ""} {
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] eq $port} {
            return $net
          }
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {$port eq "" && [[$iterm getMTerm] getName] eq [dict get $scan_pins input] && [is_scan_flop $inst]} {
          return $iterm
        }
        if {[cell_kind [$inst getMaster]] ne ""} {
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

proc flop_outputs {inst} {
  global scan_pins
  set nets {}
  foreach pin [dict get $scan_pins outputs] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Each chain from its scan_in port to its scan_out port: {domain members closed}, in port order.
proc trace_chains {} {
  global scan_chains
  set block [ord::get_db_block]
  set chains {}
  set index 0
  foreach {domain count} $scan_chains {
    for {set k 0} {$k < $count} {incr k} {
      set members {}
      set seen [dict create]
      set port [$block findBTerm "scan_in\[$index\]"]
      set iterm [expr {$port eq "NULL" || [$port getNet] eq "NULL" ? "" : [scan_reach [$port getNet]]}]
      while {$iterm ne "" && ![dict exists $seen [$iterm getInst]]} {
        set inst [$iterm getInst]
        dict set seen $inst 1
        lappend members $inst
        set iterm ""
        foreach net [flop_outputs $inst] {
          set iterm [scan_reach $net]
          if {$iterm ne ""} {
            break
          }
        }
      }
      set closed 0
      if {$iterm eq "" && [llength $members] > 0} {
        foreach net [flop_outputs [lindex $members end]] {
          if {[scan_reach $net "scan_out\[$index\]"] ne ""} {
            set closed 1
          }
        }
      }
      lappend chains [list $domain $members $closed]
      incr index
    }
  }
  return $chains
}

# A spare's name: {group kind}, or nothing for any other instance.
proc spare_name {name} {
  if {[regexp {^spare_(\d\d)_([a-z0-9]+)$} $name - group kind]} {
    return [list $group $kind]
  }
  return {}
}

# The selftest's spoiler takes the procedures above and nothing else.
if {[info exists spare_procs_only]} {
  return
}

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "layout"}]
set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed stage
  if {$ok} {
    incr passed
    puts "PASS $stage $name: $detail"
  } else {
    incr failed
    puts "FAIL $stage $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc give_up {name detail} {
  verdict $name 0 $detail
  finish
}

# SETTINGS
foreach file {setup place route} {
  if {![file exists $root/flow/$level/$file.tcl]} {
    give_up spare_settings "no flow/$level/$file.tcl"
  }
  source $root/flow/$level/$file.tcl
}
source $root/flow/scripts/scan.tcl
set missing {}
foreach name {spare_grid spare_gates spare_buffer spare_diode spare_tie_high spare_tie_low spare_flop spare_flop_high
              spare_cfg_flops fill_cells} {
  if {![info exists $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  give_up spare_settings "flow/$level has no [join $missing {, }]"
}
set spread_limit 150.0                   ;# um, Manhattan, from a logic cell to the nearest group's centre

# Each group's content and masters, by kind
set masters [dict create flop $spare_flop buf $spare_buffer tiehi [lindex $spare_tie_high 0] tielo [lindex $spare_tie_low 0]]
dict for {kind master} $spare_gates {
  dict set masters $kind $master
}
dict set masters diode $spare_diode
dict set masters cfgflop $spare_flop
set group_kinds [lsearch -all -inline -not -exact [dict keys $masters] cfgflop]
set tie_pin [dict create tiehi [lindex $spare_tie_high 1] tielo [lindex $spare_tie_low 1]]
set clock_of_kind {flop clk cfgflop cfg_clk}
set groups [expr {[lindex $spare_grid 0] * [lindex $spare_grid 1]}]
set group_names {}
for {set index 0} {$index < $groups} {incr index} {
  lappend group_names [format %02d $index]
}

# INVENTORY AT PLACEMENT
set inventory_file [expr {[info exists ::env(SPARES_PLACED)] ? $::env(SPARES_PLACED) : ""}]
if {![file readable $inventory_file]} {
  give_up spare_inventory "no inventory $inventory_file"
}
set stream [open $inventory_file]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set header "instance,kind,group,master,x_um,y_um,orient,clock,ties"
set problems {}
if {[lindex $lines 0] ne $header} {
  lappend problems "header is '[lindex $lines 0]'"
}
set inventory [dict create]
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line ,]
  lassign $fields name kind group master x y orient clock ties
  set parsed [expr {[llength $fields] == 9
    && [regexp {^spare_(\d\d)_([a-z0-9]+)$} $name - name_group name_kind]
    && $name_group eq $group && $name_kind eq $kind && $group in $group_names
    && [dict exists $masters $kind] && [regexp {^\w+$} $master]
    && [regexp {^-?\d+\.\d+$} $x] && [regexp {^-?\d+\.\d+$} $y]
    && $orient in {R0 R90 R180 R270 MY MX MXR90 MYR90}
    && $clock eq [expr {[dict exists $clock_of_kind $kind] ? [dict get $clock_of_kind $kind] : ""}]
    && [regexp {^(\w+=\w+(;\w+=\w+)*)?$} $ties]}]
  if {!$parsed} {
    lappend problems "line $number unparsed: $line"
    continue
  }
  if {[dict exists $inventory $name]} {
    lappend problems "line $number repeats $name"
    continue
  }
  set tie_nets [dict create]
  foreach tie [split $ties ";"] {
    if {$tie ne ""} {
      lassign [split $tie =] pin net
      dict set tie_nets $pin $net
      if {$net ni [list spare_${group}_low spare_${group}_high]} {
        lappend problems "$name ties $pin to $net, not to a tie net of group $group"
      }
    }
  }
  if {$master ne [dict get $masters $kind]} {
    lappend problems "$name is $master, the settings give [dict get $masters $kind]"
  }
  dict set inventory $name [dict create kind $kind group $group master $master x $x y $y orient $orient clock $clock \
    ties $tie_nets]
}

# Each group holds one spare of every kind, and the cfg_clk flops go to as many groups as the settings give.
proc group_content {names} {
  global group_names group_kinds spare_cfg_flops
  set problems {}
  set content [dict create]
  foreach name $names {
    lassign [spare_name $name] group kind
    dict lappend content $group $kind
  }
  set cfg_groups {}
  foreach group $group_names {
    set kinds [expr {[dict exists $content $group] ? [dict get $content $group] : {}}]
    foreach kind $group_kinds {
      set count [llength [lsearch -all -exact $kinds $kind]]
      if {$count != 1} {
        lappend problems "group $group has $count $kind"
      }
    }
    set count [llength [lsearch -all -exact $kinds cfgflop]]
    if {$count > 1} {
      lappend problems "group $group has $count cfgflop"
    } elseif {$count == 1} {
      lappend cfg_groups $group
    }
  }
  foreach group [dict keys $content] {
    if {$group ni $group_names} {
      lappend problems "group $group is not on the grid"
    }
  }
  if {[llength $cfg_groups] != $spare_cfg_flops} {
    lappend problems "cfg_clk spare flops in [llength $cfg_groups] groups ([join $cfg_groups]), the settings give $spare_cfg_flops"
  }
  return [list $problems $cfg_groups]
}

lassign [group_content [dict keys $inventory]] group_problems inventory_cfg_groups
set problems [concat $problems $group_problems]
verdict spare_inventory [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [lrange $problems 0 4] :
  "[dict size $inventory] spares in $groups groups, cfg_clk flops in groups [join $inventory_cfg_groups] ([file tail $inventory_file])"}]

# MAPPING OF A METAL-ONLY ECO
# Each row names a used spare and every signal pin of it with the net that the ECO gives it. A layout without a
# mapping has no used spare.
set mapping_file [expr {[info exists ::env(SPARE_MAPPING)] ? $::env(SPARE_MAPPING) : ""}]
set used [dict create]
set mapping_problems {}
if {$mapping_file ne ""} {
  package require csv
  if {![file readable $mapping_file]} {
    give_up spare_mapping "no mapping $mapping_file"
  }
  set stream [open $mapping_file]
  set mapping_lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {![regexp {^# \S} [lindex $mapping_lines 0]]} {
    lappend mapping_problems "first line '[lindex $mapping_lines 0]' names no generator"
  }
  if {[lindex $mapping_lines 1] ne "function,instance,group,kind,master,pins"} {
    lappend mapping_problems "header is '[lindex $mapping_lines 1]'"
  }
  set number 2
  foreach line [lrange $mapping_lines 2 end] {
    incr number
    set fields [csv::split $line]
    lassign $fields function name group kind master pins
    set pin_nets [dict create]
    set parsed [expr {[llength $fields] == 6 && $function ne "" && [dict exists $inventory $name]}]
    foreach item [split $pins ";"] {
      if {![regexp {^(\w+)=(\S+)$} $item - pin net] || [dict exists $pin_nets $pin]} {
        set parsed 0
        break
      }
      dict set pin_nets $pin $net
    }
    if {!$parsed || [dict size $pin_nets] == 0} {
      lappend mapping_problems "line $number unparsed or names no placed spare: $line"
      continue
    }
    if {[dict exists $used $name]} {
      lappend mapping_problems "line $number repeats $name"
      continue
    }
    set row [dict get $inventory $name]
    foreach {field value} [list group $group kind $kind master $master] {
      if {$value ne [dict get $row $field]} {
        lappend mapping_problems "$name has $field $value, placed as [dict get $row $field]"
      }
    }
    dict set used $name [dict create function $function pins $pin_nets]
  }
  if {[dict size $used] == 0 && [llength $mapping_problems] == 0} {
    lappend mapping_problems "no used spare in [file tail $mapping_file]"
  }
}

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty(slow) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spares [dict create]
set strangers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lassign [spare_name $name] group kind
    if {$group eq "" || ![dict exists $masters $kind]} {
      lappend strangers $name
    } else {
      dict set spares $name $inst
    }
  }
}

# GROUPS AGAINST THE SETTINGS
lassign [group_content [dict keys $spares]] problems cfg_groups
foreach name $strangers {
  lappend problems "$name is of no spare kind"
}
dict for {name inst} $spares {
  set kind [lindex [spare_name $name] 1]
  if {[[$inst getMaster] getName] ne [dict get $masters $kind]} {
    lappend problems "$name is [[$inst getMaster] getName], the settings give [dict get $masters $kind]"
  }
}
if {[lsort $cfg_groups] ne [lsort $inventory_cfg_groups]} {
  lappend problems "cfg_clk flops in groups [join $cfg_groups], the inventory has [join $inventory_cfg_groups]"
}
set by_kind {}
foreach kind [dict keys $masters] {
  lappend by_kind "$kind [llength [lsearch -all -glob [dict keys $spares] spare_??_$kind]]"
}
verdict spare_groups [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [lrange $problems 0 4] :
  "[dict size $spares] spares in $groups groups ([join $by_kind {, }]), cfg_clk flops in groups [join $cfg_groups]"}]

# SPREAD
# A group's centre is the middle of the box round its cells as placed.
set centers {}
foreach group $group_names {
  set box {}
  dict for {name inst} $spares {
    if {[lindex [spare_name $name] 0] eq $group} {
      set cell [$inst getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
          [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
      }
    }
  }
  if {$box ne ""} {
    lassign $box x0 y0 x1 y1
    lappend centers [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
}
set worst -1.0
set worst_cell ""
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] in $fill_cells || [dict exists $spares [$inst getName]]} {
    continue
  }
  incr logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest 1e30
  foreach center $centers {
    lassign $center center_x center_y
    set nearest [expr {min($nearest, abs($x - $center_x) + abs($y - $center_y))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
set worst_um [expr {$worst / $dbu}]
verdict spare_spread [expr {$logic > 0 && [llength $centers] > 0 && $worst_um <= $spread_limit}] \
  [format "worst %.1f um from %s to the nearest of %d group centres, limit %.0f um (%d logic cells)" \
    $worst_um $worst_cell [llength $centers] $spread_limit $logic]

# MASTER AND PLACE
set problems {}
dict for {name row} $inventory {
  if {![dict exists $spares $name]} {
    lappend problems "$name missing"
    continue
  }
  set inst [dict get $spares $name]
  lassign [$inst getLocation] x y
  set want_x [expr {round([dict get $row x] * $dbu)}]
  set want_y [expr {round([dict get $row y] * $dbu)}]
  if {[[$inst getMaster] getName] ne [dict get $row master]} {
    lappend problems "$name is [[$inst getMaster] getName], placed as [dict get $row master]"
  }
  if {$x != $want_x || $y != $want_y || [$inst getOrient] ne [dict get $row orient]} {
    lappend problems [format "%s at (%.3f, %.3f) %s, placed at (%s, %s) %s" $name [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [$inst getOrient] [dict get $row x] [dict get $row y] [dict get $row orient]]
  }
  if {![$inst isFixed]} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
}
dict for {name inst} $spares {
  if {![dict exists $inventory $name]} {
    lappend problems "$name is not in the inventory"
  }
}
verdict spare_places [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [lrange $problems 0 4] :
  "[dict size $inventory] spares keep their master, location and orientation, all fixed"}]

# USED SPARES
# Every signal pin of a used spare is on the net that the mapping gives it, and every output reaches a load.
if {$mapping_file ne ""} {
  set problems $mapping_problems
  dict for {name row} $used {
    if {![dict exists $spares $name]} {
      continue
    }
    set inst [dict get $spares $name]
    set pin_nets [dict get $row pins]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      # DEF escapes the brackets of bus names, and the mapping takes the netlist's names.
      set net_name [expr {$net eq "NULL" ? "no net" : [string map {\\ {}} [$net getName]]}]
      if {![dict exists $pin_nets $pin]} {
        lappend problems "$name/$pin on $net_name is not in the mapping"
      } elseif {$net_name ne [dict get $pin_nets $pin]} {
        lappend problems "$name/$pin on $net_name, the mapping gives [dict get $pin_nets $pin]"
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
        lappend problems "$name/$pin drives nothing on $net_name"
      }
    }
    foreach pin [dict keys $pin_nets] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        lappend problems "$name has no signal pin $pin"
      }
    }
  }
  set by_kind {}
  foreach kind [dict keys $masters] {
    set names [lsearch -all -inline -glob [dict keys $spares] spare_??_$kind]
    set count [llength [lmap name $names {expr {[dict exists $used $name] ? 1 : [continue]}}]]
    lappend by_kind "$kind $count/[expr {[llength $names] - $count}]"
  }
  verdict spare_mapping [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [lrange $problems 0 4] :
    "[dict size $used] used spares connected on every pin as in [file tail $mapping_file], [expr {[dict size $spares] - [dict size $used]}] free (used/free by kind: [join $by_kind {, }])"}]
}

# TIES
# Every tie net holds its tie cell and exactly the pins that the inventory ties to it, and spare outputs stay open.
# A used spare keeps on its own group's ties the inputs that the mapping leaves tied.
set problems {}
set flop_pins [list CLK [dict get $scan_pins enable] [dict get $scan_pins input]]
set tie_members [dict create]
set tie_count 0
dict for {name row} $inventory {
  if {![dict exists $spares $name]} {
    continue
  }
  set inst [dict get $spares $name]
  set kind [dict get $row kind]
  set group [dict get $row group]
  set ties [dict get $row ties]
  if {[dict exists $used $name]} {
    dict for {pin mapped} [dict get $used $name pins] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal] || ![regexp {^spare_(\d\d)_(low|high)$} $mapped - tie_group]} {
        continue
      }
      set net [$iterm getNet]
      if {$tie_group ne $group} {
        lappend problems "$name/$pin tied to $mapped in the mapping, a tie of group $tie_group"
      } elseif {$net eq "NULL" || [$net getName] ne $mapped} {
        lappend problems "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], tied to $mapped in the mapping"
      } else {
        dict lappend tie_members $mapped "$name/$pin"
        incr tie_count
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {[dict exists $clock_of_kind $kind] && $pin in $flop_pins} {
        continue
      }
      if {![dict exists $ties $pin]} {
        lappend problems "$name/$pin is not tied in the inventory"
      } elseif {$net eq "NULL" || [$net getName] ne [dict get $ties $pin]} {
        lappend problems "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], tied to [dict get $ties $pin]"
      } else {
        dict lappend tie_members [dict get $ties $pin] "$name/$pin"
        incr tie_count
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[dict exists $tie_pin $kind]} {
        set want spare_${group}_[expr {$kind eq "tiehi" ? "high" : "low"}]
        if {$pin ne [dict get $tie_pin $kind] || $net eq "NULL" || [$net getName] ne $want} {
          lappend problems "$name/$pin drives [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $want"
        } else {
          dict lappend tie_members $want "$name/$pin"
        }
      } elseif {![dict exists $clock_of_kind $kind] && $net ne "NULL"
                && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend problems "$name/$pin drives [$net getName]"
      }
    }
  }
  dict for {pin net} $ties {
    if {[$inst findITerm $pin] eq "NULL"} {
      lappend problems "$name has no pin $pin"
    }
  }
}
dict for {net_name members} $tie_members {
  set net [$block findNet $net_name]
  set found [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ?
    "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
  foreach pin [lsort $found] {
    if {$pin ni $members} {
      lappend problems "$net_name also reaches $pin"
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend problems "$net_name reaches a port"
  }
}
verdict spare_ties [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [lrange $problems 0 4] :
  "$tie_count tied pins on [dict size $tie_members] tie nets as in the inventory[expr {$mapping_file eq "" ? "" :
  " and the mapping"}], tie cells drive them, [expr {$mapping_file eq "" ? "" : "free "}]gate outputs open"}]

# SPARE FLOPS
# Clock and scan enable come from their ports through buffers and inverters of even count.
set chains [trace_chains]
set place [dict create]
set index 0
foreach chain $chains {
  set position 0
  foreach inst [lindex $chain 1] {
    dict set place $inst [list $index [incr position]]
  }
  incr index
}
set problems {}
set flops 0
dict for {name row} $inventory {
  set kind [dict get $row kind]
  if {![dict exists $clock_of_kind $kind] || ![dict exists $spares $name]} {
    continue
  }
  incr flops
  set inst [dict get $spares $name]
  set clock [dict get $row clock]
  lassign [trace_to_port [$inst findITerm CLK]] port inversions stop
  if {$port ne $clock || $inversions % 2} {
    lappend problems "$name/CLK from [expr {$port eq "" ? $stop : "$port through $inversions inverters"}], not $clock"
  }
  set enable [dict get $scan_pins enable]
  lassign [trace_to_port [$inst findITerm $enable]] port inversions stop
  if {$port ne "scan_en" || $inversions % 2} {
    lappend problems "$name/$enable from [expr {$port eq "" ? $stop : "$port through $inversions inverters"}], not scan_en"
  }
  if {![dict exists $place $inst]} {
    lappend problems "$name is on no chain"
  } else {
    lassign [dict get $place $inst] chain position
    set domain [lindex $chains $chain 0]
    if {$domain ne $clock} {
      lappend problems "$name on $clock sits in chain $chain of $domain"
    }
  }
}
verdict spare_flops [expr {$flops > 0 && [llength $problems] == 0}] [expr {[llength $problems] ? [lrange $problems 0 4] :
  "$flops spare flops clocked from their own clock port, scan enable from scan_en, each in a chain of its clock"}]

# CHAIN LENGTHS
# Every chain runs from its scan_in to its scan_out, and the clk chains stay within one flop of each other.
set problems {}
set lengths {}
set clk_lengths {}
set index 0
foreach chain $chains {
  lassign $chain domain members closed
  if {!$closed} {
    lappend problems "chain $index is broken after [llength $members] flops"
  }
  lappend lengths [llength $members]
  if {$domain eq "clk"} {
    lappend clk_lengths [llength $members]
  }
  incr index
}
set clk_lengths [lsort -integer $clk_lengths]
if {[llength $clk_lengths] == 0} {
  lappend problems "no clk chain"
} elseif {[lindex $clk_lengths end] - [lindex $clk_lengths 0] > 1} {
  lappend problems "clk chains from [lindex $clk_lengths 0] to [lindex $clk_lengths end] flops"
}
verdict chain_balance [expr {[llength $problems] == 0}] [expr {[llength $problems] ? [lrange $problems 0 4] :
  "[llength $chains] chains of [join $lengths] flops, clk chains within one flop"}]

# INVENTORY OF THE LAYOUT
# Written only from a layout that passes: every spare as placed, with its clock, chain and the nets on its pins.
if {[info exists ::env(SPARE_INVENTORY)] && $failed == 0} {
  set kind_order [linsert $group_kinds 1 cfgflop]
  set rows {}
  dict for {name inst} $spares {
    lassign [spare_name $name] group kind
    lappend rows [list $group [lsearch $kind_order $kind] $name $kind]
  }
  # After an ECO each spare is marked used or free, and a used one lists only the pins left on its ties.
  set level_name [expr {[info exists ::env(SPARE_LEVEL)] ? $::env(SPARE_LEVEL) : $level}]
  set stream [open $::env(SPARE_INVENTORY) w]
  if {$mapping_file eq ""} {
    puts $stream "# make spare-inventory LEVEL=$level_name: the spares of $::env(DEF_FILE), with chains numbered as in scan_chains.txt and positions counted from scan_in (1 is the first register)"
    puts $stream "instance,kind,group,master,x_um,y_um,orient,clock,chain,position,ties"
  } else {
    puts $stream "# make spare-inventory LEVEL=$level_name: the spares of $::env(DEF_FILE), used as $mapping_file gives, with chains numbered as in scan_chains.txt and positions counted from scan_in (1 is the first register)"
    puts $stream "instance,kind,group,use,master,x_um,y_um,orient,clock,chain,position,ties"
  }
  foreach row [lsort -index 0 [lsort -index 1 -integer $rows]] {
    lassign $row group - name kind
    set inst [dict get $spares $name]
    lassign [$inst getLocation] x y
    set clock ""
    set chain ""
    set position ""
    set ties {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
      }
      if {[dict exists $used $name]} {
        if {[$iterm isInputSignal] && [regexp {^spare_\d\d_(low|high)$} [$net getName]]} {
          lappend ties "$pin=[$net getName]"
        }
      } elseif {[dict exists $tie_pin $kind] || ([$iterm isInputSignal] && !([dict exists $clock_of_kind $kind] && $pin in $flop_pins))} {
        lappend ties "$pin=[$net getName]"
      }
    }
    if {[dict exists $clock_of_kind $kind]} {
      set clock [lindex [trace_to_port [$inst findITerm CLK]] 0]
      lassign [dict get $place $inst] chain position
    }
    set use [expr {$mapping_file eq "" ? "" : [dict exists $used $name] ? "used," : "free,"}]
    puts $stream [format "%s,%s,%s,%s%s,%.3f,%.3f,%s,%s,%s,%s,%s" $name $kind $group $use [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $clock $chain $position [join [lsort $ties] ";"]]
  }
  close $stream
  puts "inventory of [dict size $spares] spares written to $::env(SPARE_INVENTORY)"
}

finish
