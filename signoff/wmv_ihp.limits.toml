kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # twice the planned 30,000

[timing]
max_delay_ns = 5.714                # one clk period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 5.714                   # 175 MHz
uncertainty_ns = [0.050, 0.170]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0                    # 50 MHz
uncertainty_ns = [0.050, 0.170]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # 25 MHz
uncertainty_ns = [0.050, 0.170]

# FUNCTIONAL PORTS
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 2.29]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 2.29]

[[timing.port]]
name = "freeze"
modes = ["func"]
output_ns = [0.0, 2.86]

[[timing.port]]
name = "fault"
modes = ["func"]
output_ns = [0.0, 2.86]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.29]
output_ns = [0.0, 2.29]

# SCAN SHIFT PORTS
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "freeze"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "fault"
modes = ["shift"]
output_ns = [0.0, 16.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# GOALS
[[goal]]
figure = "bench_checks_per_kcycle"     # four times a 1920x720 60 Hz panel at 175 MHz
min = 1896

[[goal]]
figure = "bench_tap_to_freeze_cycles"
max = 18

[[goal]]
figure = "bench_record_to_freeze_cycles"
max = 10

[[goal]]
figure = "die_area_um2"                # outline at 58% starting utilization, RTL freeze
max = 1000000
