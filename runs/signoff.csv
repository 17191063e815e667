name,figure,value
venc,bench_coefficients_per_cycle,2.002
venc,bench_traffic_end_ns,63888
venc,bench_traffic_start_ns,8848
venc,cell_area_um2,14668.9
venc,core_area_um2,70323.6
venc,die_area_um2,70323.6
venc,excepted_endpoints,7312
venc,exceptions,24
venc,hold_slack_ns,0.009814
venc,max_delays_ns,17.6228
venc,period_ns,0.8888
venc,power_mw,79.044
venc,setup_slack_ns,0.049026
venc,synth_cells,62930
venc,timed_endpoints,108625
venc,wire_length_um,711329
venc_eco,bench_coefficients_per_cycle,2.002
venc_eco,bench_traffic_end_ns,63888
venc_eco,bench_traffic_start_ns,8848
venc_eco,cell_area_um2,14487.7
venc_eco,core_area_um2,70323.6
venc_eco,die_area_um2,70323.6
venc_eco,excepted_endpoints,7098
venc_eco,exceptions,24
venc_eco,hold_slack_ns,0.0097
venc_eco,max_delays_ns,17.6228
venc_eco,period_ns,0.8888
venc_eco,power_mw,79.0281
venc_eco,setup_slack_ns,0.02866
venc_eco,synth_cells,62082
venc_eco,timed_endpoints,107593
venc_eco,wire_length_um,732533
