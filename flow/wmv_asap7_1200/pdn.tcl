# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
# M9 straps come in VDD and VSS pairs 2 um apart, and the pairs are spread so that a rail's stretch beyond the last
# strap of its net is half the pitch between straps. A rail then drops about as much at the core's edge as midway
# between straps. With 20 um pairs started at the west edge, VSS was 21 um from the east edge and dropped 4.5%.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_width 1.6
set strap_gap 2.0
set strap_pairs 8
set pair_width [expr {2 * $strap_width + $strap_gap}]
set strap_pitch [expr {($core_width + $pair_width - $strap_width) / $strap_pairs}]
set strap_offset [expr {$strap_pitch / 2 - $pair_width + $strap_width}]
add_pdn_stripe -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $strap_offset \
  -starts_with POWER
# M8 runs along the rails, so its straps are narrow and lie midway between two rails:
# a strap over a rail would cut that rail's stacks to M9.
add_pdn_stripe -layer M8 -width 0.08 -spacing 9.91 -pitch 19.98 -offset 0.135 -starts_with POWER

# VIAS
# Cuts above M5 keep a 0.114 um pitch, wider than the via rule's default, to meet V6 and V8 spacing. A stack from
# the rails to M9 takes four columns: across the full strap its M7 pad was 1.5 um wide, over M7's 0.64 um limit on
# horizontal width, and with five its M5 pad was 0.48 um wide, an even multiple of M5's minimum width (M5.W.3).
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114
