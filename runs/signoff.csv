name,figure,value
dwe_lane,bench_cycles,8192
dwe_lane,cell_area_um2,2190.44
dwe_lane,core_area_um2,14370
dwe_lane,die_area_um2,14943
dwe_lane,excepted_endpoints,0
dwe_lane,exceptions,1
dwe_lane,hold_slack_ns,0.009371
dwe_lane,period_ns,1
dwe_lane,power_mw,32.1831
dwe_lane,setup_slack_ns,0.081462
dwe_lane,synth_cells,11564
dwe_lane,timed_endpoints,11240
dwe_lane,wire_length_um,115471
dwe_peak,bench_latency_cycles,15
dwe_peak,bench_tail_cycles,11
dwe_peak,bench_update_rate,4
dwe_peak,cell_area_um2,2905.49
dwe_peak,core_area_um2,7155.16
dwe_peak,die_area_um2,7824.21
dwe_peak,excepted_endpoints,0
dwe_peak,exceptions,1
dwe_peak,hold_slack_ns,0.005942
dwe_peak,period_ns,1
dwe_peak,power_mw,19.262
dwe_peak,setup_slack_ns,-0.026426
dwe_peak,synth_cells,13120
dwe_peak,timed_endpoints,12770
dwe_peak,wire_length_um,258902
dwe_top,bench_latency_cycles,15
dwe_top,bench_tail_cycles,11
dwe_top,bench_update_rate,4
dwe_top,cell_area_um2,1170.76
dwe_top,core_area_um2,81753
dwe_top,die_area_um2,84321.4
dwe_top,excepted_endpoints,308
dwe_top,exceptions,9
dwe_top,hold_slack_ns,0.004764
dwe_top,max_delays_ns,1
dwe_top,period_ns,1
dwe_top,power_mw,155.362
dwe_top,setup_slack_ns,0.043338
dwe_top,synth_cells,4233
dwe_top,timed_endpoints,6430
dwe_top,wire_length_um,108174
