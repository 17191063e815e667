name,figure,value
venc,bench_coefficients_per_cycle,2.002
venc,bench_traffic_end_ns,63888
venc,bench_traffic_start_ns,8848
venc,cell_area_um2,14444.7
venc,core_area_um2,70101.4
venc,die_area_um2,70101.4
venc,excepted_endpoints,7046
venc,exceptions,24
venc,hold_slack_ns,0.011142
venc,max_delays_ns,17.6228
venc,period_ns,0.8888
venc,power_mw,78.385
venc,setup_slack_ns,0.030057
venc,synth_cells,61511
venc,timed_endpoints,107227
venc,wire_length_um,729826
