name,figure,value
sct_tile,bench_pair_cycles,1
sct_tile,cell_area_um2,3948.22
sct_tile,core_area_um2,6194.46
sct_tile,die_area_um2,6543.84
sct_tile,excepted_endpoints,74
sct_tile,exceptions,9
sct_tile,hold_slack_ns,0.004751
sct_tile,max_delays_ns,5
sct_tile,period_ns,1
sct_tile,power_mw,3.78485
sct_tile,setup_slack_ns,0.003896
sct_tile,synth_cells,26027
sct_tile,timed_endpoints,14354
sct_tile,wire_length_um,142180
sct_top,bench_pair_cycles,1
sct_top,cell_area_um2,7270.33
sct_top,core_area_um2,181090
sct_top,die_area_um2,182945
sct_top,excepted_endpoints,282
sct_top,exceptions,10
sct_top,hold_slack_ns,0.005038
sct_top,max_delays_ns,1
sct_top,period_ns,1
sct_top,power_mw,98.3787
sct_top,setup_slack_ns,0.010001
sct_top,synth_cells,31161
sct_top,timed_endpoints,33940
sct_top,wire_length_um,1.02931e+06
