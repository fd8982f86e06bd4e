include = ["signoff/trig_top.limits.toml", "signoff/trig_top.common.toml"]
design = "designs/trig_top.json"

[files]
synth = "build/trig_top/synth.v"
def = "build/trig_top/final.def"
gds = "build/trig_top/final.gds"

# the power stage's start: the routed top, before the downsizing on its wires
[frozen]
start = "build/trig_top/route.def"
keep = ["logic", "pins", "pin_order", "outline"]

# power on the workload at 1.25 GHz: release 2.0's 138.5 mW at the same energy a cycle plus 1%
[[goal]]
figure = "power_mw"
max = 155.4

# the locked bench with the gated registers and bank reads compared with ungated copies, on the
# two runs with the most searches at both delay parities; the mutant check flattens the design, so
# the checkers act in the coverage runs alone
[[extra_bench]]
top = "trig_top_tb"
files = ["models/fakeram7_64x256.v", "tb/model/tile_model.sv", "tb/model/top_model.sv", "tb/trig_top_tb.sv",
         "tb/power/store_read_check.sv", "tb/power/refine_registers_check.sv"]
inc = ["tb"]
plusargs = ["+test=refine +reg_period_ns=2.5", "+test=reads +reg_period_ns=2.5"]

# the register port's resets and withdrawn requests, with the port's answer checked at every
# edge; a bench of its own, because the locked bench stays as it is
[[extra_bench]]
top = "reg_port_reset_tb"
files = ["models/fakeram7_64x256.v", "tb/port/reg_port_reset_tb.sv"]
plusargs = ["+test=held", "+test=held_write", "+test=during", "+test=taken", "+test=first", "+test=withdrawn"]
