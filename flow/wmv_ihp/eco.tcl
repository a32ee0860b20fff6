# ECO
# Times in ns. A round runs where extracted timing misses setup or hold at either corner, or a slew or load limit.
set eco_setup_margin 0.03
set eco_hold_margin 0.02
