set side $::env(SIDE)
set level $::env(LEVEL)
set view_corner $::env(VIEW_CORNER)
set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source $flow_dir/$level/setup.tcl

# The model side needs the kit's cells too, for the drivers of the constraints.
foreach lib $liberty($view_corner) {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_verilog $::env(NETLIST)
  link_design wmv
  read_spef $::env(SPEF)

  # Drivers without parasitics: only those of nets that have no load may stand (ASAP7's full adders leave CON open).
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set open_drivers 0
  set loaded_drivers {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {$net ne "" && ([llength $loads] > 0 || [llength [get_ports -quiet -of_objects $net]] > 0 && $pin ne "")} {
      lappend loaded_drivers $name
    } else {
      incr open_drivers
    }
  }
  puts "port_timing: [llength $loaded_drivers] unannotated drivers with loads, $open_drivers without [lrange $loaded_drivers 0 4]"
} else {
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design wmv_views_check
}

# CONSTRAINTS
# Clocks, drivers and loads of the integration constraints; no derates, uncertainty or exceptions.
source $::env(CONSTRAINTS)
set clocks [get_ports {clk cfg_clk}]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk cfg_clk}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_input_delay 0 -clock cfg_clk -add_delay $inputs
set_output_delay 0 -clock clk [all_outputs]
set_output_delay 0 -clock cfg_clk -add_delay [all_outputs]

# SLACK BY PORT
# Each port is timed at 0 against both clocks.
set stream [open $::env(OUT) w]
foreach port [concat $inputs [all_outputs]] {
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  puts $stream "[get_name $port] [join $values]"
}
close $stream
puts "port_timing: [llength $inputs] inputs, [llength [all_outputs]] outputs"
