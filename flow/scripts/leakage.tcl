set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/$::env(LEVEL)/setup.tcl

# LIBRARIES
# The typical corner takes the slow corner's files at TT.
define_corners typical slow
foreach lib $liberty(slow) {
  read_liberty -corner typical [string map {_SS_ _TT_} $lib]
  read_liberty -corner slow $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $::env(LEAKAGE_ODB)

# LEAKAGE
set stream [open $::env(LEAKAGE_REPORT) a]
foreach corner {typical slow} {
  with_output_to_variable report [list report_power -corner $corner -digits 8]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leak total]} {
    error "leakage: no Total line in the power report at $corner"
  }
  puts $stream [format "%-10s %-8s %.4e W" $::env(LEAKAGE_LABEL) $corner $leak]
}
close $stream
