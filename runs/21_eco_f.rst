.. =============================================================================
.. 21_eco_f.rst : stepping F by metal-only ECO on derivative E
.. =============================================================================

====================================================
Run 21: stepping F by metal-only ECO on derivative E
====================================================

1 Run
=====

Stepping F's patch was mapped onto the spare clusters of derivative E, first
on the placed database as a trial of the spare plan (``make eco-f-trial``),
then on the routed database as the ECO stage (``make eco-f eco-f-timing
PNR_THREADS=4``). The layout is derivative E with the spare mix of four buf_4,
three nand2_2, two inv_2, two nor2_2, two xor2_1, two xnor2_1, one a21oi_2, one
o21ai_2, one mux2_2, two diodes and one scan flop per cluster, on the 100 um
grid. The function that the 13 search-threshold flops must load was read from
stepping F's synthesized copy (``build/eco_f/syn/rrp.synth.v``).

The first mapping of this run, on the older mix, placed the patch beside the
copy register and drove it to the hold muxes 300 to 450 um away. It left 7 of
105 nets over the 0.5 ns slew limit (worst 1.005 ns), and the cut of the 8
copy nets that lose a hold mux left 165 router dead ends. The mapping was
changed as follows. The first mapping on the new spare mix alone gave 0.449 ns
at placement with 69 gates, 26 of them buffers.

* Every bit slice (its carry gate, XOR and saturation gate) is placed in the
  free cluster nearest the hold mux that it feeds, so the patch outputs are
  short and the carries make the long hops, each through a buf_4 where it is
  over reach.
* The copy's nets already run to the hold muxes. A net that carries a plain
  copy of its bit (12 of 13 bits) keeps its wiring, is opened within 3 um of
  its old hold-mux pin and is joined there by a routed stub to the new sinks,
  so the register sees no second long branch. Bit 0's hold mux takes a
  function of all 13 bits, so bit 0 is taken beside the register as before.
* A net whose estimated load exceeds its driver's reach is driven from a spare
  buf_4. The reach is read from the slow-corner Liberty tables as the load at
  which the output transition reaches 0.5 ns with a 0.5 ns input transition
  (for example 58.5 fF for nand2_2, 25.8 fF for nor2_2 and 113.9 fF for
  buf_4).
* A cut branch is removed from the pin back to the junction. Where it meets a
  held met4 jumper, the met1 to met3 wiring up to the jumper goes, the via3
  keeps 1 um of met3 for the minimum area, and the jumper and the wiring from
  it back to the junction stay, because the jumper would otherwise float and
  extraction refuses floating metal on a net.
* A tie net that only loses pins is cut at the pin end when its remaining
  wiring leaves at least 0.34 um of every freed li1 pin free for a contact,
  and is routed again otherwise.

The scratch layout draws a joined net's kept wiring as its own special
wiring, with its contacts onto old pins as bare met1 pads. The router then
connects the new sinks to a pin placed at the opening, and the stub is spliced
into the kept wiring.

2 Nets
======

Nets were handled as follows.

=========================  =====  ====================================================
Kind                       Nets   Treatment
=========================  =====  ====================================================
New patch nets             56     routed on met1 to met3
Copy nets joined at a mux  12     kept, opened at the old pin, stub routed
Bit 0 source               1      routed again (no met4 or met5 shapes)
Copy net losing a mux      1      cut back to its met4 jumper (net13353)
Spare tie nets cut         1      cut at the pin (spare_c069_lo)
Spare tie nets rerouted    7      routed again, see below
=========================  =====  ====================================================

The touched nets hold 49 met4 wires and via3 in derivative E, on 7 nets, all
listed in ``build/eco_f/reports/plan.rpt``. None of them changes. Five tie
nets leave no free length on a freed pin (their met1 runs over it) and two
leave 0.33 um, so those seven are routed again. The one cut net keeps its met4
jumper at (1212.955, 674.900) and 13 pieces of met1 to met3 back to its
junction, for the reason given above.

3 Patch
=======

The patch is 56 gates: 45 logic gates and 11 buffers, in 8 clusters, with 4
substitutions (a NAND as a21oi_2 or o21ai_2 with its free input low). Each
gate is listed below with its spare, place, estimated and routed net length
and routed slew at the slow corner.

=========  ========  ======================  ========  =======  ======  =========  =========  =======
Gate       Function  Spare                   Type      x um     y um    Est. um    Routed um  Slew ns
=========  ========  ======================  ========  =======  ======  =========  =========  =======
kb2        NAND      spare_c043_nand2_2_0    nand2_2    1157.4   666.4       19.9       15.1    0.160
cb2        INV       spare_c043_inv_2_1      inv_2      1156.0   666.4       17.9       14.0    0.120
k3         NOR       spare_c043_nor2_2_1     nor2_2     1168.9   666.4       10.6        7.7    0.237
kb4        NAND      spare_c043_a21oi_2_0    a21oi_2    1170.2   661.0        3.3        2.3    0.142
cb4        INV       spare_c044_inv_2_0      inv_2      1254.9   666.4       18.5       14.8    0.101
k5         NOR       spare_c044_nor2_2_0     nor2_2     1268.2   666.4       12.7        9.4    0.237
kb6        NAND      spare_c044_nand2_2_1    nand2_2    1261.3   666.4       23.9       19.0    0.100
cb6        INV       spare_c046_inv_2_0      inv_2      1455.0   666.4       16.8       14.9    0.094
k7         NOR       spare_c046_nor2_2_0     nor2_2     1466.9   666.4       12.4       13.8    0.256
kb8        NAND      spare_c046_nand2_2_1    nand2_2    1460.0   666.4       16.4       14.1    0.175
cb8        INV       spare_c046_inv_2_1      inv_2      1456.4   666.4       17.9       16.7    0.094
k9         NOR       spare_c046_nor2_2_1     nor2_2     1469.2   666.4       11.1        7.5    0.125
kb10       NAND      spare_c068_nand2_2_0    nand2_2    1457.7   767.0       38.1       29.0    0.120
cb10       INV       spare_c044_inv_2_1      inv_2      1257.6   666.4       17.9       14.0    0.078
k11        NOR       spare_c044_nor2_2_1     nor2_2     1270.5   666.4        4.5        2.8    0.113
kb12       NAND      spare_c066_nand2_2_0    nand2_2    1257.6   767.0       14.6       10.9    0.137
cb12       INV       spare_c066_inv_2_0      inv_2      1254.9   767.0       16.8       13.1    0.087
k13        NOR       spare_c066_nor2_2_0     nor2_2     1266.8   767.0       14.8       12.1    0.146
allb       INV       spare_c066_inv_2_1      inv_2      1256.3   767.0       25.3       19.4    0.077
cb0        INV       spare_c043_inv_2_0      inv_2      1154.6   666.4       15.6       12.2    0.083
sb0        NOR       spare_c043_nor2_2_0     nor2_2     1166.6   666.4       60.7       47.5    0.275
xb1        XNOR      spare_c043_xnor2_1_0    xnor2_1    1164.3   663.7       11.5        7.6    0.315
s1         NAND      spare_c043_nand2_2_1    nand2_2    1159.7   666.4       83.4       66.0    0.178
xb2        XOR       spare_c043_xor2_1_0     xor2_1     1155.1   663.7        9.4        7.1    0.295
s2         NAND      spare_c043_nand2_2_2    nand2_2    1162.0   666.4       89.2       70.4    0.174
xb3        XNOR      spare_c043_xnor2_1_1    xnor2_1    1167.5   663.7        1.9        1.1    0.275
s3         NAND      spare_c043_o21ai_2_0    o21ai_2    1170.7   663.7       85.1       67.1    0.351
xb4        XOR       spare_c044_xor2_1_0     xor2_1     1254.9   663.7        6.0        4.3    0.268
s4         NAND      spare_c044_nand2_2_0    nand2_2    1259.0   666.4       55.8       44.6    0.121
xb5        XNOR      spare_c044_xnor2_1_0    xnor2_1    1261.3   663.7        4.5        2.8    0.273
s5         NAND      spare_c044_nand2_2_2    nand2_2    1263.6   666.4       58.4       45.4    0.153
xb6        XOR       spare_c046_xor2_1_0     xor2_1     1455.0   663.7        4.3        3.4    0.263
s6         NAND      spare_c046_nand2_2_0    nand2_2    1457.7   666.4      111.7       88.7    0.204
xb7        XNOR      spare_c046_xnor2_1_0    xnor2_1    1464.6   663.7        8.6        9.8    0.321
s7         NAND      spare_c046_nand2_2_2    nand2_2    1462.3   666.4       99.2       78.1    0.186
xb8        XOR       spare_c046_xor2_1_1     xor2_1     1458.2   663.7       16.6       12.2    0.318
s8         NAND      spare_c046_a21oi_2_0    a21oi_2    1470.2   661.0       90.7       74.4    0.358
xb9        XNOR      spare_c068_xnor2_1_0    xnor2_1    1461.4   764.3        6.9        4.5    0.281
s9         NAND      spare_c068_nand2_2_1    nand2_2    1460.0   767.0      117.4       93.9    0.209
xb10       XOR       spare_c044_xor2_1_1     xor2_1     1258.1   663.7       20.6       15.4    0.335
s10        NAND      spare_c044_a21oi_2_0    a21oi_2    1273.3   661.0       85.7       67.9    0.341
xb11       XNOR      spare_c066_xnor2_1_0    xnor2_1    1264.1   764.3       10.4        7.6    0.314
s11        NAND      spare_c066_nand2_2_1    nand2_2    1259.9   767.0      113.3       89.9    0.227
xb12       XOR       spare_c066_xor2_1_0     xor2_1     1257.6   764.3        7.8        4.9    0.276
s12        NAND      spare_c066_nand2_2_2    nand2_2    1262.2   767.0      136.3      109.3    0.223
buffer0    BUF       spare_c069_buf_4_0      buf_4      1575.0   761.6      253.7      207.4    0.219
buffer1    BUF       spare_c043_buf_4_0      buf_4      1174.8   661.0      121.9       97.7    0.139
buffer2    BUF       spare_c044_buf_4_0      buf_4      1276.5   661.0      243.2      200.1    0.235
buffer3    BUF       spare_c046_buf_4_0      buf_4      1473.4   661.0      152.2      127.4    0.169
buffer4    BUF       spare_c068_buf_4_0      buf_4      1483.5   761.6      404.6      332.4    0.339
buffer5    BUF       spare_c044_buf_4_1      buf_4      1271.4   663.7      147.0      120.4    0.166
buffer6    BUF       spare_c066_buf_4_0      buf_4      1274.7   761.6      261.0      211.8    0.238
buffer7    BUF       spare_c066_buf_4_1      buf_4      1273.7   764.3      381.1      366.5    0.349
buffer8    BUF       spare_c067_buf_4_0      buf_4      1373.6   761.6      397.5      326.7    0.325
buffer9    BUF       spare_c043_buf_4_1      buf_4      1173.9   663.7      257.6      215.5    0.310
buffer10   BUF       spare_c045_buf_4_0      buf_4      1375.4   661.0      391.6      363.6    0.465
=========  ========  ======================  ========  =======  ======  =========  =========  =======

The copy's nets are listed below with their routed length in derivative E and
in stepping F. Bits 1 to 3 and 10 to 12 run 300 to 420 um as before. Bits 6
to 9, whose hold muxes stand beside the register, gain the stub from the hold
mux to the nearest cluster (about 80 to 100 um).

=====  =================================  =========  =========  =======
Bit    Net                                E um       F um       Slew ns
=====  =================================  =========  =========  =======
0      net2145                                 93.6      133.4    0.251
1      net2150                                334.2      408.0    0.358
2      net2152                                332.7      413.7    0.367
3      net2154                                326.8      404.5    0.340
4      net2156                                306.6      307.7    0.266
5      net2157                                208.3      261.3    0.303
6      u_sequencer.crossing_threshold[6]       77.5      176.3    0.393
7      net2159                                 38.8      127.9    0.637
8      u_sequencer.crossing_threshold[8]       62.3      152.5    0.353
9      net2161                                 70.4      145.7    0.373
10     net2146                                316.6      308.5    0.257
11     net2147                                238.8      339.1    0.392
12     net2148                                316.0      422.5    0.336
=====  =================================  =========  =========  =======


4 Results
=========

Each figure comes from the command given beside it. Run 21's first mapping,
on the older spare mix, is given for comparison.

===========================================  =============  =============  ====================================
Figure                                       First mapping  This mapping   Command
===========================================  =============  =============  ====================================
Trial: patch gates, buffers                  74, 31         56, 11         ``make eco-f-trial``
Trial: worst patch slew, placement           0.760 ns       0.374 ns       ``make eco-f-trial``
Trial: slack into the threshold flops        +3.334 ns      +3.922 ns      ``make eco-f-trial``
Router violations on changed nets            0              0              ``make eco-f`` (route.rpt)
Router check of the spliced layout           165 dead ends  0              ``make eco-f`` (final.rpt)
Antenna violations, spliced layout           0              0              ``make eco-f`` (final.rpt)
Routed: nets over 0.5 ns slew                7 of 105       1 of 78        ``make eco-f-timing``
Routed: worst patch slew, slow corner        1.005 ns       0.637 ns       ``make eco-f-timing``
Routed: slack into the threshold flops       +2.055 ns      +2.821 ns      ``make eco-f-timing``
Routed: worst setup slack at 12.7 ns         +0.520 ns      +0.697 ns      ``make eco-f-timing``
Layers differing from derivative E           6              6              ``make masks-f``
===========================================  =============  =============  ====================================

The layers that differ are mcon, met1, via, met2, via2 and met3. ``make
masks-f`` reports no difference at or below li1 and none in met4, via4 or
met5.

The sign-off command was run on the ECO layout with ``signoff run
signoff/rrp_f.toml --only frozen,electrical,slack --out
build/signoff/f_check``. Its lines were these.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 57 s
   FAIL  electrical   17 of 19 items passed, 63 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst spare_c046_nand2_2_1/B 0.6231 ns (at most 0.5)
   FAIL  slack        43 of 45 items passed, 64 s
           fail hold/shift/ff_n40C_1v95: -0.05816 ns (at least 0), bx_number[0] to
                u_accept_queue.number_capture[0]$_DFF_P_/D; 7 of 25767 endpoints miss
   figures: period_ns=12.7 setup_slack_ns=0.81041 hold_slack_ns=-0.05816

The frozen items pass with 0 cells added, removed, resized or moved. The four
pins over the slew limit are those of net2159. The hold misses in shift mode
run from the bx_number port, outside the patch, on a path that the ECO does
not touch. Derivative E's own layout misses the same 7 endpoints by the same
amount (``signoff run signoff/rrp_e.toml --only slack``, -0.058258 ns), so
they come with the new layout and not with the patch. The proof of the ECO netlist against stepping F's
patched RTL passes (``make equiv-f``, eqcheck verdict EQUIVALENT).

5 What fails
============

One net is over the slew limit at the routed slow corner: net2159, bit 7 of
the copy, at 0.637 ns. Its driver (rebuffer2159, reach 26 fF) had 39 um of
wire in derivative E, and the join adds a stub of 89 um to the nearest
cluster, 80 um from the hold mux at (1502, 704), as no cluster stands nearer.
A buf_4 at the stub's end would not shorten the stub, so the net stays over
the limit unless a cluster stands beside the hold muxes of bits 6 to 9, or
bit 7 is taken from its register through a buffer within about 50 um of it.

The first route of this mapping left one short on met1 between eco_f_s1 and
u_peak.search_threshold[3] at (1205.36, 689.28), because the opened wiring of
bit 1 still ended within 0.5 um of its old pin and the new net reached the
pin across a held met1 wire. Opening each joined net 3 um back from its old
pin cleared it. The estimate of the plan put net2159 over reach (41 fF against
26 fF) before routing, which the routed figure confirms.

The hold misses in shift mode fail the slack item. Everything else of rrp_f
was not run here (bench, DRC, LVS, antenna, IR drop and the rest), and the
proof of stepping F's netlist against stepping D's RTL was not run again.
