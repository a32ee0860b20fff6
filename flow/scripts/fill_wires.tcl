# FILL AS A GROUNDED NET
# The extractor leaves out fill objects, whether read from the DEF's FILLS or made in the database, and counts
# the special wires of supply nets. The fill is therefore read in as wires of a ground net of its own. A grounded
# shape adds at least as much capacitance as the same shape floating, so the result bounds the fill's effect.
proc read_fill_wires {shapes} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set fill_net [odb::dbNet_create $block metal_fill]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  set stream [open $shapes]
  set boxes [dict create]
  while {[gets $stream line] >= 0} {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "fill on $name, which the technology does not have"
    }
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] {
      lappend box [expr {round($value * $dbu)}]
    }
    # A special wire with odd sides in both directions can't be written to DEF, so such a box gives up one unit.
    lassign $box x1 y1 x2 y2
    if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
      incr x2 -1
    }
    odb::dbSBox_create $fill_wire $layer $x1 $y1 $x2 $y2 FILLWIRE
    dict incr boxes $name
  }
  close $stream
  if {[dict size $boxes] == 0} {
    error "no fill in $shapes"
  }
  dict for {name count} $boxes {
    puts "fill boxes on $name: $count"
  }
}

# Sum of the nets' capacitance in a SPEF, in its own unit.
proc total_capacitance {spef} {
  set stream [open $spef]
  set total 0.0
  set nets 0
  while {[gets $stream line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set total [expr {$total + [lindex $line 2]}]
      incr nets
    }
  }
  close $stream
  return [list $total $nets]
}

# A fill that the extraction did not see would show as no change at all, and pass for a harmless one.
proc compare_fill_capacitance {bare_spef fill_spef} {
  lassign [total_capacitance $bare_spef] bare_cap bare_nets
  lassign [total_capacitance $fill_spef] fill_cap fill_nets
  if {$fill_nets != $bare_nets || $fill_cap <= $bare_cap} {
    error "with fill the extraction gives $fill_nets nets and $fill_cap of capacitance,\
      without it $bare_nets nets and $bare_cap"
  }
  puts [format "net capacitance, nominal SPEF: %.2f without fill, %.2f with it (%+.2f%%)" \
    $bare_cap $fill_cap [expr {100.0 * ($fill_cap - $bare_cap) / $bare_cap}]]
}
