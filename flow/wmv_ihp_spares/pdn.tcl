# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# TopMetal2 straps are 6 um wide, so a pair keeps far over the 5 um that wide lines need side by side.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 13.6 -starts_with POWER
add_pdn_stripe -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -starts_with POWER

# VIAS
add_pdn_connect -layers {Metal1 TopMetal1}
add_pdn_connect -layers {TopMetal1 TopMetal2}
