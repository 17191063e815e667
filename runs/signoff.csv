name,figure,value
venc,bench_coefficients_per_cycle,2.002
venc,bench_traffic_end_ns,63888
venc,bench_traffic_start_ns,8848
venc,cell_area_um2,14360.6
venc,core_area_um2,72795.6
venc,die_area_um2,72795.6
venc,excepted_endpoints,6904
venc,exceptions,24
venc,hold_slack_ns,0.009904
venc,max_delays_ns,17.6228
venc,period_ns,0.8888
venc,power_mw,78.2448
venc,setup_slack_ns,0.038124
venc,synth_cells,61627
venc,timed_endpoints,106537
venc,wire_length_um,711241
