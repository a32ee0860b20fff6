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
