name,figure,value
fce_tile,bench_sample_cycles,27
fce_tile,bench_sample_latency,33
fce_tile,cell_area_um2,470292
fce_tile,core_area_um2,1.33071e+06
fce_tile,die_area_um2,1.38101e+06
fce_tile,excepted_endpoints,0
fce_tile,exceptions,2
fce_tile,hold_slack_ns,-0.047469
fce_tile,period_ns,7.142
fce_tile,power_mw,26.6924
fce_tile,setup_slack_ns,-0.897983
fce_tile,synth_cells,30790
fce_tile,timed_endpoints,12878
fce_tile,wire_length_um,1.84973e+06
