name,figure,value
esc,bench_forward_mbps,99.997
esc,bench_latency_max_ns,535.1
esc,bench_latency_spread_ns,39.1
esc,cell_area_um2,915624
esc,core_area_um2,4.27658e+06
esc,die_area_um2,4.4569e+06
esc,excepted_endpoints,1272
esc,exceptions,11
esc,hold_slack_ns,0.083692
esc,max_delays_ns,8
esc,period_ns,12
esc,power_mw,95.0385
esc,setup_slack_ns,0.034197
esc,synth_cells,51083
esc,timed_endpoints,45138
esc,wire_length_um,6.67129e+06
