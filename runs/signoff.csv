name,figure,value
ribble_flp,bench_beats_per_cycle,1
ribble_flp,bench_latency_cycles,8
ribble_flp,cell_area_um2,20464.4
ribble_flp,core_area_um2,64106.3
ribble_flp,die_area_um2,66330.8
ribble_flp,excepted_endpoints,532
ribble_flp,exceptions,23
ribble_flp,hold_slack_ns,0.002805
ribble_flp,max_delays_ns,1
ribble_flp,period_ns,1
ribble_flp,power_mw,64.9395
ribble_flp,setup_slack_ns,0.009454
ribble_flp,synth_cells,97899
ribble_flp,timed_endpoints,253706
ribble_flp,wire_length_um,1.53346e+06
ribble_flp_drops,bench_beats_per_cycle,1
ribble_flp_drops,bench_latency_cycles,8
ribble_flp_drops,cell_area_um2,20667.8
ribble_flp_drops,core_area_um2,64106.3
ribble_flp_drops,die_area_um2,66330.8
ribble_flp_drops,excepted_endpoints,532
ribble_flp_drops,exceptions,23
ribble_flp_drops,hold_slack_ns,0.00187
ribble_flp_drops,max_delays_ns,1
ribble_flp_drops,period_ns,1
ribble_flp_drops,power_mw,64.8981
ribble_flp_drops,setup_slack_ns,0.006788
ribble_flp_drops,synth_cells,98993
ribble_flp_drops,timed_endpoints,254378
ribble_flp_drops,wire_length_um,1.56435e+06
