# Scawtite-TRG 150 MHz grade limits, from the specification
# Every functional clock of the 115 MHz grade scaled by 150/115: 600 MS/s per
# channel, with the same outline and pins, on the kit after its update
kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling: twice the estimate of 32,000 instances
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_sample"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_readout"
modes = ["func"]
period_ns = 7.667
uncertainty_ns = [0.05, 0.23]

# Scan shift: every clock port at 50 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Port budgets, counted from the mean clock arrival at the registers. The
# neighbours' delays are those of the 115 MHz grade, so they do not scale
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 4.35]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

# Throughput and latency, from FIGURE lines of the sustained workload
[[goal]]
figure = "bench_window_cycles"
max = 257

[[goal]]
figure = "bench_skipped_positions"
max = 0

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 10

# The 115 MHz grade's outline: a 2:1 die of 2857.68 x 1428.84 um
[[goal]]
figure = "die_area_um2"
min = 4083000
max = 4083400
