# Kalyke-SBC top level of the eight-slice configuration: the specification's limits
kind = "block"
kit = "asap7"
cells = 12000                  # planned size of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"               # top signals up to M7
top_supply_layer = "M9"        # M8 and M9 carry power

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

# North edge: the load-return crossbar across a channel
[[timing.port]]
name = "n_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# South edge: the abutting L2 slices
[[timing.port]]
name = "s_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Clock, reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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

# Outline: two rows of four slices at 46% starting utilization with their channels, spine and
# top-logic strip, about 3:1 (about 920 x 297 um): every slice width that the power-via column pitch
# allows with channels of at most 12 um, and a spine of up to about 8.7 um
[[goal]]
figure = "die_area_um2"
max = 278000
