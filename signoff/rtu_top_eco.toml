# Release 1.3: the functional ECO on release 1.2's routed top (eco/). The
# limits and the bumps' feed points are the top's; the RTL is the patched
# copy that make writes under build/rtu_top_eco, and the synthesized
# netlist of that copy is what the final netlist is proved equal to.
include = ["signoff/rtu_top.limits.toml", "signoff/rtu_top.bumps.toml"]
name = "rtu_top-eco"
design = "build/rtu_top_eco/design.json"

[files]
synth = "build/rtu_top_eco/synth/rtu_top.v"
def = "build/rtu_top_eco/final.def"
gds = "build/rtu_top_eco/final.gds"

# Release 1.2's routed top is the start, and every start cell stays where
# it was.
[frozen]
start = "build/rtu_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# The patch adds two AND gates and one buffer that branches the pin off its
# repeater chain beside the synchronizer. The branch runs about 116 um along
# the middle band to the register port, and the slew repair buffered the
# synchronized reset beside it every 28 um, so up to five more buffers may
# come with it.
[[goal]]
figure = "cells_added"
max = 8

# no start cell is removed or moved
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch's own nets are the three new ones and the three that gain a
# pin, with one more for each extra buffer: 12 at most, the bound first set.
# The router also moves wires of nets that the patch does not reach: R36
# rerouted 30 nets, and a route of release 1.2's top with no edit at all
# changed 41, so the bound is the patch's 12 and those 41 (runs, R36).
[[goal]]
figure = "nets_rerouted"
max = 53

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
reason = "the request is held from before forward is set until it clears, and the core acts on it only when the synchronized forward is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.core_rdata"]
reason = "the core holds its read data until the next request, and reg_rdata takes it only when the synchronized acknowledge is seen"

# resets
# Release 1.3 clears the register port's forward flag at every edge that
# samples the configuration reset pin low. At the pin's release the flag's
# next state is 0 whichever way the pin is seen, because the synchronized
# reset still holds new requests off; at its fall the flag may resolve
# either way and is cleared at the next edge, while the core's copy of the
# flag is already held at 0 by the same pin.
[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
to = ["u_reg_port.forward"]
modes = ["func"]
reason = "the configuration reset pin clears the forward flag directly; its release cannot change the flag, since the synchronized reset still holds requests off, and its fall clears the flag within an edge while the core's copy is held at 0"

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

# Release 1.1's goals still hold after the ECO. Release 1.1 takes hold cells out at their causes. Release 1.0 spent 40% of
# the top's own cell area (2,945 of 7,321 um2) and 11.7 of its 36.8 mW on
# them, so the top's area and the block's power at TT come down with them.
[[goal]]
figure = "cell_area_um2"
max = 6000

[[goal]]
figure = "power_mw"
max = 320

# power from the workload run
[power]
workload = "test=workload"
