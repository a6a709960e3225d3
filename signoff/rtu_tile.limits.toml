# Archerfish-RTU lane tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 1.1 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 114.21 by 56.16 um
[[goal]]
figure = "die_area_um2"
max = 6414.1
