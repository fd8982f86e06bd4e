name,figure,value
trig_tile,bench_coarse_latency_cycles,6
trig_tile,bench_cycles,20000
trig_tile,bench_samples_per_cycle,8
trig_tile,cell_area_um2,3712.55
trig_tile,core_area_um2,6129.72
trig_tile,die_area_um2,6129.72
trig_tile,excepted_endpoints,0
trig_tile,exceptions,3
trig_tile,hold_slack_ns,0.010089
trig_tile,period_ns,0.8
trig_tile,power_mw,9.72151
trig_tile,setup_slack_ns,0.015036
trig_tile,synth_cells,23590
trig_tile,timed_endpoints,10872
trig_tile,wire_length_um,128895
trig_top,bench_band_samples_per_cycle,64
trig_top,bench_recon_samples_per_cycle,128
trig_top,bench_trigger_latency_cycles,13
trig_top,cell_area_um2,3992.72
trig_top,core_area_um2,62010.9
trig_top,die_area_um2,75048.6
trig_top,excepted_endpoints,268
trig_top,exceptions,14
trig_top,hold_slack_ns,0.008939
trig_top,max_delays_ns,0.8
trig_top,period_ns,0.8
trig_top,power_mw,155.271
trig_top,setup_slack_ns,0.016684
trig_top,synth_cells,15677
trig_top,timed_endpoints,31510
trig_top,wire_length_um,365363
trig_top_holdoff,bench_band_samples_per_cycle,64
trig_top_holdoff,bench_recon_samples_per_cycle,128
trig_top_holdoff,bench_trigger_latency_cycles,13
trig_top_holdoff,cell_area_um2,4008.95
trig_top_holdoff,core_area_um2,62010.9
trig_top_holdoff,die_area_um2,75048.6
trig_top_holdoff,excepted_endpoints,268
trig_top_holdoff,exceptions,14
trig_top_holdoff,hold_slack_ns,0.007371
trig_top_holdoff,max_delays_ns,0.8889
trig_top_holdoff,period_ns,0.8889
trig_top_holdoff,power_mw,151.312
trig_top_holdoff,setup_slack_ns,0.062738
trig_top_holdoff,synth_cells,15450
trig_top_holdoff,timed_endpoints,31450
trig_top_holdoff,wire_length_um,384038
