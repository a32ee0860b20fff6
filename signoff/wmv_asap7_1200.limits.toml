kind = "block"
kit = "asap7"
cells = 43000                      # twice the corrected planned 21,500, as for the 1.06 GHz build

[timing]
max_delay_ns = 0.833                # one clk period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833                   # 1.2 GHz grade
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0                    # 250 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.008, 0.028]

# FUNCTIONAL PORTS
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.377]

[[timing.port]]
name = "freeze"
modes = ["func"]
output_ns = [0.0, 0.471]

[[timing.port]]
name = "fault"
modes = ["func"]
output_ns = [0.0, 0.471]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

# SCAN SHIFT PORTS
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "freeze"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "fault"
modes = ["shift"]
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
figure = "die_area_um2"                # the grade's own outline at 58% starting utilization
max = 6680
