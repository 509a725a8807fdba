# Kalyke-SBC slice partition of the eight-slice configuration: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                  # planned size of one slice: the estimate of 27,000 corrected at the first
                               # synthesis of the whole function (54,104 cells)

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "M6"               # slices route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeram_256x64 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Throughput: dense bytes per cycle of the slowest slice over the workload's measurement window
[[goal]]
figure = "bench_store_bytes_per_cycle_per_slice"
min = 32.0

[[goal]]
figure = "bench_load_bytes_per_cycle_per_slice"
min = 32.0

# Uncontended latency, pin to pin, largest over the slices
[[goal]]
figure = "bench_store_latency_cycles"
max = 9

[[goal]]
figure = "bench_load_latency_cycles"
max = 9

# Equal latency: largest minus smallest over the slices, in either direction
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline: the slice at 46% starting utilization, reshaped to about 1.5:1 for two rows of four
[[goal]]
figure = "die_area_um2"
max = 30400
