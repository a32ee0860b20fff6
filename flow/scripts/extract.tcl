# EXTRACTION
# The kit gives its cut resistances only to the wire estimates (set_layer_rc -via), and the technology LEF of
# ASAP7 has none, so extraction would see ideal vias. They are copied to the technology before extracting.
# Each corner then reads its own copy of the nominal SPEF, with the capacitance unit scaled to that corner's
# extraction (max at the slow corner, min at the fast one).
proc extract_wires {spef} {
  global rcx_rules via_resistance extraction_scale
  set tech [ord::get_db_tech]
  dict for {layer ohms} $via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  set stream [open $spef]
  set text [read $stream]
  close $stream
  foreach corner {slow fast} {
    set scale [dict get $extraction_scale $corner]
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "extract_wires: no '*C_UNIT 1 PF' line in $spef"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set stream [open $corner_spef w]
    puts -nonewline $stream $scaled
    close $stream
    read_spef -corner $corner $corner_spef
  }
}
