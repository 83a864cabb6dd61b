# Almandine-IM2C derivative im2c_n16 limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the 90,000-cell estimate at 16 terms
cells = 180000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk_dsp"]
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Port budgets in functional mode
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Port budgets in scan shift, 40% of the 40 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Port environment in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The full term set
[[goal]]
figure = "bench_terms"
min = 16
max = 16

# Window step within 2.5 N^2 cycles
[[goal]]
figure = "step_cycles_over_budget"
value = "bench_max_step_cycles / (2.5 * bench_terms * bench_terms)"
max = 1.0

# Fixed latencies
[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 24

[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 5

[[goal]]
figure = "tx_latency_spread_cycles"
value = "bench_max_tx_latency_cycles - bench_min_tx_latency_cycles"
max = 0

[[goal]]
figure = "rx_latency_spread_cycles"
value = "bench_max_rx_latency_cycles - bench_min_rx_latency_cycles"
max = 0

# Memory test of every array, all four selected
[[goal]]
figure = "bench_mbist_cycles"
min = 5128
max = 5128

# Outline fixed at the derivative's RTL freeze: die 2364.00 x 1489.32 um,
# 1.6:1, long side east-west, cells with scan flops and macros at 53 % of the core
[[goal]]
figure = "die_area_um2"
max = 3520800
