source [file join [file dirname [info script]] views_load.tcl]

# TIMING MODEL
read_spef $views_dir/wmv_$view_corner.spef
read_sdc $::env(MODEL_SDC)
set raw $work_dir/raw_$view_corner.lib
write_timing_model -library_name ${views_name}_$view_corner -cell_name wmv $raw

# Each clock-to-output arc comes twice, and the copy with an sdf_cond carries the early times.
set stream [open $raw]
set text [read $stream]
close $stream
set notes {}
if {[regexp {sdf_cond : "1'b1"} $text]} {
  lappend notes "Each clock-to-output arc comes twice: the one with sdf_cond \"1'b1\" holds the early times."
}
unset text
stamp_view $raw $::env(LIBERTY_OUT) "/*" "*/" $notes
