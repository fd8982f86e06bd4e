include = "signoff/trig_tile.limits.toml"
design = "designs/trig_tile.json"

[files]
synth = "build/trig_tile/synth.v"
def = "build/trig_tile/final.def"
gds = "build/trig_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/trig_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# tile budgets, derived in the specification's section Timing budgets
[[timing.port]]
name = ["band_valid", "band_data"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "rst_n", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["hit_valid", "hit_index", "cfg_rvalid", "cfg_rdata", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
