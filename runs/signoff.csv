name,figure,value
venc,bench_coefficients_per_cycle,2.002
venc,bench_traffic_end_ns,63888
venc,bench_traffic_start_ns,8848
venc,cell_area_um2,14314
venc,core_area_um2,72835.8
venc,die_area_um2,72835.8
venc,excepted_endpoints,7046
venc,exceptions,24
venc,hold_slack_ns,0.01022
venc,max_delays_ns,17.6228
venc,period_ns,0.8888
venc,power_mw,78.1446
venc,setup_slack_ns,0.046126
venc,synth_cells,61511
venc,timed_endpoints,107227
venc,wire_length_um,691767
