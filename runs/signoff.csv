name,figure,value
dwe_lane,bench_cycles,8192
dwe_lane,cell_area_um2,2006.7
dwe_lane,core_area_um2,14370
dwe_lane,die_area_um2,14943
dwe_lane,excepted_endpoints,0
dwe_lane,exceptions,1
dwe_lane,hold_slack_ns,0.006342
dwe_lane,period_ns,1
dwe_lane,power_mw,31.142
dwe_lane,setup_slack_ns,0.052788
dwe_lane,synth_cells,11564
dwe_lane,timed_endpoints,11240
dwe_lane,wire_length_um,114404
dwe_lane_1100,bench_cycles,8192
dwe_lane_1100,cell_area_um2,2036.26
dwe_lane_1100,core_area_um2,14416.7
dwe_lane_1100,die_area_um2,14990.6
dwe_lane_1100,excepted_endpoints,0
dwe_lane_1100,exceptions,1
dwe_lane_1100,hold_slack_ns,0.006012
dwe_lane_1100,period_ns,0.909
dwe_lane_1100,power_mw,33.3663
dwe_lane_1100,setup_slack_ns,0.068215
dwe_lane_1100,synth_cells,11677
dwe_lane_1100,timed_endpoints,11240
dwe_lane_1100,wire_length_um,115352
dwe_lane_m256,bench_cycles,8192
dwe_lane_m256,cell_area_um2,1928.99
dwe_lane_m256,core_area_um2,14323.4
dwe_lane_m256,die_area_um2,14895.4
dwe_lane_m256,excepted_endpoints,0
dwe_lane_m256,exceptions,1
dwe_lane_m256,hold_slack_ns,0.007109
dwe_lane_m256,period_ns,1
dwe_lane_m256,power_mw,24.7315
dwe_lane_m256,setup_slack_ns,0.045018
dwe_lane_m256,synth_cells,11524
dwe_lane_m256,timed_endpoints,11200
dwe_lane_m256,wire_length_um,98160.5
dwe_lane_wide,bench_cycles,8192
dwe_lane_wide,cell_area_um2,1949.68
dwe_lane_wide,core_area_um2,14370
dwe_lane_wide,die_area_um2,15031.6
dwe_lane_wide,excepted_endpoints,0
dwe_lane_wide,exceptions,1
dwe_lane_wide,hold_slack_ns,0.007099
dwe_lane_wide,period_ns,1
dwe_lane_wide,power_mw,30.2831
dwe_lane_wide,setup_slack_ns,0.027919
dwe_lane_wide,synth_cells,11564
dwe_lane_wide,timed_endpoints,11240
dwe_lane_wide,wire_length_um,101747
dwe_peak,bench_latency_cycles,15
dwe_peak,bench_tail_cycles,11
dwe_peak,bench_update_rate,4
dwe_peak,cell_area_um2,2560.32
dwe_peak,core_area_um2,7155.16
dwe_peak,die_area_um2,7824.21
dwe_peak,excepted_endpoints,0
dwe_peak,exceptions,1
dwe_peak,hold_slack_ns,0.005963
dwe_peak,period_ns,1
dwe_peak,power_mw,18.8122
dwe_peak,setup_slack_ns,0.077612
dwe_peak,synth_cells,13191
dwe_peak,timed_endpoints,12768
dwe_peak,wire_length_um,165770
dwe_peak_1100,bench_latency_cycles,15
dwe_peak_1100,bench_tail_cycles,11
dwe_peak_1100,bench_update_rate,4
dwe_peak_1100,cell_area_um2,2506.21
dwe_peak_1100,core_area_um2,7155.16
dwe_peak_1100,die_area_um2,7824.21
dwe_peak_1100,excepted_endpoints,0
dwe_peak_1100,exceptions,1
dwe_peak_1100,hold_slack_ns,0.004481
dwe_peak_1100,period_ns,0.909
dwe_peak_1100,power_mw,20.0449
dwe_peak_1100,setup_slack_ns,0.042064
dwe_peak_1100,synth_cells,13215
dwe_peak_1100,timed_endpoints,12768
dwe_peak_1100,wire_length_um,150073
dwe_peak_wide,bench_latency_cycles,15
dwe_peak_wide,bench_tail_cycles,11
dwe_peak_wide,bench_update_rate,4
dwe_peak_wide,cell_area_um2,2507.64
dwe_peak_wide,core_area_um2,7191.56
dwe_peak_wide,die_area_um2,7789.22
dwe_peak_wide,excepted_endpoints,0
dwe_peak_wide,exceptions,1
dwe_peak_wide,hold_slack_ns,0.005587
dwe_peak_wide,period_ns,1
dwe_peak_wide,power_mw,18.7384
dwe_peak_wide,setup_slack_ns,0.043035
dwe_peak_wide,synth_cells,13191
dwe_peak_wide,timed_endpoints,12768
dwe_peak_wide,wire_length_um,150481
dwe_top,bench_latency_cycles,15
dwe_top,bench_tail_cycles,11
dwe_top,bench_update_rate,4
dwe_top,cell_area_um2,1027.51
dwe_top,core_area_um2,81753
dwe_top,die_area_um2,84321.4
dwe_top,excepted_endpoints,308
dwe_top,exceptions,9
dwe_top,hold_slack_ns,0.005223
dwe_top,max_delays_ns,1
dwe_top,period_ns,1
dwe_top,power_mw,150.281
dwe_top,setup_slack_ns,0.072344
dwe_top,synth_cells,4213
dwe_top,timed_endpoints,6434
dwe_top,wire_length_um,99670.3
dwe_top_1100,bench_latency_cycles,15
dwe_top_1100,bench_tail_cycles,11
dwe_top_1100,bench_update_rate,4
dwe_top_1100,cell_area_um2,1050.24
dwe_top_1100,core_area_um2,81953.6
dwe_top_1100,die_area_um2,84525.8
dwe_top_1100,excepted_endpoints,308
dwe_top_1100,exceptions,9
dwe_top_1100,hold_slack_ns,0.004499
dwe_top_1100,max_delays_ns,0.909
dwe_top_1100,period_ns,0.909
dwe_top_1100,power_mw,161.121
dwe_top_1100,setup_slack_ns,0.090063
dwe_top_1100,synth_cells,4265
dwe_top_1100,timed_endpoints,6438
dwe_top_1100,wire_length_um,106044
dwe_top_m256,bench_latency_cycles,15
dwe_top_m256,bench_tail_cycles,11
dwe_top_m256,bench_update_rate,4
dwe_top_m256,cell_area_um2,1038.64
dwe_top_m256,core_area_um2,81552.4
dwe_top_m256,die_area_um2,84117
dwe_top_m256,excepted_endpoints,308
dwe_top_m256,exceptions,9
dwe_top_m256,hold_slack_ns,0.004309
dwe_top_m256,max_delays_ns,1
dwe_top_m256,period_ns,1
dwe_top_m256,power_mw,124.948
dwe_top_m256,setup_slack_ns,0.066002
dwe_top_m256,synth_cells,4253
dwe_top_m256,timed_endpoints,6438
dwe_top_m256,wire_length_um,110818
dwe_top_revb,bench_latency_cycles,15
dwe_top_revb,bench_tail_cycles,11
dwe_top_revb,bench_update_rate,4
dwe_top_revb,cell_area_um2,1027.51
dwe_top_revb,core_area_um2,81753
dwe_top_revb,die_area_um2,84321.4
dwe_top_revb,excepted_endpoints,308
dwe_top_revb,exceptions,9
dwe_top_revb,hold_slack_ns,0.005393
dwe_top_revb,max_delays_ns,1
dwe_top_revb,period_ns,1
dwe_top_revb,power_mw,150.283
dwe_top_revb,setup_slack_ns,0.032757
dwe_top_revb,synth_cells,4253
dwe_top_revb,timed_endpoints,6438
dwe_top_revb,wire_length_um,101743
dwe_top_wide,bench_latency_cycles,15
dwe_top_wide,bench_tail_cycles,11
dwe_top_wide,bench_update_rate,4
dwe_top_wide,cell_area_um2,1011.34
dwe_top_wide,core_area_um2,81613.7
dwe_top_wide,die_area_um2,84257.7
dwe_top_wide,excepted_endpoints,308
dwe_top_wide,exceptions,9
dwe_top_wide,hold_slack_ns,0.00547
dwe_top_wide,max_delays_ns,1
dwe_top_wide,period_ns,1
dwe_top_wide,power_mw,147.126
dwe_top_wide,setup_slack_ns,0.032976
dwe_top_wide,synth_cells,4253
dwe_top_wide,timed_endpoints,6438
dwe_top_wide,wire_length_um,147848
