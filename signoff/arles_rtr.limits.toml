# Arles-RTR sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_128x64 = 1.0

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "fpu_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.755]

# Throughput and latency from the testbench's workload runs
[[goal]]
figure = "bench_port_throughput_pct"
min = 99

[[goal]]
figure = "bench_reduce_throughput_pct"
min = 99

[[goal]]
figure = "bench_head_latency_cycles"
max = 6
