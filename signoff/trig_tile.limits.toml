# trig_tile: one band of one channel, hardened and placed eight times in trig_top
kind = "block"
kit = "asap7"

# twice the planned 24,000 cells, because synthesis settings alone move the count
# by half; the command allows synthesized cells up to 1.5 times this figure
cells = 48000

[limits]
# the block's 3% static drop, shared as 1% in the tile and 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock at 1.25 GHz, the 20 GS/s converter clock divided by 16; the
# uncertainty stays absolute, since jitter and margin do not scale with it
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_samples_per_cycle"
min = 8

[[goal]]
figure = "bench_coarse_latency_cycles"
max = 10

# outline at the specification's 58% starting utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 6200
