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
set stream [open $out/expect w]
puts $stream $expect
close $stream
