include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile.json"

[files]
synth = "build/rtu_tile/synth/rtu_tile.v"
def = "build/rtu_tile/final.def"
gds = "build/rtu_tile/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# port budgets, from the neighbours at the top (derived in the SDC)
[[timing.port]]
name = ["lane_*"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["mat_*"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["out_*"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in", "scan_out"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches both chains after placement; scan_out is tied low in the RTL"

# the top's SRAM, for the top's bench that tests the tile
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the tile's own bench, on its pins
[[extra_bench]]
top = "rtu_tile_tb"
files = ["tb/rtu_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# power of the named copy in the top's workload run
[power]
workload = "test=workload"

# Release 1.1 takes hold cells out at their causes. Release 1.0's tile held
# 3,220 of them (256 um2 and 0.82 mW of 18.08 mW), half on scan links.
[[goal]]
figure = "cell_area_um2"
max = 4200

[[goal]]
figure = "power_mw"
max = 17.7
