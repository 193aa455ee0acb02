name,figure,value
rrp,bench_crossing_cycles,96
rrp,bench_latency_cycles,120
rrp,cell_area_um2,463449
rrp,core_area_um2,3.91603e+06
rrp,die_area_um2,4.04732e+06
rrp,excepted_endpoints,956
rrp,exceptions,11
rrp,hold_slack_ns,0.049224
rrp,max_delays_ns,13.2
rrp,period_ns,13.2
rrp,power_mw,102.697
rrp,setup_slack_ns,0.879593
rrp,synth_cells,27077
rrp,timed_endpoints,43390
rrp,wire_length_um,1.92903e+06
rrp_b,bench_crossing_cycles,96
rrp_b,bench_latency_cycles,120
rrp_b,cell_area_um2,464397
rrp_b,core_area_um2,3.91603e+06
rrp_b,die_area_um2,4.04732e+06
rrp_b,excepted_endpoints,956
rrp_b,exceptions,11
rrp_b,hold_slack_ns,0.04965
rrp_b,max_delays_ns,12.7
rrp_b,period_ns,12.7
rrp_b,power_mw,104.244
rrp_b,setup_slack_ns,0.732014
rrp_b,synth_cells,27077
rrp_b,timed_endpoints,43390
rrp_b,wire_length_um,1.92991e+06
rrp_c,bench_crossing_cycles,96
rrp_c,bench_latency_cycles,120
rrp_c,cell_area_um2,464397
rrp_c,core_area_um2,3.91603e+06
rrp_c,die_area_um2,4.04732e+06
rrp_c,excepted_endpoints,956
rrp_c,exceptions,11
rrp_c,hold_slack_ns,0.04965
rrp_c,max_delays_ns,12
rrp_c,period_ns,12
rrp_c,power_mw,106.625
rrp_c,setup_slack_ns,0.032013
rrp_c,synth_cells,27077
rrp_c,timed_endpoints,43390
rrp_c,wire_length_um,1.92991e+06
rrp_d,bench_crossing_cycles,96
rrp_d,bench_latency_cycles,120
rrp_d,cell_area_um2,468134
rrp_d,core_area_um2,3.91603e+06
rrp_d,die_area_um2,4.04732e+06
rrp_d,excepted_endpoints,952
rrp_d,exceptions,11
rrp_d,hold_slack_ns,0.089894
rrp_d,max_delays_ns,12.7
rrp_d,period_ns,12.7
rrp_d,power_mw,103.053
rrp_d,setup_slack_ns,1.01182
rrp_d,synth_cells,27149
rrp_d,timed_endpoints,43390
rrp_d,wire_length_um,1.92148e+06
rrp_e,bench_crossing_cycles,96
rrp_e,bench_latency_cycles,120
rrp_e,cell_area_um2,505647
rrp_e,core_area_um2,3.00779e+06
rrp_e,die_area_um2,3.12297e+06
rrp_e,excepted_endpoints,952
rrp_e,exceptions,11
rrp_e,hold_slack_ns,0.124741
rrp_e,max_delays_ns,12.7
rrp_e,period_ns,12.7
rrp_e,power_mw,105.042
rrp_e,setup_slack_ns,0.805642
rrp_e,synth_cells,27149
rrp_e,timed_endpoints,43717
rrp_e,wire_length_um,1.98784e+06
rrp_f,bench_crossing_cycles,96
rrp_f,bench_latency_cycles,120
rrp_f,cell_area_um2,488701
rrp_f,core_area_um2,3.00779e+06
rrp_f,die_area_um2,3.12297e+06
rrp_f,excepted_endpoints,952
rrp_f,exceptions,11
rrp_f,hold_slack_ns,0.125329
rrp_f,max_delays_ns,12.7
rrp_f,period_ns,12.7
rrp_f,power_mw,104.535
rrp_f,setup_slack_ns,0.793117
rrp_f,synth_cells,27193
rrp_f,timed_endpoints,43717
rrp_f,wire_length_um,2.01235e+06
rrp_g,bench_crossing_cycles,96
rrp_g,bench_latency_cycles,120
rrp_g,cell_area_um2,489687
rrp_g,core_area_um2,3.00779e+06
rrp_g,die_area_um2,3.12297e+06
rrp_g,excepted_endpoints,952
rrp_g,exceptions,11
rrp_g,hold_slack_ns,0.117714
rrp_g,max_delays_ns,12.7
rrp_g,period_ns,12.7
rrp_g,power_mw,89.9437
rrp_g,setup_slack_ns,0.709671
rrp_g,synth_cells,27215
rrp_g,timed_endpoints,43759
rrp_g,wire_length_um,2.01065e+06
