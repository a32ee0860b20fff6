# GRADE
# The build at the kit's own clock, or a faster grade of it (ASAP7 "1200": clk at 1.2 GHz). Sign-off names the grade
# as a variable of the mode, the flow and synthesis as an environment variable.
if {[info exists ::WMV_GRADE]} {
  set grade $::WMV_GRADE
} elseif {[info exists ::env(WMV_GRADE)]} {
  set grade $::env(WMV_GRADE)
} else {
  set grade ""
}

# KIT
# The loaded library picks the numbers. ASAP7 times in ps and fF, IHP SG13G2 in ns and pF.
if {[llength [get_lib_cells -quiet BUFx4_ASAP7_75t_R]]} {
  set clk_period 943
  set cfg_period 4000
  set shift_period 10000
  set setup_margin 28
  set hold_margin 8
  set bus_input 377
  set result_output 471
  set register_delay 1800
  set shift_delay 4000
  set driver_cell BUFx4_ASAP7_75t_R
  set driver_pin Y
  set port_load 5
  # The 1.2 GHz grade shortens clk alone: the port, register and shift budgets stay in absolute time.
  if {$grade eq "1200"} {
    set clk_period 833
  } elseif {$grade ne ""} {
    error "wmv.sdc: unknown ASAP7 grade $grade"
  }
} elseif {[llength [get_lib_cells -quiet sg13g2_buf_4]]} {
  set clk_period 5.714
  set cfg_period 20.0
  set shift_period 40.0
  set setup_margin 0.170
  set hold_margin 0.050
  set bus_input 2.29
  set result_output 2.86
  set register_delay 9.0
  set shift_delay 16.0
  set driver_cell sg13g2_buf_4
  set driver_pin X
  set port_load 0.020
  if {$grade ne ""} {
    error "wmv.sdc: IHP SG13G2 has no grade $grade"
  }
} else {
  error "wmv.sdc: neither the ASAP7 nor the IHP SG13G2 library is loaded"
}

# MODE
# Sign-off names the mode (func or shift). Synthesis and layout time the functional clocks with scan_en left free,
# so that the shift paths get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode layout
}
if {$mode ni {func shift layout}} {
  error "wmv.sdc: unknown mode $mode"
}

# The crossings are bounded by one functional clk period in every mode.
set crossing_bound $clk_period
set scan_delay $bus_input
if {$mode eq "shift"} {
  set clk_period $shift_period
  set cfg_period $shift_period
  set bus_input $shift_delay
  set result_output $shift_delay
  set register_delay $shift_delay
  set scan_delay $shift_delay
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold $hold_margin [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
if {$mode eq "func"} {
  # Outside test the chip holds scan_en low, which closes the shift path of every scan flop and hands the clock
  # gates back to their functional enables.
  set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
set_load $port_load [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# REFERENCE REGISTERS
# Port budgets count from the clock arrival at the register nearest the mean. Sign-off times each corner in a
# session of its own, so at_mean_arrival takes that corner's register there. A layout session that sets
# reference_corners holds both corners at once: its late budgets then count from the slow corner's register and
# its early budgets from the fast corner's, so that repair sees the budgets that sign-off times at each corner.
# The layout flow gives each corner's arrivals (clock_arrivals).
source /opt/signoff/sdc.tcl
proc port_references {clock} {
  set reference [at_mean_arrival $clock]
  if {![info exists ::reference_corners] || [lsearch -exact $reference -reference_pin] < 0} {
    return [dict create max $reference min $reference]
  }
  if {[info commands ::clock_arrivals] eq ""} {
    error "wmv.sdc: reference_corners needs the layout flow's clock_arrivals"
  }
  set found {}
  dict for {side corner} $::reference_corners {
    set pins [clock_arrivals $clock $corner]
    set times [lmap {pin time} $pins { set time }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    dict set found $side [list -clock $clock -reference_pin $pin]
  }
  return $found
}

# ENGINE PORTS
set engine_clock [port_references clk]
set engine_inputs [get_ports {rec_* tap_*}]
set engine_outputs [get_ports {freeze fault}]
set_input_delay {*}[dict get $engine_clock max] -max $bus_input $engine_inputs
set_input_delay {*}[dict get $engine_clock min] -min 0 $engine_inputs
set_output_delay {*}[dict get $engine_clock max] -max $result_output $engine_outputs
set_output_delay {*}[dict get $engine_clock min] -min 0 $engine_outputs

# REGISTER PORT
set register_clock [port_references cfg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}[dict get $register_clock max] -max $register_delay $register_inputs
set_input_delay {*}[dict get $register_clock min] -min 0 $register_inputs
set_output_delay {*}[dict get $register_clock max] -max $register_delay $register_outputs
set_output_delay {*}[dict get $register_clock min] -min 0 $register_outputs

# SCAN PORTS
# Chains 0 to 6 hold clk registers and chain 7 the cfg_clk registers, so each chain's ports are timed against its
# own clock. scan_en goes with clk, which clocks most of its loads.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set cfg_scan_input [get_ports {scan_in[7]}]
set cfg_scan_output [get_ports {scan_out[7]}]
set_input_delay {*}[dict get $engine_clock max] -max $scan_delay $clk_scan_inputs
set_input_delay {*}[dict get $engine_clock min] -min 0 $clk_scan_inputs
set_output_delay {*}[dict get $engine_clock max] -max $scan_delay $clk_scan_outputs
set_output_delay {*}[dict get $engine_clock min] -min 0 $clk_scan_outputs
set_input_delay {*}[dict get $register_clock max] -max $scan_delay $cfg_scan_input
set_input_delay {*}[dict get $register_clock min] -min 0 $cfg_scan_input
set_output_delay {*}[dict get $register_clock max] -max $scan_delay $cfg_scan_output
set_output_delay {*}[dict get $register_clock min] -min 0 $cfg_scan_output

# CLOCK CROSSINGS
# The register port passes its request and acknowledge levels between clk and cfg_clk through two-flop synchronizers.
# Address, write data and read data cross as held words that those levels qualify. A level and its word leave at the
# same edge, and the level is seen no earlier than the second receiving edge after that, a full receiving period and
# so at least one clk period later. A crossing path that settles within one clk period, clock latency left out, is
# therefore stable before it is used. The clocks have no phase relation, so hold is not checked on these paths.
set clk_registers [all_registers -clock clk]
set cfg_registers [all_registers -clock cfg_clk]
# Request level and held request (address, write data, write bit) into the clk side, bounded to one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_registers -to [get_clocks clk]
# No hold check from cfg_clk into clk, because the clocks are asynchronous.
set_false_path -hold -from $cfg_registers -to [get_clocks clk]
# Acknowledge level and held read data into the cfg_clk side, bounded to one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from $clk_registers -to [get_clocks cfg_clk]
# No hold check from clk into cfg_clk, because the clocks are asynchronous.
set_false_path -hold -from $clk_registers -to [get_clocks cfg_clk]

# RESETS
# rst_n and cfg_rst_n are asynchronous at the pins and feed only the two-flop synchronizer of their own domain. Each
# is given its domain's clock, so that its path is timed, and is then bounded like the crossings.
set_input_delay {*}[dict get $engine_clock max] 0 [get_ports rst_n]
set_input_delay {*}[dict get $register_clock max] 0 [get_ports cfg_rst_n]
set reset_inputs [get_ports {rst_n cfg_rst_n}]
# Reset pins into their synchronizers, bounded to one clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
# No hold check on the asynchronous reset pins.
set_false_path -hold -from $reset_inputs

# SCAN ENABLE INTO CFG_CLK
# Synthesis and layout time scan_en at the functional periods, where clk and cfg_clk have no common edge, so its path
# into the cfg_clk registers is bounded like a crossing.
if {$mode eq "layout"} {
  # scan_en into the cfg_clk scan flops and clock gates, bounded to one clk period.
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cfg_clk]
  # No hold check from scan_en into cfg_clk at the functional periods.
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]
}
