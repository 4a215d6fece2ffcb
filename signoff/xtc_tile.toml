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

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
