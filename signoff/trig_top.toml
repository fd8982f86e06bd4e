include = "signoff/trig_top.limits.toml"
design = "designs/trig_top.json"
patience = 4

[files]
synth = "build/trig_top/synth.v"
def = "build/trig_top/final.def"
gds = "build/trig_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trig_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "trig_tile"
lef = "build/trig_tile/views/trig_tile.lef"
gds = "build/trig_tile/final.gds"
lib = { slow = "build/trig_tile/views/trig_tile_SS.lib", typical = "build/trig_tile/views/trig_tile_TT.lib", fast = "build/trig_tile/views/trig_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# time_clear comes from the acquisition controller beside the trigger outputs
[[timing.port]]
name = ["time_clear"]
modes = ["func"]
input_ns = [0.0, 0.445]

# scan ports in the functional mode, against the tightest budget of their edges
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
