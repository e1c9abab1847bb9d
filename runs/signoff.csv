name,figure,value
ribble_flp,bench_beats_per_cycle,1
ribble_flp,bench_latency_cycles,8
ribble_flp,cell_area_um2,20457
ribble_flp,core_area_um2,61542.1
ribble_flp,die_area_um2,63721.8
ribble_flp,excepted_endpoints,524
ribble_flp,exceptions,20
ribble_flp,hold_slack_ns,0.01167
ribble_flp,max_delays_ns,1
ribble_flp,period_ns,1
ribble_flp,power_mw,72.4421
ribble_flp,setup_slack_ns,0.115198
ribble_flp,synth_cells,85140
ribble_flp,timed_endpoints,197665
ribble_flp,wire_length_um,1.29498e+06
