# KIT
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]

# Liberty by corner: slow 1.08 V 125 C for setup, fast for hold
set liberty(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set rc_script $platform/setRC.tcl
set site CoreSite

# CELLS
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tap_master {}
set buffer_master sg13g2_buf_4
set scan_swap {
  {^sg13g2_dfrbp(q?)_([12])$} {sg13g2_sdfrbp\1_\2}
}
set scan_pins {data D enable SCE input SCD outputs {Q Q_N}}
set slvt_pattern {}

# TIMING
# Port budgets count from each corner's own reference register, as sign-off times them (wmv.sdc).
set ::reference_corners {max slow min fast}

# LAYERS
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set tie_pins {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
