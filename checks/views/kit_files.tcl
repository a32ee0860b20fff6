set flow_dir [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow]
source $flow_dir/$::env(LEVEL)/setup.tcl

# OPTIONS OF THE CHECKS
switch [lindex $argv 0] {
  lef {
    set options [list --tech-lef $tech_lef]
    foreach lef $cell_lefs {
      lappend options --cell-lef $lef
    }
  }
  slow - fast {
    set options {}
    foreach lib $liberty([lindex $argv 0]) {
      lappend options --kit-liberty $lib
    }
  }
  default {
    error "kit_files: name lef, slow or fast"
  }
}
puts [join $options]
