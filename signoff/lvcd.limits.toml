kind = "block"
kit = "asap7"
cells = 100000                 # size check: six lanes synthesize to about 133,000 cells, within 1.5 times this

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw.fakeram7_64x256 = 4.0 # lane queue
macro_mw.fakeram_256x128 = 6.0 # column buffer

# clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# clocks, scan shift
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# row stream
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# column stream
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# apb
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and test controls
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained workload and batch latency
[[goal]]
figure = "bench_input_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_output_values_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_batch_latency_cycles"
max = 20

# outline at RTL freeze: 324.324 x 216.216 um, 1.5:1, 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 70125
