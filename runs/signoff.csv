name,figure,value
rrp,bench_crossing_cycles,96
rrp,bench_latency_cycles,120
rrp,cell_area_um2,474918
rrp,core_area_um2,3.91603e+06
rrp,die_area_um2,4.04732e+06
rrp,excepted_endpoints,954
rrp,exceptions,11
rrp,hold_slack_ns,0.075479
rrp,max_delays_ns,13.2
rrp,period_ns,13.2
rrp,power_mw,102.774
rrp,setup_slack_ns,0.990009
rrp,synth_cells,28153
rrp,timed_endpoints,43387
rrp,wire_length_um,1.92376e+06
rrp_b,bench_crossing_cycles,96
rrp_b,bench_latency_cycles,120
rrp_b,cell_area_um2,475646
rrp_b,core_area_um2,3.91603e+06
rrp_b,die_area_um2,4.04732e+06
rrp_b,excepted_endpoints,954
rrp_b,exceptions,11
rrp_b,hold_slack_ns,0.07522
rrp_b,max_delays_ns,12.7
rrp_b,period_ns,12.7
rrp_b,power_mw,104.322
rrp_b,setup_slack_ns,0.94737
rrp_b,synth_cells,28153
rrp_b,timed_endpoints,43387
rrp_b,wire_length_um,1.92513e+06
rrp_c,bench_crossing_cycles,96
rrp_c,bench_latency_cycles,120
rrp_c,cell_area_um2,475646
rrp_c,core_area_um2,3.91603e+06
rrp_c,die_area_um2,4.04732e+06
rrp_c,excepted_endpoints,954
rrp_c,exceptions,11
rrp_c,hold_slack_ns,0.07522
rrp_c,max_delays_ns,12
rrp_c,period_ns,12
rrp_c,power_mw,106.705
rrp_c,setup_slack_ns,0.247371
rrp_c,synth_cells,28153
rrp_c,timed_endpoints,43387
rrp_c,wire_length_um,1.92513e+06
rrp_d,bench_crossing_cycles,96
rrp_d,bench_latency_cycles,120
rrp_d,cell_area_um2,478727
rrp_d,core_area_um2,3.91603e+06
rrp_d,die_area_um2,4.04732e+06
rrp_d,excepted_endpoints,954
rrp_d,exceptions,11
rrp_d,hold_slack_ns,0.076556
rrp_d,max_delays_ns,12.7
rrp_d,period_ns,12.7
rrp_d,power_mw,104.637
rrp_d,setup_slack_ns,0.725098
rrp_d,synth_cells,27080
rrp_d,timed_endpoints,43387
rrp_d,wire_length_um,1.9674e+06
rrp_e,bench_crossing_cycles,96
rrp_e,bench_latency_cycles,120
rrp_e,cell_area_um2,491911
rrp_e,core_area_um2,3.00779e+06
rrp_e,die_area_um2,3.12297e+06
rrp_e,excepted_endpoints,954
rrp_e,exceptions,11
rrp_e,hold_slack_ns,0.127298
rrp_e,max_delays_ns,12.7
rrp_e,period_ns,12.7
rrp_e,power_mw,105.19
rrp_e,setup_slack_ns,0.644608
rrp_e,synth_cells,27080
rrp_e,timed_endpoints,43714
rrp_e,wire_length_um,1.97476e+06
rrp_f,bench_crossing_cycles,96
rrp_f,bench_latency_cycles,120
rrp_f,cell_area_um2,487173
rrp_f,core_area_um2,3.00779e+06
rrp_f,die_area_um2,3.12297e+06
rrp_f,excepted_endpoints,954
rrp_f,exceptions,11
rrp_f,hold_slack_ns,0.100381
rrp_f,max_delays_ns,12.7
rrp_f,period_ns,12.7
rrp_f,power_mw,105.194
rrp_f,setup_slack_ns,0.779365
rrp_f,synth_cells,27409
rrp_f,timed_endpoints,43714
rrp_f,wire_length_um,1.97083e+06
rrp_g,bench_crossing_cycles,96
rrp_g,bench_latency_cycles,120
rrp_g,cell_area_um2,491430
rrp_g,core_area_um2,3.00779e+06
rrp_g,die_area_um2,3.12297e+06
rrp_g,excepted_endpoints,954
rrp_g,exceptions,11
rrp_g,hold_slack_ns,0.110824
rrp_g,max_delays_ns,12.7
rrp_g,period_ns,12.7
rrp_g,power_mw,89.6008
rrp_g,setup_slack_ns,0.567605
rrp_g,synth_cells,27133
rrp_g,timed_endpoints,43756
rrp_g,wire_length_um,2.00441e+06
