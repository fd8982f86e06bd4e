# the delivered top: release 1.0's routed top with the holdoff ECO, under the top's own limits
include = ["signoff/trig_top.limits.toml", "signoff/trig_top.common.toml", "signoff/trig_top_holdoff.frozen.toml"]
design = "designs/trig_top_holdoff.json"

[files]
synth = "build/trig_top_holdoff/synth.v"
def = "build/trig_top_holdoff/final.def"
gds = "build/trig_top_holdoff/final.gds"

# the ECO's own goals, derived in the specification's section on the holdoff ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1100

[[goal]]
figure = "nets_rerouted"
max = 7750
