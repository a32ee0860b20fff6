# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
# The M9 pairs sit symmetric in the core, so that each net has a strap within about 12 um of either edge; with the
# first pair at the west edge, the east edge was 21 um from its nearest VSS strap and dropped 4.5%.
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_pitch 20.0
set strap_pairs [expr {int(floor(($core_width - $strap_pitch / 2 - 2.0) / $strap_pitch))}]
set strap_offset [expr {($core_width - $strap_pitch / 2 - $strap_pairs * $strap_pitch) / 2}]
add_pdn_stripe -layer M9 -width 1.6 -pitch $strap_pitch -offset $strap_offset -starts_with POWER
# M8 runs along the rails, so its straps are narrow and lie midway between two rails:
# a strap over a rail would cut that rail's stacks to M9.
add_pdn_stripe -layer M8 -width 0.08 -spacing 9.91 -pitch 19.98 -offset 0.135 -starts_with POWER

# VIAS
# Cuts above M5 keep a 0.114 um pitch, wider than the via rule's default, to meet V6 and V8 spacing. A stack from
# the rails to M9 takes four columns at most: across the full strap its M7 pad was 1.5 um wide, over M7's
# 0.64 um limit on horizontal width.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114
