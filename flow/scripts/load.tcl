# SESSION
set level $::env(LEVEL)
set place_dir $::env(PLACE_DIR)
set report_dir $::env(REPORT_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set_thread_count $::env(THREADS)

source $flow_dir/$level/setup.tcl
source $flow_dir/scripts/scan.tcl

# LIBRARIES
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $liberty($corner) {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

proc read_stage {stage {dir ""}} {
  global place_dir
  if {$dir eq ""} {
    set dir $place_dir
  }
  read_db $dir/$stage.odb
  read_constraints
}

proc read_constraints {} {
  global rc_script dont_use clock_wire_layer
  read_sdc $::env(FLOW_SDC)
  source $rc_script
  if {[info exists clock_wire_layer] && $clock_wire_layer ne ""} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  set_dont_use $dont_use
}

# CLOCK ARRIVALS
# The rising arrival at each register clock pin of a clock at one corner, midway between early and late, as a list
# of pins and times. The constraints take each corner's port reference from it where a level sets reference_corners,
# and the clock tree reports take their spread.
proc clock_arrivals {clock corner} {
  if {$corner ni [lmap scene [sta::scenes] { $scene name }]} {
    error "clock_arrivals: corner $corner is not loaded"
  }
  set head "([get_name [get_clocks $clock]] ^) r "
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[clock_gate_pin $pin]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "clock_arrivals: no rising arrival of $clock at [get_full_name $pin] at corner $corner"
    }
    lappend arrivals $pin [expr {($early + $late) / 2}]
  }
  if {![llength $arrivals]} {
    error "clock_arrivals: no rising arrival of $clock at a register at corner $corner"
  }
  return $arrivals
}

# A clock gate drives a clock from its output, so its clock pin is no sink of the tree.
proc clock_gate_pin {pin} {
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

# A level that sets reference_corners picks the port budgets' reference registers from timing with wires, so it
# reads the constraints again once the parasitics are in.
proc refresh_port_budgets {} {
  if {[info exists ::reference_corners]} {
    read_sdc $::env(FLOW_SDC)
  }
}

proc write_stage {stage {dir ""}} {
  global place_dir
  if {$dir eq ""} {
    set dir $place_dir
  }
  file mkdir $dir
  write_db $dir/$stage.odb
  write_def $dir/$stage.def
}
