# Archerfish-RTU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 5.0 }

# core clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# configuration clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ray-node input, west edge
[[timing.port]]
name = ["ray_*"]
modes = ["func"]
input_pct = [0, 40]

# matrix fill, west edge at the north end
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_pct = [0, 50]

# results, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_pct = [0, 45]

# register port, north edge, on cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# lane count: 16 planned, 12 to 16 accepted, 16 chosen at the first synthesis
[[goal]]
figure = "bench_lanes"
min = 16
max = 16

# outline fixed at RTL freeze: 125.17 by 991.44 um, about 1:8
[[goal]]
figure = "die_area_um2"
max = 124101

# one pair per lane per cycle, less the matrix fill cycles
[[goal]]
figure = "lane_throughput"
value = "bench_pairs_per_cycle / (bench_lanes * (1 - bench_fill_fraction))"
min = 0.999

[[goal]]
figure = "bench_fill_fraction"
min = 0.01

# fixed latency, input port to output port
[[goal]]
figure = "bench_max_latency_cycles"
max = 20

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0
