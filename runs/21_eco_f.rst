.. =============================================================================
.. 21_eco_f.rst : stepping F by metal-only ECO on derivative E
.. =============================================================================

====================================================
Run 21: stepping F by metal-only ECO on derivative E
====================================================

1 Run
=====

Stepping F's patch was mapped onto the spare clusters of derivative E's final
layout, first on the placed database as a trial of the spare plan (``make
eco-f-trial``), then on the routed database as the ECO stage (``make eco-f
eco-f-timing PNR_THREADS=6``). Derivative E's final layout has two inv_2, two
nand2_2, two nor2_2, two xor2_1, two xnor2_1, one a21oi_2, one o21ai_2, one
mux2_2, two buf_4, two diodes and one scan flop per cluster on the 100 um
grid, and runs the shift-mode hold repair after the tree and global routing.
The function that the 13 search-threshold flops must load was read from
stepping F's synthesized copy (``build/eco_f/syn/rrp.synth.v``).

The layout was taken as built (``build/pnr_e``, with its stamps). ``make -n
eco-f`` lists derivative E's whole flow, because every content stamp depends
on a forced rule that ``make -n`` cannot run. With the stamps older than
``build/pnr_e/1_floorplan.odb`` given to ``-o`` (the others are not read by
derivative E's stages), ``make -n eco-f`` and ``make -n eco-f-trial`` list
no stage of derivative E and no synthesis, and the real runs rebuilt none.

Each bit slice (its carry gate, XOR and saturation gate) is placed in the
free cluster nearest the hold mux that it feeds. The mapping then chooses, for
each bit, where the slice reads the bit from:

* the copy's net, kept as routed in derivative E and joined at its hold mux
  by a stub to the slice (``join``),
* the copy beside the register with the strongest driver, routed again
  to the slice (``register``),
* or that copy through the spare buf_4 nearest to it (``buffered``).

The option with the lower estimated load against its driver's reach is taken,
and for the buffered option the worse of its two nets counts. A joined net is
estimated from its routed length in derivative E plus the stub, the others
from a rectilinear spanning tree of their pins. Every estimate uses 0.20
fF/um and 1.25 times the tree's length. The reach is read from the
slow-corner Liberty tables with a 0.5 ns input transition, at 0.5 ns for
nets up to 100 um and at 0.45 ns for longer nets, because long routes strayed
further from the estimate (see section 6).

The other rules are kept. A net that only loses a sink keeps its wiring and is
cut at the pin end on met1 to met3, met4, via4 and met5 are held, no cell is
added, removed, resized or moved, cut branches are cleared back to their
junction or to a held met4 jumper, and a tie net is cut at the pin where its
wiring leaves at least 0.34 um of the freed li1 pin free and routed again
otherwise. The gate that drives a hold mux takes no substitution, and within
a cluster the remaining gates of one function take its spares strongest
first by load. A gate over reach takes the free buf_4 that leaves both of
the resulting nets lowest against reach, and buffers over reach are split.

2 Choice per bit
================

The estimated load over reach of each option on the routed database is given
below, with the option taken. Bit 0's hold mux takes a function of all 13
bits, so it cannot be joined.

=====  ========  ========  ========  ========  ================================================
Bit    Join      Register  Buffered  Taken     Source
=====  ========  ========  ========  ========  ================================================
0      ..        2.54      1.39      buffered  net2145 through spare_c069_buf_4_1
1      0.78      4.85      1.33      join      net2150 at _39518_/B1
2      0.80      1.94      1.10      join      net2152 at _39519_/B1
3      0.84      3.96      1.10      join      net2154 at _39520_/B2
4      0.80      1.87      0.86      join      net2156 at _39521_/B
5      0.76      1.97      0.85      join      net2157 at _39523_/B2
6      1.01      1.09      0.65      buffered  crossing_threshold[6] through spare_c069_buf_4_0
7      0.74      0.78      0.60      buffered  net2159 through spare_c047_buf_4_1
8      0.94      0.86      0.69      buffered  crossing_threshold[8] through spare_c046_buf_4_1
9      0.90      0.86      0.59      buffered  net2161 through spare_c047_buf_4_0
10     0.82      4.25      1.18      join      net2146 at _39528_/B2
11     0.68      2.72      1.18      join      net2147 at _35530_/B
12     0.85      3.93      1.09      join      net2148 at _39530_/B2
=====  ========  ========  ========  ========  ================================================

Bits 6 to 9, whose registers stand at x 1510 to 1540 um near their hold
muxes, come from beside the register through a buf_4 in cluster c046, c047
or c069. The far bits are joined. Bit 0 is over reach in every option at the
start (1.39 at best), because the slices of bits 0 and 1 stand about 400 um
from its register. The pass that relieves long nets then puts two repeaters
after its buffer, and no net of the plan is left over reach. In the trial on
the placed database the joined nets have no wiring yet, so their estimate is
the stub alone (0.19 to 0.82). The choices and the whole mapping came out
the same as on the routed database.

3 Nets
======

Nets were handled as follows.

=========================  =====  =====================================================
Kind                       Nets   Treatment
=========================  =====  =====================================================
New patch nets             68     routed on met1 to met3
Copy nets joined at a mux  8      kept, opened at the old pin, stub routed
Register copies            5      routed again (net2145, crossing_threshold[6],
                                  net2159, crossing_threshold[8], net2161)
Copy net losing a mux      1      cut back to its met4 jumper (net13358)
Spare tie nets cut         4      cut at the pin (c023, c047, c067 and c069 low ties)
Spare tie nets rerouted    8      routed again, their met1 runs over a freed pin
=========================  =====  =====================================================

The touched nets hold 45 met4 wires and via3 in derivative E, on 7 nets
(net13358 and the joined nets of bits 1, 3, 5, 10, 11 and 12), all listed in
``build/eco_f/reports/plan.rpt``. None of those nets is routed again, and
none of the five register copies has a met4 or met5 shape. The cut net keeps
its met4 jumper at (1206.515, 673.540) and 29 pieces of met1 to met3 back to
its junction, because the jumper would otherwise float.

4 Patch
=======

The patch is 68 gates: 45 logic gates and 23 buffers, in 12 clusters, with 5
substitutions (four carry NANDs as a21oi_2 with B1 low, and one inverter as
xnor2_1 with B low). Each gate is listed below with its spare, place,
estimated and routed net length and routed slew at the slow corner.

=========  ========  ======================  ========  =======  ======  =========  =========  =======
Gate       Function  Spare                   Type      x um     y um    Est. um    Routed um  Slew ns
=========  ========  ======================  ========  =======  ======  =========  =========  =======
kb2        NAND      spare_c043_nand2_2_1    nand2_2    1161.0   666.4      136.3      109.5    0.298
cb2        INV       spare_c044_inv_2_0      inv_2      1255.8   666.4       14.5       11.3    0.110
k3         NOR       spare_c044_nor2_2_0     nor2_2     1265.9   666.4       24.2       18.5    0.269
kb4        NAND      spare_c044_a21oi_2_0    a21oi_2    1273.3   661.0       13.3        8.4    0.166
cb4        INV       spare_c066_inv_2_0      inv_2      1255.8   767.0       13.9       10.8    0.115
k5         NOR       spare_c066_nor2_2_0     nor2_2     1265.5   767.0       22.6       18.0    0.282
kb6        NAND      spare_c066_a21oi_2_0    a21oi_2    1275.6   761.6       14.4       11.5    0.175
cb6        INV       spare_c046_inv_2_0      inv_2      1455.9   666.4       13.9       10.5    0.073
k7         NOR       spare_c046_nor2_2_0     nor2_2     1465.6   666.4       17.1       12.7    0.250
kb8        NAND      spare_c046_a21oi_2_0    a21oi_2    1471.5   661.0       11.6        7.1    0.154
cb8        INV       spare_c068_inv_2_0      inv_2      1455.9   767.0       15.6       11.8    0.068
k9         NOR       spare_c068_nor2_2_0     nor2_2     1466.9   767.0       31.1       23.9    0.292
kb10       NAND      spare_c068_a21oi_2_0    a21oi_2    1480.3   761.6       20.1       15.8    0.184
cb10       INV       spare_c065_xnor2_1_0    xnor2_1    1162.9   764.3        7.3        5.2    0.301
k11        NOR       spare_c065_nor2_2_0     nor2_2     1167.9   767.0        4.9        3.1    0.114
kb12       NAND      spare_c045_nand2_2_1    nand2_2    1361.1   666.4      136.0      108.2    0.225
cb12       INV       spare_c065_inv_2_1      inv_2      1157.4   767.0       17.9       14.0    0.089
k13        NOR       spare_c065_nor2_2_1     nor2_2     1170.2   767.0        5.5        4.4    0.115
allb       INV       spare_c065_inv_2_0      inv_2      1156.0   767.0      143.7      140.5    0.254
cb0        INV       spare_c043_inv_2_0      inv_2      1156.0   666.4       12.8        9.5    0.079
sb0        NOR       spare_c043_nor2_2_0     nor2_2     1165.6   666.4       60.8       47.7    0.282
xb1        XNOR      spare_c043_xnor2_1_0    xnor2_1    1164.3   663.7       12.7        8.5    0.324
s1         NAND      spare_c043_nand2_2_0    nand2_2    1158.7   666.4       78.0       62.4    0.161
xb2        XOR       spare_c044_xor2_1_0     xor2_1     1256.3   663.7        4.3        3.0    0.263
s2         NAND      spare_c044_nand2_2_0    nand2_2    1259.0   666.4       96.1       77.0    0.171
xb3        XNOR      spare_c044_xnor2_1_0    xnor2_1    1262.7   663.7        7.5        4.3    0.290
s3         NAND      spare_c044_nand2_2_1    nand2_2    1261.3   666.4       89.8       73.1    0.172
xb4        XOR       spare_c066_xor2_1_0     xor2_1     1257.6   764.3        4.8        3.5    0.272
s4         NAND      spare_c066_nand2_2_0    nand2_2    1258.6   767.0      133.6      109.3    0.231
xb5        XNOR      spare_c066_xnor2_1_0    xnor2_1    1264.1   764.3        9.2        7.2    0.312
s5         NAND      spare_c066_nand2_2_1    nand2_2    1260.9   767.0      119.7       97.7    0.225
xb6        XOR       spare_c046_xor2_1_0     xor2_1     1456.4   663.7        3.7        2.5    0.258
s6         NAND      spare_c046_nand2_2_0    nand2_2    1458.7   666.4      108.9       91.0    0.202
xb7        XNOR      spare_c046_xnor2_1_0    xnor2_1    1464.6   663.7       10.4        8.9    0.320
s7         NAND      spare_c046_nand2_2_1    nand2_2    1461.0   666.4      100.9       86.8    0.215
xb8        XOR       spare_c068_xor2_1_0     xor2_1     1456.4   764.3        4.9        2.6    0.256
s8         NAND      spare_c068_nand2_2_0    nand2_2    1458.7   767.0      118.1       95.5    0.193
xb9        XNOR      spare_c068_xnor2_1_0    xnor2_1    1462.8   764.3        7.5        4.9    0.284
s9         NAND      spare_c068_nand2_2_1    nand2_2    1461.0   767.0      112.8       90.2    0.188
xb10       XOR       spare_c065_xor2_1_0     xor2_1     1156.4   764.3        7.8        4.9    0.277
s10        NAND      spare_c065_nand2_2_0    nand2_2    1161.0   767.0      185.0      146.7    0.303
xb11       XNOR      spare_c045_xnor2_1_0    xnor2_1    1363.0   663.7       10.9        7.1    0.305
s11        NAND      spare_c045_nand2_2_0    nand2_2    1358.8   666.4      138.4      110.1    0.206
xb12       XOR       spare_c065_xor2_1_1     xor2_1     1159.7   764.3        6.6        5.2    0.279
s12        NAND      spare_c065_nand2_2_1    nand2_2    1163.3   767.0      171.8      139.4    0.291
buffer0    BUF       spare_c044_buf_4_0      buf_4      1270.5   666.4      145.7      125.0    0.168
buffer1    BUF       spare_c066_buf_4_0      buf_4      1271.4   767.0      373.2      309.2    0.345
buffer2    BUF       spare_c046_buf_4_0      buf_4      1470.2   666.4      146.8      142.9    0.180
buffer3    BUF       spare_c068_buf_4_0      buf_4      1471.5   767.0      398.1      346.1    0.391
buffer4    BUF       spare_c065_buf_4_0      buf_4      1172.5   767.0      366.1      326.5    0.366
buffer5    BUF       spare_c067_buf_4_0      buf_4      1370.3   767.0      267.6      230.9    0.283
buffer6    BUF       spare_c065_buf_4_1      buf_4      1175.3   767.0      164.0      174.3    0.220
buffer7    BUF       spare_c043_buf_4_0      buf_4      1170.2   666.4      382.9      309.7    0.297
buffer8    BUF       spare_c066_buf_4_1      buf_4      1274.2   767.0      251.4      240.0    0.251
buffer9    BUF       spare_c045_buf_4_0      buf_4      1372.6   666.4      374.9      310.1    0.305
buffer10   BUF       spare_c045_buf_4_1      buf_4      1375.4   666.4        5.3        4.0    0.047
buffer11   BUF       spare_c067_buf_4_1      buf_4      1373.1   767.0      125.5      109.0    0.140
buffer12   BUF       spare_c043_buf_4_1      buf_4      1174.8   666.4      152.9      148.3    0.217
buffer13   BUF       spare_c044_buf_4_1      buf_4      1273.3   666.4      148.3      123.5    0.183
buffer14   BUF       spare_c023_buf_4_0      buf_4      1372.6   568.5      387.9      314.8    0.362
buffer15   BUF       spare_c068_buf_4_1      buf_4      1474.3   767.0      146.6      145.0    0.202
buffer16   BUF       spare_c069_buf_4_0      buf_4      1570.4   767.0      275.9      223.8    0.230
buffer17   BUF       spare_c069_buf_4_1      buf_4      1575.0   767.0      380.7      305.1    0.213
buffer18   BUF       spare_c047_buf_4_0      buf_4      1572.7   666.4      260.5      207.2    0.230
buffer19   BUF       spare_c047_buf_4_1      buf_4      1575.5   666.4      150.0      120.4    0.163
buffer20   BUF       spare_c046_buf_4_1      buf_4      1472.9   666.4      148.5      129.8    0.168
buffer21   BUF       spare_c023_buf_4_1      buf_4      1375.4   568.5      398.5      330.6    0.315
buffer22   BUF       spare_c024_buf_4_0      buf_4      1470.2   568.5      120.3       97.3    0.129
=========  ========  ======================  ========  =======  ======  =========  =========  =======

The copy's nets are listed below with their routed length in derivative E and
in stepping F. A joined net gains its stub (60 to 150 um). A register copy is
routed again to its buffer, and the copy's nets of bits 6 to 9 lose their
hold mux.

=====  =================================  =========  =========  =======
Bit    Net                                E um       F um       Slew ns
=====  =================================  =========  =========  =======
0      net2145                                103.4      139.8    0.274
1      net2150                                342.7      406.2    0.350
2      net2152                                348.6      414.8    0.333
3      net2154                                354.7      420.0    0.324
4      net2156                                312.7      396.2    0.354
5      net2157                                204.0      320.8    0.383
6      u_sequencer.crossing_threshold[6]       79.0      110.5    0.270
7      net2159                                 36.8      130.2    0.242
8      u_sequencer.crossing_threshold[8]       58.0      126.3    0.287
9      net2161                                 71.8      136.7    0.261
10     net2146                                333.5      491.5    0.371
11     net2147                                276.5      387.9    0.291
12     net2148                                361.4      506.6    0.369
=====  =================================  =========  =========  =======

5 Results
=========

Each figure comes from the command given beside it, with PNR_THREADS=6.
The same commands were run again in the integrated build, at commit e1728b7
of the ECO and with ``make eco-f eco-f-timing PNR_THREADS=8``. The plan,
cut, route, final and timing reports gave every figure of this section
again, and the mask list gave the same six layers with the same polygon
counts and areas.

===========================================  ==============  ====================================
Figure                                       Value           Command
===========================================  ==============  ====================================
Trial: patch gates, buffers                  68, 23          ``make eco-f-trial``
Trial: worst patch slew, placement           0.309 ns        ``make eco-f-trial``
Trial: slack into the threshold flops        +1.943 ns       ``make eco-f-trial``
Plan: nets over reach                        0               ``make eco-f`` (plan.rpt)
Router violations on changed nets            0               ``make eco-f`` (route.rpt)
Router check of the spliced layout           0               ``make eco-f`` (final.rpt)
Antenna violations, spliced layout           0               ``make eco-f`` (final.rpt)
Routed: patch nets over 0.45 ns slew         0 of 94         ``make eco-f-timing``
Routed: worst patch slew, slow corner        0.391 ns        ``make eco-f-timing``
Routed: slack into the threshold flops       +0.680 ns       ``make eco-f-timing``
Routed: worst setup slack at 12.7 ns         +0.517 ns       ``make eco-f-timing``
Layers differing from derivative E           6               ``make masks-f``
Proof against stepping F's RTL               EQUIVALENT      ``make equiv-f``
Proof against stepping D's RTL               13 bits differ  ``make negative-proof-f``
E's netlist against stepping F's RTL         13 bits differ  ``make negative-proof-e``
===========================================  ==============  ====================================

The proof of this netlist against stepping D's RTL and that of derivative
E's netlist against stepping F's RTL fail, as they must, on exactly the 13
bits of the search threshold register. The worst patch slew is at
spare_c065_xor2_1_0/B, on the net of buffer3 (spare_c068_buf_4_0, 346 um).
The path into the threshold flops runs from bit 0's register through the
carry chain, with a buf_4 after each carry gate whose carry goes to the next
cluster. The route report of the scratch session lists 3 violations on held
nets that the ECO does not change (met1 spacing on _02229_ and net2826, met3
minimum width on _00991_), and none on changed nets. The router check of the
spliced layout finds none. No antenna fix was needed, so no spare diode or
met3 jumper is used.

``make masks-f`` reports these lines.

.. code-block:: text

   DIFFERS mcon.drawing   67/44   192 polygons     5.518 um2
   DIFFERS met1.drawing   68/20   319 polygons   261.201 um2
   DIFFERS via.drawing    68/44   366 polygons     8.235 um2
   DIFFERS met2.drawing   69/20   290 polygons   589.066 um2
   DIFFERS via2.drawing   69/44   227 polygons     9.080 um2
   DIFFERS met3.drawing   70/20   112 polygons   955.619 um2
   compare_masks: 53 layers compared in 69 s, 6 differ
   compare_masks: PASS, no layer at or below li1 and none of met4, via4 and met5 differs

The sign-off command was run on the ECO layout with ``signoff run
signoff/rrp_f.toml --only frozen,electrical,slack --out
build/signoff/f_check``. Its lines were these.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 64 s
   PASS  electrical   19 of 19 items passed, 68 s
   PASS  slack        45 of 45 items passed, 68 s
   figures: period_ns=12.7 setup_slack_ns=0.6428 hold_slack_ns=0.12537

The frozen items pass with 0 cells added, removed, resized or moved, and 94
nets routed again or cut. The worst slew of the electrical item at the slow
corner is an SRAM address pin (u_objects.u_table.u_macro/addr0[6], 0.4173
ns), so every patch net is below it. The setup and hold slack equal
derivative E's own (+0.643 ns and +0.125 ns).

6 Sign-off
==========

The whole sign-off of ``rrp_f`` was run on the ECO layout of the integrated
build with ``make signoff-run-f SIGNOFF_FLAGS=--record``, whose recorded
figures commit c360534 adds to ``runs/signoff.csv``. It ended with these
lines.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 196 s
   PASS  drc          3 of 3 items passed, 899 s
   SIGNOFF PASS rrp_f: 30 passed; not applicable: rebuilt, levels, faults, record
   rc 0

Every check that applies passed. The frozen table passes on ports, pins,
pin order, outline, clock tree, base layers and the held met4, via4 and
met5, with 0 cells added, removed, resized and moved and 94 nets routed
again. The 68 spares used are listed by name and type in the patch table of
section 4: 23 buf_4, 14 nand2_2, 7 inv_2, 7 nor2_2, 7 xnor2_1, 6 xor2_1 and
4 a21oi_2 in clusters c023, c024, c043 to c047 and c065 to c069. No
o21ai_2, mux2_2, diode or spare flop is used. The slack of each mode and
corner is given below in ns.

=====  ============  ========  ========
Mode   Corner        Setup     Hold
=====  ============  ========  ========
func   ss_100C_1v60  +0.643    +0.477
func   tt_025C_1v80  +4.227    +0.215
func   ff_n40C_1v95  +4.861    +0.125
shift  ss_100C_1v60  +4.315    +0.477
shift  tt_025C_1v80  +8.099    +0.215
shift  ff_n40C_1v95  +9.673    +0.125
=====  ============  ========  ========

The worst setup path is derivative E's, from
``u_merge.g_word[15].g_bin[0].g_present.bin_sum[0]`` to
``u_merge.g_window_group[7].g_window[59].window_sum[11]``, and the worst
hold path too, from ``g_lane[0].u_fill.flight2_word[4]`` to the scan input
of ``g_lane[0].u_fill.write_word[12]`` at the fast corner. No pin is over
the 0.5 ns slew limit. The worst is ``u_objects.u_table.u_macro/addr0[6]``
at 0.4173 ns at the slow corner, as in derivative E. The workload power is
104.5 mW (85.6 mW of it the SRAMs and 8.4 mW the clock). The static IR drop
is 0.751 % on VDD (13.5 mV at lane 1's SRAM) and 0.789 % on VSS (14.2 mV
at the low aligner SRAM). DRC ran 236 rules with no violation, the router's
check found none and no net breaks an antenna rule. LVS compared 205,095
instances, 44,414 nets and 356 ports with no fault. The bench passed its
twelve runs on the netlist, with a latency of 120 cycles and one crossing
every 96, the equivalence check proved 8,339 registers and 109 outputs
equal to the synthesized copy, and coverage reached 100 % of lines and
99.6 % of branches, with 90 % of mutants caught and 95 % in control logic.

Derivative E's sign-off of run 23 and this one are compared below.

=================================  ================  ================
Figure                             E, run 23         F, run 21
=================================  ================  ================
Setup, func, slow                  +0.643 ns         +0.643 ns
Setup, shift, slow                 +4.336 ns         +4.315 ns
Hold, every mode and corner        +0.125 ns         +0.125 ns
Worst slew, slow                   0.4173 ns         0.4173 ns
Cells synthesized                  27,193            28,120
Placed cells                       41,497            41,497
Cell area                          486,971 um2       486,971 um2
Signal nets                        42,724            42,792
Wirelength                         1,996,456 um      2,004,067 um
Wire on met1                       594,942 um        595,836 um
Wire on met2                       602,376 um        606,030 um
Wire on met3                       524,501 um        527,564 um
Wire on met4                       255,620 um        255,620 um
Wire on met5                       19,017 um         19,017 um
Vias                               321,520           322,059
Wire capacitance, slow             353.5 pF          355.5 pF
Workload power                     104.5 mW          104.5 mW
IR drop, VDD and VSS               0.751, 0.789 %    0.751, 0.789 %
Clock skew, port skew              0.318, 0.163 ns   0.329, 0.170 ns
Branch coverage                    99.3 %            99.6 %
DRC, LVS                           clean             clean
Checks passed                      29                30
=================================  ================  ================

The synthesized count is that of each configuration's own design
description, so F's is stepping F's copy synthesized as it stands, while
the layout keeps derivative E's cells. The 68 new nets, the stubs and the
five register copies add 7,612 um of wire on met1 to met3, and met4 and
met5 do not change. The clock tree is unchanged (frozen item
``clock_tree``), so the rise of 0.011 ns in clock skew and of 0.007 ns in
port skew must come from the extracted wiring near the tree. It was not
traced to a net. The shift-mode setup slack falls by 0.021 ns on a recovery
path from ``rst_n``.

7 Own checks and views
======================

The project's own checks were run on stepping F's layout in the integrated
build, and each exited 0. Their results are given below.

==================================  ========================================================
Target                              Result
==================================  ========================================================
``make masks-f``                    6 layers differ (mcon, met1, via, met2, via2, met3), PASS
``make masks-case``                 passes on equal copies and on new mcon and met2, fails on
                                    new poly, li1 and met4 naming those three layers
``make equiv-f``                    EQUIVALENT to stepping F's RTL
``make negative-proofs-f``          each proof 13 points, bits 0 to 12 of the search
                                    threshold register, none undecided
``make negative-proof-cases-f``     fails on a proof, on bit 12 outside bits 0 to 11 and on
                                    ``spare_c000_sdfrtp_1_0`` with D high
``make bench-f-case``               ``hazards`` fails on stepping D's RTL (edge 1525) and
                                    without the saturation (edge 8895)
``make scan-shift-final-f``         SCAN PASS, 8 chains of 1,056 flops
``make reset-sim-netlist-final-f``  RESET PASS, no unknown output after edge 32
``make sram-inputs-final-f``        7 passed
``make floorplan-final-f``          56 passed, ``spare_kept`` with 68 spares rewired by the
                                    ECO and 0 changed otherwise
==================================  ========================================================

``make floorplan-f-case`` leaves the first used spare
(``spare_c043_nand2_2_1``) out of the ECO's list, and the check then fails
at ``spare_kept`` alone (55 passed, 1 failed) on that spare's three new
connections.

``make handoff`` wrote stepping F's views into ``build/handoff/f`` with
derivative E's settings, and ``scripts/compare_abstracts.py`` found its LEF
alike derivative E's (356 pins and the obstruction, in another pin order).
``make views-check-f`` judged 665 port figures at each of the slow and fast
corners with no failure. Every figure lies within 7.4 ps of the flat block
at the slow corner and 2.1 ps at the fast one.

8 History
=========

The first mapping, on derivative E's first layout, placed the patch beside the
copy register and drove it 300 to 450 um to the hold muxes. Mapping each slice
beside its hold mux and joining every copy net there fixed that on the layout
with four buf_4 and three nand2_2 a cluster, but left bit 7's net (39 um of
wire in derivative E) with an 89 um stub at 0.637 ns. That mix was given up in
derivative E, whose final layout has two buf_4 and two nand2_2 a cluster
again. On it each bit is joined only where that loads its driver less than a
register copy does. The first plan with that choice put
the saturation NANDs of bits 5 and 11 on a21oi_2 and o21ai_2 spares, which
routed at 0.614 and 0.520 ns. With output gates kept on nand2_2 the two
halves of the saturation broadcast routed at 0.455 and 0.443 ns, 1.37 times
their half-perimeter estimate, which the spanning-tree estimate then split.
The mappings compare as follows.

=====================================  ===========  ===========  ==========  ==========  ==========
Figure                                 First        Join all     Choice      Strict      This run
                                       layout       (4 buf_4)    (HPWL)      outputs
=====================================  ===========  ===========  ==========  ==========  ==========
Patch gates, buffers                   74, 31       56, 11       63, 18      61, 16      68, 23
Routed: patch nets over 0.5 ns         7 of 105     1 of 78      2           0           0
Routed: worst patch slew               1.005 ns     0.637 ns     0.614 ns    0.455 ns    0.391 ns
Routed: slack into threshold flops     +2.055 ns    +2.821 ns    +1.801 ns   +1.528 ns   +0.680 ns
Routed: worst setup slack              +0.520 ns    +0.697 ns    +0.503 ns   +0.518 ns   +0.517 ns
=====================================  ===========  ===========  ==========  ==========  ==========

The first two columns are the earlier layouts, the last three derivative E's
final layout with commits 1cb8b8f (choice, nets over 200 um at 0.45 ns) and
e1728b7 (strict outputs and this run). The strict-output column was run from
an uncommitted state of e1728b7, with the half-perimeter estimate.

9 What is not checked
=====================

The slew margin rests on the slow-corner extraction of ``make eco-f-timing``.
Routed lengths came to 0.52 to 1.06 times the spanning-tree estimate in this
run, and to 1.37 times the half-perimeter one before, so a later mapping can
miss 0.45 ns again where a long net's route detours. The worst path into the
threshold flops passes through 14 buf_4, which leaves +0.680 ns there.

The sign-off did not check DRC inside the SRAMs or density, and its
equivalence holds with ``scan_en`` at 0 only. Figures through the SRAMs,
power and IR drop rest on their typical-only views and are estimates. The
views check covers the slow and fast corners, not the typical corner or
shift mode. The LEF comparison has no case on which it is seen to fail,
and the exit status of ``make floorplan-f-case`` was not recorded with the
other checks, although its log shows the expected failure.
