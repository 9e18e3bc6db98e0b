name,figure,value
demosaic,bench_latency_cycles,11
demosaic,bench_pixels_per_cycle,2
demosaic,cell_area_um2,17061.4
demosaic,core_area_um2,47531.9
demosaic,die_area_um2,49473.2
demosaic,excepted_endpoints,366
demosaic,exceptions,7
demosaic,hold_slack_ns,0.009039
demosaic,max_delays_ns,30
demosaic,period_ns,1
demosaic,power_mw,125.741
demosaic,setup_slack_ns,0.007313
demosaic,synth_cells,123399
demosaic,timed_endpoints,36790
demosaic,wire_length_um,2.1123e+06
