source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl
source $flow_dir/$level/gds.tcl
set final_dir $::env(FINAL_DIR)
# The last stage's database: the ECO's, or the Vt recovery's where a level has one.
if {[info exists ::env(FINAL_SOURCE)]} {
  read_db $::env(FINAL_SOURCE)
} else {
  read_db $::env(ECO_DIR)/eco.odb
}

# FINAL VIEWS
file mkdir $final_dir
write_db $final_dir/wmv.odb
write_def $final_dir/wmv.def
set physical_cells [concat $tap_master $fill_cells]
write_verilog -remove_cells $physical_cells $final_dir/wmv.v

# INPUTS OF THE GDS MERGE
set stream [open $final_dir/gds_inputs.txt w]
puts $stream "tech [file normalize $klayout_tech]"
puts $stream "def [file normalize $final_dir/wmv.def]"
foreach lef [concat [list $tech_lef] $cell_lefs] {
  puts $stream "lef [file normalize $lef]"
}
foreach gds $cell_gds {
  puts $stream "gds [file normalize $gds]"
}
foreach {from to} $pin_copies {
  puts $stream "pin_copy $from $to"
}
puts $stream "top wmv"
puts $stream "out [file normalize $final_dir/wmv.gds]"
close $stream
