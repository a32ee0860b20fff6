# ECO
# Times in ps. A round runs where extracted timing misses setup or hold at either corner, or a slew or load limit.
set eco_setup_margin 5
set eco_hold_margin 3
