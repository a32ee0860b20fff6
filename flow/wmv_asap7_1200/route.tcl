# GLOBAL ROUTE
# The south pins crowd the lower layers under the centre of the edge, so M2 and M3 keep more room back.
set layer_adjustments {M2 0.35 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2}
set grt_setup_floor -10                  ;# ps of slow-corner setup slack below which detailed routing waits

# ANTENNAS
set antenna_diode {}                     ;# the kit has no antenna rules

# LIMITS
set cap_margin 5                         ;# percent
set slew_margin 5                        ;# percent

# EXTRACTION
set rcx_rules $platform/rcx_patterns.rules
# Cut resistances in ohms, as the kit's wire estimates give them (V9 as V8)
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set extraction_scale {slow 1 fast 1}     ;# the kit has one set of rules

# FILL
# Every row is filled; the taps stay. Each gap takes the filler of its neighbours' threshold flavour.
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
