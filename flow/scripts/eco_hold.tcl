# HELD WIRING
# The router moves neighbouring wires and clock trunks even on nets that it is not asked to route, and it keeps
# special wiring as it is. Every routed net but those named becomes special, its wires and vias copied shape for
# shape, so that only the named nets can change.
proc hold_wiring {routed_names} {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $routed_names {
    dict set routed $name 1
  }
  set shape [odb::new_dbShape]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::delete_dbWireShapeItr $shapes
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    lappend held $net
  }
  return $held
}

# The held nets give up their copies again, so that a DEF written afterwards carries the routed nets alone.
proc release_wiring {held} {
  foreach net $held {
    $net destroySWires
    $net clearSpecial
  }
}
