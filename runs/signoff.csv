name,figure,value
esc,bench_forward_mbps,99.997
esc,bench_latency_max_ns,536.9
esc,bench_latency_spread_ns,40.5
esc,cell_area_um2,833853
esc,core_area_um2,4.27658e+06
esc,die_area_um2,4.4569e+06
esc,excepted_endpoints,1252
esc,exceptions,11
esc,hold_slack_ns,0.087737
esc,max_delays_ns,8
esc,period_ns,12
esc,power_mw,90.9713
esc,setup_slack_ns,-0.226667
esc,synth_cells,46935
esc,timed_endpoints,40490
esc,wire_length_um,6.22977e+06
