# Voltri-PIC, stepping C's limits: a metal-only change on stepping B's base, held to stepping B's limits (60 ps of hold uncertainty, a 1.0 ns transition limit)
kind = "block"
kit = "ihp-sg13g2"

# planned size: about 122,000 cells at 16 lanes, corrected from the first
# estimate of 31,000 after synthesis; this is a ceiling of twice that
cells = 244000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.0
max_delay_ns = 8.68

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.06, 0.26]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68

[[timing.clock]]
name = "fe_clk"
modes = ["func"]
period_ns = 32.55

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

# ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["fe_valid", "fe_data*"]
modes = ["func"]
input_ns = [0.0, 14.6]

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# throughput of the workload run
[[goal]]
figure = "bench_window_cycles"
max = 3840

[[goal]]
figure = "window_cycles_at_16_lanes"
value = "bench_window_cycles * min(bench_lanes, 16) / 16"
max = 2300

# outline, fixed at RTL freeze: a 3:2 rectangle at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6158000

# workload power, held to release 1.1's level
[[goal]]
figure = "power_mw"
max = 65
