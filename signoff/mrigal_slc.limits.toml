kind = "block"
kit = "asap7"
cells = 96000

[limits]
# the block's share of the 2% static drop per rail; the parent keeps the other 0.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x34 = 1.4
macro_mw.fakeram7_256x32 = 1.4
macro_mw.fakeram_256x64 = 2.2

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# record input
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# translated output
[[timing.port]]
name = "xlt_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# fill port
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# node-return bus
[[timing.port]]
name = "node_in*"
modes = ["func"]
input_ns = [0.0, 0.61]

[[timing.port]]
name = "node_out*"
modes = ["func"]
output_ns = [0.0, 0.555]

# configuration port, on cfg_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_hit_throughput_pct"
min = 100

[[goal]]
figure = "bench_hit_latency_cycles"
max = 7

# outline at RTL freeze: 52% utilisation, 2:1 east-west
[[goal]]
figure = "die_area_um2"
max = 33148
