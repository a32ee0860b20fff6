# GLOBAL ROUTE
# Metal2 carries the cells' pin access, so it keeps most room back; Metal3 less, the upper layers little.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_setup_floor -0.1                 ;# ns of slow-corner setup slack below which detailed routing waits

# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_margin 30                    ;# percent below the allowed ratios

# LIMITS
# Sign-off's slow corner takes the nominal extraction's capacitance times 1.12, so repairs keep that much back.
set cap_margin 15                        ;# percent
set slew_margin 10                       ;# percent

# EXTRACTION
set rcx_rules $platform/IHP_rcx_patterns.rules
# Cut resistances in ohms. The technology LEF leaves Via3 without one; it takes the 20 ohms of the other vias.
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia2 2.2}
# Capacitance of the kit's max and min extraction against its nominal rules
set extraction_scale {slow 1.12 fast 0.88}

# FILL
# Plain fill only: decap cells break the Metal1 spacing rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
