lassign $argv kit out sdc
set sources [lrange $argv 3 end]
file mkdir $out

set_thread_count 4

# LIBRARIES
# Slow corner only. ASAP7 mixes the threshold flavours named in ASAP7_VTS; the first one is the main flavour.
if {$kit eq "asap7"} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  set cell_lef {LVT L RVT R SLVT SL}
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_VTS) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $cell_lef $vt]_1x_220121a.lef
  }
  # DFFHQx4 has no scan twin and scan flops are swapped in after the floorplan. The rest follows the layout flow.
  # SYNTH_DONT_USE adds a level's own bars, such as the SLVT registers and clock gates of a grade that mixes SLVT in.
  set dont_use {DFFHQx4* DFFL* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
  if {[info exists ::env(SYNTH_DONT_USE)]} {
    lappend dont_use {*}$::env(SYNTH_DONT_USE)
  }
  set_dont_use $dont_use
} elseif {$kit eq "ihp"} {
  set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
  read_liberty $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  # Without the technology LEF the wire load model of the library counts, which overstates a block of this size.
  read_lef $cell_dir/lef/sg13g2_tech.lef $cell_dir/lef/sg13g2_stdcell.lef
  set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate*}
  # The library bars its clock gate, which the RTL instantiates by name.
  unset_dont_use sg13g2_slgcp_1
} else {
  error "synth.tcl: unknown kit $kit"
}

# REGISTERS
# Every register of the RTL keeps its name and polarity, constant and equal ones too, so that sign-off's
# register-by-register comparison finds each one. No retiming.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

# DESIGN
read_rtl -top wmv $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 50 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
write_netlist $out/wmv.v
