# SPARE CELLS
# Placed after the first global placement, in groups on a grid over the core. A group takes two rows: its flops,
# buffer and ties in the lower one, its gates and diode in the upper one. Gates, ties and diodes are held from
# repair; flops stay free, so that the tree builder can buffer their clock and hold repair their scan nets.
proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

proc spare_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc spare_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Groups ordered from the south-west corner, row by row.
proc spare_group_centers {} {
  global spare_grid
  set core [[ord::get_db_block] getCoreArea]
  lassign $spare_grid columns rows
  set centers {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centers [list \
        [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}] \
        [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]]
    }
  }
  return $centers
}

proc register_centroid {clock} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || ![is_scan_flop $inst] || [flop_domain $inst] ne $clock} {
      continue
    }
    lassign [flop_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "spares: no registers on $clock"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc insert_spares {inventory summary} {
  global spare_grid spare_south_band spare_gates spare_buffer spare_diode spare_tie_high spare_tie_low
  global spare_flop spare_flop_high spare_cfg_flops scan_pins
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
  set first_row [lindex $rows 0 1]
  set row_height [[$first_row getBBox] dy]
  set site_width [$first_row getSpacing]
  set band_top [expr {[$core yMin] + $spare_south_band * [$core dy]}]

  set clock_net(clk) [[$block findBTerm clk] getNet]
  set clock_net(cfg_clk) [[$block findBTerm cfg_clk] getNet]
  set scan_enable [[$block findBTerm scan_en] getNet]

  # cfg_clk flops go to the groups nearest the cfg_clk registers
  set centers [spare_group_centers]
  lassign [register_centroid cfg_clk] cfg_x cfg_y
  set ranked {}
  set index 0
  foreach center $centers {
    lassign $center x y
    lappend ranked [list [expr {abs($x - $cfg_x) + abs($y - $cfg_y)}] $index]
    incr index
  }
  set cfg_groups [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$spare_cfg_flops - 1}]] {lindex $item 1}]

  set stream [open $inventory w]
  puts $stream "instance,kind,group,master,x_um,y_um,orient,clock,ties"
  set area 0.0
  set count 0
  set index 0
  foreach center $centers {
    lassign $center center_x center_y
    set group [format %02d $index]

    # lower row index, clear of the input band
    set lower [expr {int(round(($center_y - $row_height - [$core yMin]) / double($row_height)))}]
    set lowest [expr {int(ceil(($band_top - [$core yMin]) / double($row_height)))}]
    set lower [expr {max($lower, $lowest)}]

    set low [spare_net "spare_${group}_low"]
    set high [spare_net "spare_${group}_high"]
    set cells(0) {}
    set cells(1) {}
    lappend cells(0) [list flop $spare_flop clk]
    if {$index in $cfg_groups} {
      lappend cells(0) [list cfgflop $spare_flop cfg_clk]
    }
    lappend cells(0) [list buf $spare_buffer {}] [list tiehi [lindex $spare_tie_high 0] {}] [list tielo [lindex $spare_tie_low 0] {}]
    foreach {kind master} $spare_gates {
      lappend cells(1) [list $kind $master {}]
    }
    lappend cells(1) [list diode $spare_diode {}]

    foreach level {0 1} {
      set row [lindex $rows [expr {$lower + $level}] 1]
      set width 0
      foreach cell $cells($level) {
        incr width [[spare_master [lindex $cell 1]] getWidth]
      }
      set x [expr {round($center_x - $width / 2.0)}]
      set x [expr {[$core xMin] + $site_width * int(round(($x - [$core xMin]) / double($site_width)))}]
      set y [[$row getBBox] yMin]
      foreach cell $cells($level) {
        lassign $cell kind master_name clock
        set master [spare_master $master_name]
        set name "spare_${group}_${kind}"
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [$master getWidth]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr count

        # ties and clock
        set ties {}
        switch -- $kind {
          tiehi {
            [$inst findITerm [lindex $spare_tie_high 1]] connect $high
          }
          tielo {
            [$inst findITerm [lindex $spare_tie_low 1]] connect $low
          }
          flop - cfgflop {
            foreach iterm [spare_inputs $inst] {
              set pin [[$iterm getMTerm] getName]
              if {$pin eq "CLK"} {
                $iterm connect $clock_net($clock)
              } elseif {$pin eq [dict get $scan_pins enable]} {
                $iterm connect $scan_enable
              } elseif {$pin eq [dict get $scan_pins input]} {
                continue
              } elseif {$pin in $spare_flop_high} {
                $iterm connect $high
                lappend ties "$pin=[$high getName]"
              } else {
                $iterm connect $low
                lappend ties "$pin=[$low getName]"
              }
            }
          }
          default {
            foreach iterm [spare_inputs $inst] {
              $iterm connect $low
              lappend ties "[[$iterm getMTerm] getName]=[$low getName]"
            }
          }
        }
        if {$kind ni {flop cfgflop}} {
          $inst setDoNotTouch 1
        }
        set location [$inst getLocation]
        puts $stream [format "%s,%s,%s,%s,%.3f,%.3f,%s,%s,%s" $name $kind $group $master_name \
          [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
          [$inst getOrient] $clock [join $ties ";"]]
        join_region $inst
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr index
  }
  close $stream

  # SUMMARY
  # Worst distance from a logic cell to the centre of a group as placed, Manhattan, on the placement as it stands.
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] - group]} {
      set box [$inst getBBox]
      lappend bounds($group) [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set centers {}
  foreach group [lsort [array names bounds]] {
    set xs [lsort -integer [concat {*}[lmap {x0 y0 x1 y1} $bounds($group) {list $x0 $x1}]]]
    set ys [lsort -integer [concat {*}[lmap {x0 y0 x1 y1} $bounds($group) {list $y0 $y1}]]]
    lappend centers [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]]
  }
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [flop_center $inst] x y
    set nearest 1e30
    foreach center $centers {
      set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set stream [open $summary w]
  puts $stream [format "groups %d" [llength $centers]]
  puts $stream [format "cells %d" $count]
  puts $stream [format "area_um2 %.1f" $area]
  puts $stream [format "core_share %.4f" [expr {$area / $core_area}]]
  puts $stream [format "cfg_groups %s" [join [lmap group $cfg_groups {format %02d $group}] " "]]
  puts $stream [format "worst_distance_um %.1f at %s" [expr {$worst / $dbu}] $worst_cell]
  close $stream
}

# A spare inside a lane's region joins the lane's group, since the region is the lane's alone.
proc join_region {inst} {
  set box [$inst getBBox]
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach boundary [$region getBoundaries] {
      set inside [expr {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
                        && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]}]
      set overlap [expr {[$box xMax] > [$boundary xMin] && [$box xMin] < [$boundary xMax]
                         && [$box yMax] > [$boundary yMin] && [$box yMin] < [$boundary yMax]}]
      if {$inside} {
        $group addInst $inst
        return
      } elseif {$overlap} {
        error "spares: [$inst getName] crosses the edge of region [$region getName]"
      }
    }
  }
}
