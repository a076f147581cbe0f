name,figure,value
fce_tile,bench_sample_cycles,27
fce_tile,bench_sample_latency,33
fce_tile,cell_area_um2,484784
fce_tile,core_area_um2,1.33138e+06
fce_tile,die_area_um2,1.3817e+06
fce_tile,excepted_endpoints,0
fce_tile,exceptions,2
fce_tile,hold_slack_ns,-0.00101
fce_tile,period_ns,7.142
fce_tile,power_mw,26.6485
fce_tile,setup_slack_ns,-0.814462
fce_tile,synth_cells,30845
fce_tile,timed_endpoints,11820
fce_tile,wire_length_um,1.83201e+06
