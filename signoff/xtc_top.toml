include = "signoff/xtc_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/xtc_top/synth.v"
def = "build/xtc_top/final.def"
gds = "build/xtc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xtc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top.shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "xtc_tile"
lef = "build/xtc_tile/xtc_tile.lef"
gds = "build/xtc_tile/final.gds"
lib = { slow = "build/xtc_tile/xtc_tile_ss.lib", typical = "build/xtc_tile/xtc_tile_tt.lib", fast = "build/xtc_tile/xtc_tile_ff.lib" }

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Test ports in functional mode, where scan_en and test_mode hold them idle:
# the budgets that the functional SDC gives them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clocks and asynchronous resets: driver only, their paths are bounded in the SDC
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clock-domain crossings of the register-port bridge, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bridge.acknowledge", "u_control.u_bridge.request_level", "u_control.u_bridge.seen"]
reason = "handshake levels of the bridge, each through a two-stage synchronizer (interface specification, section Register port)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "asynchronous compute reset, synchronized before use"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_control.u_bridge.u_cfg_reset.stage1"]
reason = "asynchronous configuration reset, synchronized before use"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge.read_hold"]
to = ["u_control.u_bridge.rdata_q"]
reason = "read data held from before the acknowledge level rises until the handshake closes; loaded on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge.held_write", "u_control.u_bridge.held_address", "u_control.u_bridge.held_data"]
reason = "request held from before the request level rises until the handshake closes; used only while the synchronized request is high"

# More random starts of the power-up runs, and the first read after a configuration
# reset: design.json holds the most runs a bench may have. Seeds 77, 168 and 577 start
# with a request level high in the bridge through the compute reset.
[[extra_bench]]
top = "xtc_tb"
files = ["tb/xtc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_start +verilator+rand+reset+2 +verilator+seed+2",
            "+test=reset_start +verilator+rand+reset+2 +verilator+seed+3",
            "+test=reset_start +verilator+rand+reset+2 +verilator+seed+4",
            "+test=reset_start +verilator+rand+reset+2 +verilator+seed+77",
            "+test=reset_start_late +verilator+rand+reset+2 +verilator+seed+1",
            "+test=reset_start_late +verilator+rand+reset+2 +verilator+seed+168",
            "+test=reset_start_late +verilator+rand+reset+2 +verilator+seed+577",
            "+test=reset_first_read"]
