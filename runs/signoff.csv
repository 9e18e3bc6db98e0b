name,figure,value
demosaic,bench_latency_cycles,11
demosaic,bench_pixels_per_cycle,2
demosaic,cell_area_um2,16166.3
demosaic,core_area_um2,47522.3
demosaic,die_area_um2,49463.4
demosaic,excepted_endpoints,366
demosaic,exceptions,7
demosaic,hold_slack_ns,0.004459
demosaic,max_delays_ns,30
demosaic,period_ns,1
demosaic,power_mw,121.513
demosaic,setup_slack_ns,-0.146179
demosaic,synth_cells,123210
demosaic,timed_endpoints,36794
demosaic,wire_length_um,2.11884e+06
