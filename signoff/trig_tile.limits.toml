# trig_tile: one band of one channel, hardened and placed eight times in trig_top
kind = "block"
kit = "asap7"

# planned size 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
# the block's 3% static drop, shared as 1% in the tile and 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8889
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
