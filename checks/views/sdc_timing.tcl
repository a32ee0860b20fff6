set level $::env(LEVEL)
set view_corner $::env(VIEW_CORNER)
set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source $flow_dir/$level/setup.tcl
# The level's settings are read for its libraries alone. Its reference_corners is a layout setting that sign-off's
# session never has, and with it the constraints ask OpenSTA for a proc that only the layout tool's session defines.
unset -nocomplain ::reference_corners
foreach lib $liberty($view_corner) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design wmv
read_spef $::env(SPEF)

# SIGN-OFF OR INTEGRATION CONSTRAINTS
if {$::env(SIDE) eq "signoff"} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(MODE)
  source $::env(SDC)
} else {
  read_sdc $::env(SDC)
}

# SLACK BY PORT
set stream [open $::env(OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] in {clk cfg_clk}} {
    continue
  }
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  puts $stream "[get_name $port] [join $values]"
}
close $stream
puts "sdc_timing: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
