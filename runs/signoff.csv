name,figure,value
trig_tile,bench_coarse_latency_cycles,6
trig_tile,bench_cycles,20000
trig_tile,bench_samples_per_cycle,8
trig_tile,cell_area_um2,3702.27
trig_tile,core_area_um2,6129.72
trig_tile,die_area_um2,6129.72
trig_tile,excepted_endpoints,0
trig_tile,exceptions,3
trig_tile,hold_slack_ns,0.009028
trig_tile,period_ns,0.8889
trig_tile,power_mw,8.60558
trig_tile,setup_slack_ns,0.021542
trig_tile,synth_cells,23595
trig_tile,timed_endpoints,10872
trig_tile,wire_length_um,129317
