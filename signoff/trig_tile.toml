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
input_ns = [0.0, 0.415]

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

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every tile register is at most 16 bits wide; the port keeps the plan's 32 bits so that the register map can grow without new pins"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "every tile register is at most 16 bits wide, so the upper half of the read data is zero"

# the power stage's start: the routed tile, before the downsizing on its wires
[frozen]
start = "build/trig_tile/route.def"
keep = ["logic", "pins", "pin_order", "outline"]

# power on the workload at 1.25 GHz: the tiles' share of the block's 155.4 mW once the arrays and
# the top's own baseline are taken off, derived in the specification's section Speed grade
[[goal]]
figure = "power_mw"
max = 9.74
