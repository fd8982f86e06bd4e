include = ["signoff/trig_top.limits.toml", "signoff/trig_top.common.toml"]
design = "designs/trig_top.json"

[files]
synth = "build/trig_top/synth.v"
def = "build/trig_top/final.def"
gds = "build/trig_top/final.gds"
