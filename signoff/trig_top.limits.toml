# trig_top: eight trig_tile instances, eight SRAMs and the top logic
kind = "block"
kit = "asap7"

# twice the planned 17,000 cells of the top's own logic, because synthesis
# settings alone move the count by half; the command allows synthesized cells
# up to 1.5 times this figure
cells = 34000

[limits]
# the block's 3% static drop, shared as 1% in the tile and 2% in the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM's array: the specification's 5 mW at 1.125 GHz, at the same
# energy a cycle (4.44 pJ) at 1.25 GHz; it feeds the static drop as well
[power]
macro_mw.fakeram7_64x256 = 5.56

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

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# band samples, west edge, from the decimators: 40% of the period
[[timing.port]]
name = ["band_valid", "band_data"]
modes = ["func"]
input_ns = [0.0, 0.320]

# full reconstruction, upper east edge, from the acquisition DSP: 45%
[[timing.port]]
name = ["recon_valid", "recon_data"]
modes = ["func"]
input_ns = [0.0, 0.360]

# triggers, lower east edge, to the acquisition controller: 50%
[[timing.port]]
name = ["trig_valid", "trig_time"]
modes = ["func"]
output_ns = [0.0, 0.400]

# register port, lower east edge, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# every port in scan shift, against the 100 MHz shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads in every mode, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_band_samples_per_cycle"
min = 64

[[goal]]
figure = "bench_recon_samples_per_cycle"
min = 128

[[goal]]
figure = "bench_trigger_latency_cycles"
max = 20

# block outline: the tile column, and the strip at the specification's 52%
# starting utilization of the top's free area, with the register copies that
# the fanout rule needs at the top (fanout report, run 012)
[[goal]]
figure = "die_area_um2"
max = 75100
