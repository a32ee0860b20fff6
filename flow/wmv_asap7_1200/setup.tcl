# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty by corner: SS 0.63 V 100 C for setup, FF for hold
foreach {corner tag} {slow SS fast FF} {
  set liberty($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SEQ_*_220123 SIMPLE_*_211120} {
      set pattern [string map [list * ${vt}_${tag}_nldm] $group]
      lappend liberty($corner) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${pattern}.lib*]
    }
  }
}
set rc_script $platform/setRC.tcl
set site asap7sc7p5t

# CELLS
# The 1.2 GHz grade: registers, latches and clock cells stay out of SLVT, and registers are LVT, so that SLVT goes
# into combinational cells alone; the clock tree takes LVT buffers (clock.tcl).
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* ICGx*DC*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
  DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R}
set tap_master TAPCELL_ASAP7_75t_R
set buffer_master BUFx4_ASAP7_75t_R
set scan_swap {
  {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}
}
set scan_pins {data D enable SE input SI outputs {QN}}
set slvt_pattern *_ASAP7_75t_SL

# TIMING
# Port budgets count from each corner's own reference register, as sign-off times them (wmv.sdc).
set ::reference_corners {max slow min fast}

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set tie_pins {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L}
