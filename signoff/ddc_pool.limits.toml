kind = "block"
kit = "ihp-sg13g2"
cells = 68000                  # ceiling, twice the estimate of 34,000 instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.6
max_fanout = 16

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 7.234
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["cx_*"]
modes = ["func"]
output_ns = [0.0, 3.6]
load_ff = 50

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_aggregate_msps"
min = 46.08

[[goal]]
figure = "bench_max_latency_clocks"
max = 28

# outline at 53% utilization, 3:2 (die 2046.72 x 1364.58 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
min = 2765000
max = 2821000
