source [file join [file dirname [info script]] views_load.tcl]

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the chip routes around it. The writer
# leaves out the cut layers, and each one between two blocked metal layers is blocked as well.
set raw $work_dir/raw.lef
write_abstract_lef -bloat_occupied_layers $raw

set stream [open $raw]
set text [read $stream]
close $stream
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> obstructions]} {
  error "views_layout: the abstract has no obstructions"
}
set blocked [regexp -all -inline {LAYER\s+(\S+)\s*;} $obstructions]
set blocked [lmap {match layer} $blocked {set layer}]
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height

set lines {}
set below ""
set cut ""
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  switch [$layer getType] {
    ROUTING {
      if {$cut ne "" && $below in $blocked && $name in $blocked && $cut ni $blocked} {
        lappend lines "    LAYER $cut ;" "     RECT  0 0 $width $height ;"
      }
      set below $name
      set cut ""
    }
    CUT {
      set cut $name
    }
  }
}
set at [string first "\n  END\nEND wmv" $text]
if {$at < 0} {
  error "views_layout: the abstract does not end its obstructions where expected"
}
set text "[string range $text 0 $at][join $lines \n][string range $text $at end]"
set stream [open $raw w]
puts -nonewline $stream $text
close $stream
stamp_view $raw $views_dir/wmv.lef "#" "" {}

# NETLIST WITH SUPPLIES
# Taps and fill hold no devices and stay out, as in the simulation netlist.
write_verilog -include_pwr_gnd -remove_cells [concat $tap_master $fill_cells] $views_dir/wmv_lvs.v
