source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source $flow_dir/$level/route.tcl
source $flow_dir/$level/recover.tcl
set ::clock_tree_built 1
set recover_dir $::env(RECOVER_DIR)
read_stage eco $::env(ECO_DIR)
file mkdir $recover_dir
source $flow_dir/scripts/extract.tcl

proc leakage {corner} {
  with_output_to_variable report [list report_power -corner $corner -digits 8]
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leak total]} {
    error "recover: no Total line in the power report at $corner"
  }
  return $leak
}

proc figures {label} {
  global slvt_pattern report_dir
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
      continue
    }
    incr logic
    if {[string match $slvt_pattern [$master getName]]} {
      incr slvt
    }
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "%s: setup %.4f, hold %.4f, SLVT %d of %d (%.2f%%), leakage slow %.4e W, fast %.4e W" $label \
    $setup $hold $slvt $logic [expr {100.0 * $slvt / $logic}] [leakage slow] [leakage fast]]
  puts $line
  set stream [open $report_dir/recover_figures.txt a]
  puts $stream $line
  close $stream
  return $setup
}

# BEFORE
file delete $report_dir/recover_figures.txt
extract_wires $recover_dir/before.spef
refresh_port_budgets
set setup_before [figures before]

# CANDIDATES
# SLVT logic cells with an LVT twin, most slack first. Registers, clock gates and every cell on a clock net stay.
lassign $recovery_flavours fast_suffix slow_suffix
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match *$fast_suffix $name] || [$master isSequential] || [string match ICG* $name]} {
    continue
  }
  set twin [string range $name 0 end-[string length $fast_suffix]]$slow_suffix
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    continue
  }
  set outputs {}
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [sta::is_clock [sta::db_to_sta_pin $iterm]]} {
      set clocked 1
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs [sta::db_to_sta_pin $iterm]
    }
  }
  if {$clocked || ![llength $outputs]} {
    continue
  }
  set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
  lappend candidates [list $slack [$inst getName] $name $twin $outputs]
}
puts "recover: [llength $candidates] SLVT logic cells with an LVT twin"

# SWAPS
# Each swap keeps the cell's footprint and pins, so the routing stays. A swap that takes the slack through the cell
# under the margin is undone. The self-test sets RECOVERY_FORCED to keep every swap, margin or not, so that the
# closing check below must fail.
set forced [expr {[info exists ::env(RECOVERY_FORCED)] && $::env(RECOVERY_FORCED)}]
set kept 0
set undone 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  lassign $candidate slack inst_name name twin outputs
  if {$slack < $recovery_setup_margin && !$forced} {
    continue
  }
  replace_cell $inst_name [lindex [get_lib_cells */$twin] 0]
  set after [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
  if {$after < $recovery_setup_margin && !$forced} {
    replace_cell $inst_name [lindex [get_lib_cells */$name] 0]
    incr undone
  } else {
    incr kept
  }
}
puts "recover: $kept cells to LVT, $undone swaps undone"

# FILL
# Fillers take their neighbours' flavour, so they are placed again.
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage recover $recover_dir

# AFTER
extract_wires $recover_dir/after.spef
refresh_port_budgets
set setup_after [figures after]
set floor [expr {min($setup_before, $recovery_setup_margin)}]
if {$setup_after < $floor} {
  error [format "recover: setup %.4f after the swaps, below %.4f" $setup_after $floor]
}

# REPORTS
report_slack_table $report_dir/recover_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 > $report_dir/recover_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 4 >> $report_dir/recover_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> $report_dir/recover_timing.rpt
report_design_area >> $report_dir/recover_timing.rpt
