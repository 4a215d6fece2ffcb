include = "signoff/xtc_tile.limits.toml"
design = "designs/xtc_tile.json"

[files]
synth = "build/xtc_tile/synth.v"
def = "build/xtc_tile/final.def"
gds = "build/xtc_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_tile.shift.sdc"]

# SRAMs of the top, which the testbench around the tile holds
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The tile's ports are inner nets of the block, and the cycle is split between
# the top and the tile. The taps, their load and the results leave more of it to
# the tile, whose own wires over its height are the longer. Every other port
# gives each side 384 ps in functional mode, and shift has the top's test budget.
[[timing.port]]
name = "tap_load"
modes = ["func"]
input_ns = [0.025, 0.280]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tap_data*"
modes = ["func"]
input_ns = [0.025, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "x_*"
modes = ["func"]
input_ns = [0.025, 0.384]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "y_data*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.384]
output_ns = [0.0, 0.384]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "x_*"
modes = ["shift"]
input_ns = [0.025, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.025, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
