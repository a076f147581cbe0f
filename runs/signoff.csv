name,figure,value
fce_tile,bench_sample_cycles,27
fce_tile,bench_sample_latency,33
fce_tile,cell_area_um2,471329
fce_tile,core_area_um2,1.33071e+06
fce_tile,die_area_um2,1.38101e+06
fce_tile,excepted_endpoints,0
fce_tile,exceptions,2
fce_tile,hold_slack_ns,0.058847
fce_tile,period_ns,7.142
fce_tile,power_mw,26.6907
fce_tile,setup_slack_ns,0.067956
fce_tile,synth_cells,30790
fce_tile,timed_endpoints,12878
fce_tile,wire_length_um,1.85233e+06
fce_top,bench_sample_cycles,27
fce_top,bench_sample_latency,33
fce_top,cell_area_um2,363076
fce_top,core_area_um2,1.1471e+07
fce_top,die_area_um2,1.69168e+07
fce_top,excepted_endpoints,1556
fce_top,exceptions,32
fce_top,hold_slack_ns,0.051149
fce_top,max_delays_ns,7
fce_top,multicycles,3
fce_top,period_ns,7.142
fce_top,power_mw,135.345
fce_top,setup_slack_ns,0.076549
fce_top,synth_cells,11636
fce_top,timed_endpoints,11667
fce_top,wire_length_um,3.45515e+06
