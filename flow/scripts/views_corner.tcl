source [file join [file dirname [info script]] views_load.tcl]

# EXTRACTION
# Extraction takes the kit's cut resistances, which the routed database need not hold. The corner's SPEF is the
# nominal one with its capacitance unit scaled to that corner, as in the ECO stage.
set tech [ord::get_db_tech]
dict for {layer ohms} $via_resistance {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
set nominal $work_dir/nominal_$view_corner.spef
write_spef $nominal

set stream [open $nominal]
set text [read $stream]
close $stream
set scale [dict get $extraction_scale $view_corner]
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
  error "views_corner: no '*C_UNIT 1 PF' line in $nominal"
}
set spef $views_dir/wmv_$view_corner.spef
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
unset text
file delete $nominal
read_spef $spef

# SIGN-OFF CONSTRAINTS
# The functional mode as sign-off reads it, one corner a session, so the layout's per-corner reference is left out.
# Its port budgets count from the clock arrival at a reference register, which is resolved here for the integration
# constraints.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
unset -nocomplain ::reference_corners
source $::env(VIEWS_SDC)

set stream [open $work_dir/arrival_$view_corner.tcl w]
foreach clock {clk cfg_clk} {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    error "views_corner: $clock has no reference register; is the clock tree built?"
  }
  set pin [lindex $reference $at+1]
  puts $stream [list set arrival($clock,pin) [get_full_name $pin]]
  puts $stream [list set arrival($clock,early) [get_property $pin arrival_min_rise]]
  puts $stream [list set arrival($clock,late) [get_property $pin arrival_max_rise]]
}

# BUDGETS
# The numbers of the functional mode, which the shift mode derives its own from.
foreach name {clk_period cfg_period shift_period setup_margin hold_margin bus_input result_output register_delay
              shift_delay driver_cell driver_pin port_load crossing_bound} {
  puts $stream [list set budget($name) [set ::$name]]
}
close $stream
