set level $::env(LEVEL)
set root [file dirname [file dirname [file normalize [info script]]]]
set spoil $::env(SPOIL_CASE)
set out $::env(SPOIL_DIR)
set spare_procs_only 1
source $root/checks/spares.tcl
source $root/flow/$level/setup.tcl
source $root/flow/$level/place.tcl
source $root/flow/scripts/scan.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $liberty(slow) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set stream [open $::env(SPARES_PLACED)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

# An ECO's mapping table: its comment and header, and each row as a list of fields.
package require csv
set mapping_file [expr {[info exists ::env(SPARE_MAPPING)] ? $::env(SPARE_MAPPING) : ""}]
set mapping_head {}
set mapping_rows {}
if {$mapping_file ne ""} {
  set stream [open $mapping_file]
  set mapping_lines [split [string trimright [read $stream] \n] \n]
  close $stream
  set mapping_head [lrange $mapping_lines 0 1]
  foreach line [lrange $mapping_lines 2 end] {
    lappend mapping_rows [csv::split $line]
  }
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no $name"
  }
  return $inst
}

# drops the inventory's line of a spare, or spoils one of its fields
proc edit_line {name {field ""} {value ""}} {
  global lines
  set index [lsearch -glob $lines "$name,*"]
  if {$index < 0} {
    error "no $name in the inventory"
  }
  if {$field eq ""} {
    set lines [lreplace $lines $index $index]
  } else {
    set fields [split [lindex $lines $index] ,]
    lset fields $field $value
    lset lines $index [join $fields ,]
  }
}

# The first used spare, other than a flop and the row skipped, with a pin of the given use: {row pin net}. A pin
# is "tied" on one of its own group's tie nets, an "input" on any other net, or an "output".
proc used_pin {use {skip -1}} {
  global mapping_rows
  set index 0
  foreach row $mapping_rows {
    lassign $row - name group kind - pins
    if {$kind ne "flop" && $kind ne "cfgflop" && $index != $skip} {
      foreach item [split $pins ";"] {
        lassign [split $item =] pin net
        set iterm [[spare $name] findITerm $pin]
        set tied [regexp "^spare_${group}_(low|high)\$" $net]
        set found [expr {$use eq "output" ? [$iterm isOutputSignal] :
          $use eq "tied" ? [$iterm isInputSignal] && $tied : [$iterm isInputSignal] && !$tied}]
        if {$found} {
          return [list $index $pin $net]
        }
      }
    }
    incr index
  }
  error "no used spare with an $use pin in the mapping"
}

proc set_mapped_pin {index pin net} {
  global mapping_rows
  set pins {}
  foreach item [split [lindex $mapping_rows $index 5] ";"] {
    lappend pins [expr {[lindex [split $item =] 0] eq $pin ? "$pin=$net" : $item}]
  }
  lset mapping_rows $index 5 [join $pins ";"]
}

# The same kind of tie net in the next group.
proc other_tie {net} {
  global spare_grid
  regexp {^spare_(\d\d)_(low|high)$} $net - group level
  return spare_[format %02d [expr {([scan $group %d] + 1) % ([lindex $spare_grid 0] * [lindex $spare_grid 1])}]]_$level
}

# SPOILERS
# Group 12 stands away from the edges and holds no cfg_clk flop.
set group 12
set verdict ""
switch -- $spoil {
  intact {
    set expect {[1-9][0-9]* passed, 0 failed}
  }
  moved {
    set inst [spare spare_${group}_nand2]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
    $inst setPlacementStatus FIRM
    set verdict spare_places
  }
  resized {
    set inst [spare spare_${group}_nand2]
    set master [$inst getMaster]
    set family [regsub {_\d+$} [$master getName] ""]
    set other ""
    foreach lib [[ord::get_db] getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regsub {_\d+$} [$candidate getName] ""] eq $family && $candidate ne $master} {
          set other $candidate
        }
      }
    }
    if {$other eq "" || ![$inst swapMaster $other]} {
      error "no other size of [$master getName]"
    }
    set verdict spare_places
  }
  removed {
    odb::dbInst_destroy [spare spare_${group}_xor2]
    set verdict spare_groups
  }
  tie_open {
    [[spare spare_${group}_a21oi] findITerm A1] disconnect
    set verdict spare_ties
  }
  tie_moved {
    [[spare spare_${group}_a21oi] findITerm A1] connect [$block findNet spare_[format %02d [expr {$group + 1}]]_low]
    set verdict spare_ties
  }
  clock_swapped {
    set cfg_flop [lindex [split [lindex $lines [lsearch -glob $lines "*,cfgflop,*"]] ,] 0]
    [[spare spare_${group}_flop] findITerm CLK] connect [[[spare $cfg_flop] findITerm CLK] getNet]
    set verdict spare_flops
  }
  inventory_field {
    edit_line spare_${group}_mux2 4 "[lindex [split [lindex $lines [lsearch -glob $lines spare_${group}_mux2,*]] ,] 4]um"
    set verdict spare_inventory
  }
  inventory_missing {
    set lines {}
    set verdict spare_inventory
  }
  diode_missing {
    odb::dbInst_destroy [spare spare_${group}_diode]
    edit_line spare_${group}_diode
    set verdict spare_groups
  }
  chains_unbalanced {
    # A flop from the middle of one clk chain goes into the middle of another of the same length.
    set lengths [dict create]
    set chains [trace_chains]
    foreach chain $chains {
      lassign $chain domain members
      if {$domain eq "clk"} {
        dict lappend lengths [llength $members] $members
      }
    }
    set pair {}
    dict for {length lists} $lengths {
      if {[llength $lists] >= 2} {
        set pair [lrange $lists 0 1]
      }
    }
    if {$pair eq ""} {
      error "no two clk chains of one length"
    }
    lassign $pair from to
    set middle [expr {[llength $from] / 2}]
    set moved [lindex $from $middle]
    set input [dict get $scan_pins input]
    set moved_in [[$moved findITerm $input] getNet]
    set after [[lindex $from [expr {$middle + 1}]] findITerm $input]
    set moved_out [$after getNet]
    set target [[lindex $to [expr {[llength $to] / 2}]] findITerm $input]
    set target_in [$target getNet]
    $after connect $moved_in
    [$moved findITerm $input] connect $target_in
    $target connect $moved_out
    set verdict chain_balance
  }
  mapping_net {
    lassign [used_pin input] index pin
    lassign [used_pin output $index] other output output_net
    set_mapped_pin $index $pin $output_net
    set verdict spare_mapping
  }
  mapping_pin_missing {
    lassign [used_pin input] index pin
    set pins [split [lindex $mapping_rows $index 5] ";"]
    lset mapping_rows $index 5 [join [lsearch -all -inline -not -glob $pins $pin=*] ";"]
    set verdict spare_mapping
  }
  mapping_unconnected {
    # A row for a free spare of the same kind, in a group that the mapping does not use, with a used one's pins.
    lassign [used_pin input] index
    set row [lindex $mapping_rows $index]
    set used_groups [lsort -unique [lmap item $mapping_rows {lindex $item 2}]]
    foreach item [lrange $lines 1 end] {
      set free_group [lindex [split $item ,] 2]
      if {$free_group ni $used_groups} {
        break
      }
    }
    lset row 1 spare_${free_group}_[lindex $row 3]
    lset row 2 $free_group
    spare [lindex $row 1]
    lappend mapping_rows $row
    set verdict spare_mapping
  }
  used_moved {
    lassign [used_pin input] index
    set inst [spare [lindex $mapping_rows $index 1]]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [[lindex [$block getRows] 0] getSpacing]}] $y
    $inst setPlacementStatus FIRM
    set verdict spare_places
  }
  used_tie_moved {
    lassign [used_pin tied] index pin net
    [[spare [lindex $mapping_rows $index 1]] findITerm $pin] connect [$block findNet [other_tie $net]]
    set verdict spare_ties
  }
  used_tie_foreign {
    # The mapping names the other group's tie too, so only the rule of a group's own ties is left to catch it.
    lassign [used_pin tied] index pin net
    [[spare [lindex $mapping_rows $index 1]] findITerm $pin] connect [$block findNet [other_tie $net]]
    set_mapped_pin $index $pin [other_tie $net]
    set verdict spare_ties
  }
  default {
    error "no spoiler $spoil"
  }
}
if {$verdict ne ""} {
  set expect "FAIL $spoil $verdict:"
}

write_def $out/wmv.def
if {[llength $lines] > 0} {
  set stream [open $out/spares_placed.csv w]
  puts $stream [join $lines \n]
  close $stream
}
if {$mapping_file ne ""} {
  set stream [open $out/mapping.csv w]
  puts $stream [join $mapping_head \n]
  foreach row $mapping_rows {
    puts $stream [csv::join $row]
  }
  close $stream
}
set stream [open $out/expect w]
puts $stream $expect
close $stream
