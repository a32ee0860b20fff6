source [file join [file dirname [info script]] load.tcl]
source $flow_dir/$level/place.tcl
read_db $::env(TRIAL_SOURCE)
read_constraints
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set clock_net [[$block findBTerm clk] getNet]

# SPARE CLOCK GATES
# Each clk spare flop moves behind a gate of its own group: the kit's gate as the design's gates use it, with its
# enable on the group's tie-high and its test enable on the flop's own scan_en branch. The gate starts on top of
# its flop and is legalised below.
set gates {}
foreach flop [$block getInsts] {
  if {![regexp {^spare_(\d+)_flop$} [$flop getName] - group]} {
    continue
  }
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] ne $clock_net} {
    error "spare gates: [$flop getName] is not on clk"
  }
  set high [$block findNet spare_${group}_high]
  set scan_enable [[$flop findITerm [dict get $scan_pins enable]] getNet]
  if {$high eq "NULL" || $scan_enable eq "NULL"} {
    error "spare gates: group $group has no tie-high or scan_en net"
  }

  set gate [odb::dbInst_create $block $gate_master spare_${group}_clkgate]
  $gate setOrient [$flop getOrient]
  $gate setLocation {*}[$flop getLocation]
  $gate setPlacementStatus PLACED
  if {[$flop getGroup] ne "NULL"} {
    [$flop getGroup] addInst $gate
  }

  set gated [odb::dbNet_create $block spare_${group}_gclk]
  [$gate findITerm CLK] connect $clock_net
  # the group's ties are held from repair, so the hold is lifted for the new connection alone
  $high setDoNotTouch 0
  [$gate findITerm GATE] connect $high
  $high setDoNotTouch 1
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated
  $clock_pin disconnect
  $clock_pin connect $gated
  lappend gates $gate $flop
}
set expected [tcl::mathop::* {*}$spare_grid]
if {[llength $gates] != 2 * $expected} {
  error "spare gates: [expr {[llength $gates] / 2}] spare flops on clk, expected $expected"
}

# LEGALISE THE GATES ALONE
# Every placed cell is locked around the legaliser and set back after, so only the new gates move. The gates then
# stay fixed, as the other spares are.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_*_clkgate [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
set stream [open $report_dir/spare_gates.csv w]
puts $stream "gate,flop,x_um,y_um,distance_um"
set worst 0.0
foreach {gate flop} $gates {
  $gate setPlacementStatus FIRM
  lassign [$gate getLocation] x y
  lassign [$flop getLocation] flop_x flop_y
  set distance [expr {(abs($x - $flop_x) + abs($y - $flop_y)) / double($dbu)}]
  set worst [expr {max($worst, $distance)}]
  puts $stream [format "%s,%s,%.3f,%.3f,%.3f" [$gate getName] [$flop getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $distance]
}
close $stream
puts [format "spare gates: %d inserted, farthest %.2f um from its flop" [expr {[llength $gates] / 2}] $worst]

global_connect
write_stage placed
