# the bumps' feed points come from scripts/bump_sources.py (make bump-sources)
include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/rtu_top/synth/rtu_top.v"
def = "build/rtu_top/final.def"
gds = "build/rtu_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rtu_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan ports: a quarter of the shift period for the tester; in func mode
# nothing outside drives or samples them, and they claim a tenth of the
# period each way for the wire to the pin
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

# in shift, every other port also leaves at least a quarter of the period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains after placement; scan_out is tied low in the RTL"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port writes two bits (the counter enable and clear); the interface keeps a 32-bit write bus and the upper bits are not read"


# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.forward", "u_reg_file.core_ack"]
reason = "the request flag into the core and the core acknowledge back each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "the request is held from before forward is set until it clears, and the core acts on it only when the synchronized forward is seen; across a reset of either domain this holds with clk within its limit around resets (interface description, section Clocks, resets and test)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
reason = "the core holds its read data until the next request, and reg_rdata takes it only when the synchronized acknowledge is seen; across a reset of either domain this holds with clk within its limit around resets (interface description, section Clocks, resets and test)"

# The configuration reset pin also clears the forward flag at every edge
# that samples it low. At the pin's release the flag's next state is 0
# whichever way the pin is seen, because the synchronized reset still holds
# new requests off; at its fall the flag may resolve either way and is
# cleared at the next edge, while the core's copy of the flag is already
# held at 0 by the same pin.
[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_reg_port.forward"]
modes = ["func"]
reason = "the configuration reset pin clears the forward flag directly; its release cannot change the flag, since the synchronized reset still holds requests off, and its fall clears the flag within an edge while the core's copy is held at 0"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchronizer of its own clock, for assertion and release alike"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers so that the tester drives reset straight from the pins"

# macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "rtu_tile"
lef = "build/rtu_tile/views/rtu_tile.lef"
gds = "build/rtu_tile/views/rtu_tile.gds"
lib = { slow = "build/rtu_tile/views/rtu_tile_ss.lib", typical = "build/rtu_tile/views/rtu_tile_tt.lib", fast = "build/rtu_tile/views/rtu_tile_ff.lib" }

# the outline at the RTL freeze
[[goal]]
figure = "die_area_um2"
max = 124101

# Release 1.4 builds the clk distribution by script (specification,
# Clocking). Its derivation puts the top's registers' mean clock arrival at
# about 416 ps at SS, against 557 ps with the builder's tree in release 1.3
# (R38). The bound leaves room for the wide wires' capacitance, which the
# derivation did not count (design review, CR-27).
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
max = 0.450

# The clock's buffers and gates may take no more than the builder's tree
# took in release 1.3 (R38), nor may the block's power at TT or the top's
# own cell area: the distribution replaces cells, it does not add them.
[[goal]]
figure = "clock_power_mw"
max = 4.97

[[goal]]
figure = "power_mw"
max = 303.5

[[goal]]
figure = "cell_area_um2"
max = 5522.8

# power from the workload run
[power]
workload = "test=workload"
