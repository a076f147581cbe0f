name,figure,value
fce_tile,bench_sample_cycles,27
fce_tile,bench_sample_latency,33
fce_tile,cell_area_um2,472254
fce_tile,core_area_um2,1.44707e+06
fce_tile,die_area_um2,1.49951e+06
fce_tile,excepted_endpoints,0
fce_tile,exceptions,2
fce_tile,hold_slack_ns,0.06135
fce_tile,period_ns,7.142
fce_tile,power_mw,10.2947
fce_tile,setup_slack_ns,0.142728
fce_tile,synth_cells,26170
fce_tile,timed_endpoints,12926
fce_tile,wire_length_um,1.68756e+06
fce_top,bench_sample_cycles,27
fce_top,bench_sample_latency,33
fce_top,cell_area_um2,364834
fce_top,core_area_um2,1.27329e+07
fce_top,die_area_um2,1.8447e+07
fce_top,excepted_endpoints,1556
fce_top,exceptions,32
fce_top,hold_slack_ns,0.111847
fce_top,max_delays_ns,7
fce_top,multicycles,3
fce_top,period_ns,7.142
fce_top,power_mw,69.6835
fce_top,setup_slack_ns,0.162052
fce_top,synth_cells,11301
fce_top,timed_endpoints,11724
fce_top,wire_length_um,3.54011e+06
fce_top_clip,bench_sample_cycles,27
fce_top_clip,bench_sample_latency,33
fce_top_clip,cell_area_um2,359587
fce_top_clip,core_area_um2,1.27329e+07
fce_top_clip,die_area_um2,1.8447e+07
fce_top_clip,excepted_endpoints,1556
fce_top_clip,exceptions,32
fce_top_clip,hold_slack_ns,0.055532
fce_top_clip,max_delays_ns,7
fce_top_clip,multicycles,3
fce_top_clip,period_ns,7.142
fce_top_clip,power_mw,136.307
fce_top_clip,setup_slack_ns,0.082849
fce_top_clip,synth_cells,11012
fce_top_clip,timed_endpoints,11687
fce_top_clip,wire_length_um,3.5004e+06
