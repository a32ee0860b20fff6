source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl
set ::clock_tree_built 1
set work_dir $::env(REFERENCE_DIR)
file mkdir $work_dir
unset -nocomplain ::reference_corners
read_stage wmv $::env(FINAL_DIR)
source $flow_dir/scripts/extract.tcl
extract_wires $work_dir/final.spef

# Worst fast-corner hold and slow-corner setup from the functional and the register-port inputs, and the reference
# register of each.
proc port_figures {label} {
  global stream
  foreach {group ports} {engine {rec_* tap_*} register {reg_req reg_write reg_addr* reg_wdata*}} {
    set inputs [get_ports $ports]
    foreach {corner side} {fast min slow max} {
      set path [lindex [sta::find_timing_paths -path_delay $side -corner [sta::find_corner $corner] -from $inputs \
        -group_path_count 1] 0]
      set slack [sta::time_sta_ui [$path slack]]
      with_output_to_variable report [list report_checks -path_delay $side -corner $corner -from $inputs \
        -format full_clock_expanded -digits 4]
      set lines [split $report \n]
      set reference [lindex [lindex $lines [expr {[lsearch -glob $lines *external*] - 1}]] 3]
      puts $stream [format "%-27s %-8s %-4s %-3s %9.4f  %s" $label $group $corner $side $slack $reference]
    }
  }
}

set stream [open $::env(REFERENCE_REPORT) w]
puts $stream "$level: port paths by the reference register of their budgets"
port_figures "one register, before wires"
set ::reference_corners {max slow min fast}
refresh_port_budgets
port_figures "each corner's, with wires"
close $stream
