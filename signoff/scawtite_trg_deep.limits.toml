# Scawtite-TRG deep-history derivative limits, from the specification
# Eight 1,024-word history banks, 4,096 samples per channel, so that the
# 150 MHz sample clock works with a 100 MHz readout clock, on the updated kit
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
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift: every clock port at 50 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Port budgets, counted from the mean clock arrival at the registers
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

# No window discarded for age at full readout speed
[[goal]]
figure = "bench_stale_windows"
max = 0

# The derivative's own outline, fixed at its RTL freeze: a 2:1 die of
# 3439.80 x 1719.90 um at 52% starting utilization with every flop counted
# as a scan flop
[[goal]]
figure = "die_area_um2"
min = 5915900
max = 5916300
