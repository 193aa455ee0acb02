run,commit,stage,period_ns,wns_ns,tns_ns,wns_12p7_ns,hold_ns,overflow,drc,cell_area_um2,cells,utilization
01_first_placement,b337162,detail placement,13.2,1.208,0.000,0.708,,,,442727,36018,0.4883
02_clock_tree,296a333,clock tree,13.2,0.561,0.000,0.061,0.150,,,466308,38725,0.4943
03_global_route,296a333,global route,13.2,0.803,0.000,0.436,0.150,0,,471357,39013,0.4956
04_route_and_gds,296a333,detailed route (extracted),13.2,0.844,0.000,0.344,0.037,0,0,471408,39028,0.4956
05_signoff_a,294a104,sign-off (crossings failed),13.2,0.707,0.000,,0.046,0,0,460620,,
05_signoff_b,c95ece4,sign-off (record missing),13.2,0.996,0.000,0.398,0.084,0,0,461710,38555,0.4932
05_signoff_c,c95ece4,sign-off (SIGNOFF PASS),13.2,0.996,0.000,0.398,0.084,0,0,461714,38555,0.4932
06_clean_signoff,e135585,make signoff (SIGNOFF PASS),13.2,0.996,0.000,0.398,0.084,0,0,461714,38555,0.4932
07_eco_round0,1dabb88,sign-off at 12.7 ns on the stepping A layout (frozen and record failed),12.7,0.496,0.000,0.496,0.084,0,0,461714,38555,0.4932
08_record_a,0c6996b,make signoff with --record (SIGNOFF PASS),13.2,0.996,0.000,0.496,0.084,0,0,461714,38555,0.4932
08_record_b,0c6996b,make signoff with --record (SIGNOFF OPEN: frozen),12.7,0.496,0.000,0.496,0.084,0,0,461714,38555,0.4932
09_release_a,d5907fa,make signoff --release from a clean checkout (SIGNOFF PASS),13.2,0.996,0.000,0.496,0.084,0,0,461714,38555,0.4932
09_release_b,d5907fa,make signoff --release from a clean checkout (SIGNOFF FAIL: frozen),12.7,0.496,0.000,0.496,0.084,0,0,461714,38555,0.4932
10_c_round0,9a6ad1a,sign-off at 12.0 ns on the stepping B layout (slack failed),12.0,-0.204,-1.697,0.496,0.084,0,0,461714,38555,0.4932
10_c_round1,9a6ad1a,ECO round 1: full adders of the window sums sized (sign-off: slew failed),12.0,0.157,0.000,,0.084,0,0,462465,38557,
10_c_round2,044146d,ECO round 2: slew repair (SIGNOFF PASS with --record),12.0,0.147,0.000,,0.084,0,0,462470,38558,
11_release_a,a9270cb,make signoff --release from a clean checkout (SIGNOFF PASS),13.2,0.996,0.000,0.496,0.084,0,0,461714,38555,0.4932
11_release_b,a9270cb,make signoff --release from a clean checkout (SIGNOFF FAIL: frozen),12.7,0.496,0.000,0.496,0.084,0,0,461714,38555,0.4932
11_release_c,a9270cb,make signoff --release from a clean checkout (SIGNOFF PASS),12.0,0.147,0.000,,0.084,0,0,462470,38558,
12_b_round1,282230e,stepping B ECO round 1 at 12.0 ns on stepping A's layout (own timing; repeats run 10),12.0,0.072,0.000,0.772,0.080,0,0,,38557,
12_b_round2,282230e,stepping B ECO round 2 (own timing; repeats run 10),12.0,0.062,0.000,0.762,0.080,0,0,,38558,
12_b_signoff,282230e,sign-off of rrp_b on the ECO database with --record (SIGNOFF PASS),12.7,0.847,0.000,0.847,0.084,0,0,462470,38558,
13_release_a,74f04c0,make signoff --release from a clean checkout (SIGNOFF PASS),13.2,0.996,0.000,0.496,0.084,0,0,461714,38555,0.4932
13_release_b,74f04c0,make signoff --release from a clean checkout (SIGNOFF PASS),12.7,0.847,0.000,0.847,0.084,0,0,462470,38558,
13_release_c,74f04c0,make signoff --release from a clean checkout: rrp_c on stepping B's database (SIGNOFF PASS),12.0,0.147,0.000,0.847,0.084,0,0,462470,38558,
14_d_round1,06586ba,stepping D functional ECO round 1 on stepping B's database (own timing),12.7,0.380,0.000,0.380,0.080,0,0,,38601,
14_d_signoff,8e30595,sign-off of rrp_d on stepping D's database with --record (SIGNOFF PASS),12.7,0.698,0.000,0.698,0.085,0,0,462721,38601,
15_release_a,ea06de1,make signoff --release from a clean checkout (SIGNOFF PASS),13.2,0.996,0.000,0.496,0.084,0,0,461714,38555,0.4932
15_release_b,ea06de1,make signoff --release from a clean checkout (SIGNOFF PASS),12.7,0.847,0.000,0.847,0.084,0,0,462470,38558,
15_release_c,ea06de1,make signoff --release from a clean checkout: rrp_c on stepping B's database (SIGNOFF PASS),12.0,0.147,0.000,0.847,0.084,0,0,462470,38558,
15_release_d,ea06de1,make signoff --release from a clean checkout: rrp_d on stepping D's database (SIGNOFF PASS),12.7,0.698,0.000,0.698,0.085,0,0,462721,38601,
16_e_place,e490f53,derivative E detailed placement,12.7,1.032,0.000,1.032,,,,440112,36319,0.6298
16_e_groute,e490f53,derivative E global route,12.7,0.697,0.000,0.697,0.150,0,,470509,39400,0.6399
16_e_route,e490f53,derivative E detailed route (extracted),12.7,0.491,0.000,0.491,0.035,0,0,,,
17_e_signoff,e490f53,sign-off of rrp_e on derivative E's layout with --record (SIGNOFF PASS),12.7,0.792,0.000,0.792,0.030,0,0,470594,39428,
18_release_a,8162491,make signoff --release from a clean checkout (SIGNOFF PASS),13.2,0.996,0.000,0.496,0.084,0,0,461714,38555,0.4932
18_release_b,8162491,make signoff --release from a clean checkout (SIGNOFF PASS),12.7,0.847,0.000,0.847,0.084,0,0,462470,38558,
18_release_c,8162491,make signoff --release from a clean checkout: rrp_c on stepping B's database (SIGNOFF PASS),12.0,0.147,0.000,0.847,0.084,0,0,462470,38558,
18_release_d,8162491,make signoff --release from a clean checkout: rrp_d on stepping D's database (SIGNOFF PASS),12.7,0.698,0.000,0.698,0.085,0,0,462721,38601,
18_release_e,8162491,make signoff --release from a clean checkout: rrp_e on derivative E's layout (SIGNOFF PASS),12.7,0.792,0.000,0.792,0.030,0,0,470594,39428,
20_e_spares_place,6e81387,derivative E detailed placement with spare clusters,12.7,0.913,0.000,0.913,,,,455868,38380,0.6350
20_e_spares_groute,6e81387,derivative E global route with spare clusters,12.7,0.559,0.000,0.559,0.150,0,,486688,41436,0.6453
20_e_spares_route,6e81387,derivative E detailed route with spare clusters (extracted),12.7,0.527,0.000,0.527,0.055,0,0,486791,41469,0.6453
21_eco_f_route,ce37720,stepping F metal-only ECO on derivative E's routed layout (extracted; drc counts the router's dead ends on the 8 cut nets),12.7,0.520,0.000,0.520,,,165,486791,41469,0.6453
21_eco_f_join,2579ce5,stepping F with slices beside the hold muxes and the copy's nets joined there (extracted; new spare mix),12.7,0.697,0.000,0.697,-0.058,,0,,,
21_eco_f_choice,e1728b7,stepping F on derivative E's final layout with each bit joined at its hold mux or taken beside its register (extracted; two buf_4 and two nand2_2 a cluster; hold from sign-off),12.7,0.517,0.000,0.517,0.125,,0,,,
21_f_signoff,c360534,sign-off of rrp_f on stepping F's ECO database with --record (SIGNOFF PASS),12.7,0.643,0.000,0.643,0.125,,0,486971,41497,0.6454
22_e_signoff,dce248d,sign-off of rrp_e on derivative E with the shift hold pass (SIGNOFF PASS),12.7,0.769,0.000,0.769,0.106,0,0,470651,39444,
23_e_signoff,bb960d2,sign-off of rrp_e on derivative E's final layout with spare clusters and the shift hold repair with --record (SIGNOFF PASS),12.7,0.643,0.000,0.643,0.125,0,0,486971,41497,0.6454
24_release_a,0ac2b47,make signoff --release from a clean checkout of release 1.5 (SIGNOFF PASS),13.2,0.996,0.000,0.496,0.084,0,0,461714,38555,0.4932
24_release_b,0ac2b47,make signoff --release from a clean checkout of release 1.5 (SIGNOFF PASS),12.7,0.847,0.000,0.847,0.084,0,0,462470,38558,
24_release_c,0ac2b47,make signoff --release from a clean checkout of release 1.5: rrp_c on stepping B's database (SIGNOFF PASS),12.0,0.147,0.000,0.847,0.084,0,0,462470,38558,
24_release_d,0ac2b47,make signoff --release from a clean checkout of release 1.5: rrp_d on stepping D's database (SIGNOFF PASS),12.7,0.698,0.000,0.698,0.085,0,0,462721,38601,
24_release_e,0ac2b47,make signoff --release from a clean checkout of release 1.5: rrp_e on derivative E's final layout (SIGNOFF PASS),12.7,0.643,0.000,0.643,0.125,0,0,486971,41497,0.6454
24_release_f,0ac2b47,make signoff --release from a clean checkout of release 1.5: rrp_f on stepping F's ECO database (SIGNOFF PASS),12.7,0.643,0.000,0.643,0.125,0,0,486971,41497,0.6454
25_g_place,197030b,stepping G detailed placement with the SRAM port gates fixed beside their pins,12.7,0.794,0.000,0.794,,,,457523,38283,0.6356
25_g_tree,197030b,stepping G clock tree with each port gate driving its SRAM pin straight (13 to 14 levels; global route stopped on 105 overflows),12.7,-0.840,-100.570,-0.840,,105,,491389,41954,0.6468
26_g_tree,0ac097b,stepping G clock tree with a clkbuf_4 behind each port gate (9 to 11 levels),12.7,0.583,0.000,0.583,0.150,,,489688,42185,0.6463
26_g_route,0ac097b,stepping G detailed route (extracted by the clock report),12.7,0.692,0.000,0.692,0.128,0,0,491364,42500,0.6468
26_g_signoff,0ac097b,sign-off of rrp_g on stepping G's layout (every check passed but record; record written by a second run with --record),12.7,0.805,0.000,0.805,0.114,0,0,491364,42500,0.6468
27_power_duty,b74a30b,make power-duty-g: SRAM port duty and power by group of steppings F and G over the whole workload run and the sustained crossings (G 90.342 mW whole and 97.988 mW sustained),12.7,,,,,,,,,
28_skew_f,501bacf,make skew-trace-f: clock arrivals of stepping F against derivative E from the sign-off's slow extraction (skew 0.318147 to 0.329055 ns; cause coupling of ECO wires beside clock nets),12.7,,,,,,,,,
29_release_g,2db0ddb,make signoff --release from a clean checkout of 2db0ddb: rrp_g on stepping G's layout (SIGNOFF PASS; run stopped before the own checks),12.7,0.805,0.000,0.805,0.114,0,0,491364,42500,0.6468
30_release_g,05cbdfd,make signoff --release from a clean checkout of 05cbdfd: release 1.6 (seven SIGNOFF PASS; every own check passed; exit 0 after 15710 s),12.7,0.805,0.000,0.805,0.114,0,0,491364,42500,0.6468
31_clock_power,06a73fc,make clock-power-g: clock group of steppings F and G by cell class and tree level (8.410 and 9.317 mW; 0.819 mW of the rise in the tree buffers),12.7,,,,,,,,,
32_gate_case,36fdb20,make equiv-g-gate-case: stepping G's proof fails on a port gate written as an AND and on one on the wrong enable,12.7,,,,,,,,,
33_duty_activity,f5b734d,make duty-activity: SRAM port duty of the RTL run against the routed netlists' activity (14 of 14 ports agree in F and G),12.7,,,,,,,,,
34_signoff_memory,05cbdfd,three sign-off runs at once (rrp and rrp_c and rrp_g at -j 5): SIGNOFF PASS with the figures of run 30; 46.4 GB peak of 47 GB; 37 to 44 min each,12.7,,,,,,,,,
35_release,71628c7,release 1.7: make -j15 signoff SIGNOFF_FLAGS=--release from a clean checkout; seven SIGNOFF PASS with the figures of run 30; 88 of 88 steps; 74 of 74 files equal to release 1.6; 9000 s,12.7,,,,,,,,,
36_reset_crossings,4e5bd15,reset crossings mended: make -j15 signoff SIGNOFF_FLAGS=--record; six SIGNOFF PASS and rrp_f SIGNOFF FAIL (antenna on one net); D and F new layouts; 3866 s,12.7,0.947,0.000,,0.075,1,0,475646,40610,0.4967
37_antenna_reading,2710f8c,antenna reading in the final stage: make -j15 signoff; seven SIGNOFF PASS; 84 of 84 steps; record compared with run 36; only stepping F's net4223 rerouted; 4420 s,12.7,0.947,0.000,,0.075,1,0,475646,40610,0.4967
38_handoff_views,533abfc,hand-off view check of run 37's layouts: make -k views-check; A B D E pass both corners; F and G slow views miss s_axi_araddr[2] input hold by 29 and 28 ps (pessimistic); 185 s in two make calls,12.7,,,,,,,,,
39_core_echo_first,4c2574a,core reset echo mended: make -j15 signoff SIGNOFF_FLAGS=--record; rrp SIGNOFF FAIL on slew at four lane SRAM addr0 pins (worst 0.669 ns); rrp_e SIGNOFF PASS; stopped (record in 40_core_echo.rst),13.2,0.880,0.000,,0.049,0,0,463358,38834,0.4936
40_core_echo,1766563,every stepping again after the core echo mend: make -j15 signoff SIGNOFF_FLAGS=--record; seven SIGNOFF PASS; 85 of 86 steps (clock-power-case message named an older buffer); 4184 s,12.7,0.732,0.000,,0.050,1,0,464397,38834,0.4939
41_handoff_views,e045424,hand-off view check of run 40's layouts: make -k views-check; D E F G pass both corners; A and B (12.7 and 12.0 ns) views give scan_in[2] and scan_in[3] input setup clk to bx_clk about 1.25 ns (slow) and 0.47 ns (fast) more slack than flat; 204 s,12.7,,,,,,,,,
42_locked_bench,b844fa0,locked testbench copied (write presented once awvalid and wvalid are both 1): make function and signoff run --only lock design bench coverage mutants for rrp_d rrp_e rrp_f rrp_g; all pass; lines 100 %; branches 99.3 % (A D E) and 99.6 % (F G); mutants 90 % and control 90 % each; survivors 14 18 31 90 97; 118 to 193 s a mutant step,13.2,,,,,,,,,
