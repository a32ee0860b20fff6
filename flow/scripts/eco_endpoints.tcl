source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/route.tcl
source $flow_dir/scripts/extract.tcl
source $flow_dir/scripts/fill_wires.tcl
set ::clock_tree_built 1
set work_dir $::env(ENDPOINT_DIR)
file mkdir $work_dir
read_db $::env(ENDPOINT_DB)
read_constraints

set stream [open $::env(ECO_ENDPOINTS)]
set endpoints {}
foreach line [split [read $stream] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend endpoints $line
  }
}
close $stream

proc endpoint_slacks {endpoints} {
  set result {}
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
      error "no endpoint $endpoint"
    }
    lappend result [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $result
}

# WITHOUT AND WITH THE METAL FILL
extract_wires $work_dir/bare.spef
refresh_port_budgets
set bare [endpoint_slacks $endpoints]
read_fill_wires $::env(FILL_SHAPES)
extract_wires $work_dir/fill.spef
refresh_port_budgets
set filled [endpoint_slacks $endpoints]

set stream [open $work_dir/endpoints.tsv w]
puts $stream [join {endpoint setup_without_fill setup_with_fill hold_without_fill hold_with_fill} \t]
foreach endpoint $endpoints {bare_setup bare_hold} $bare {fill_setup fill_hold} $filled {
  puts $stream [join [list $endpoint [format %.4f $bare_setup] [format %.4f $fill_setup] [format %.4f $bare_hold] \
    [format %.4f $fill_hold]] \t]
}
close $stream
