.. =============================================================================
.. 10_stepping_c.rst : stepping C ECO rounds 0 to 2 at 12.0 ns
.. =============================================================================

======================================
Run 10: stepping C, ECO rounds 0 to 2
======================================

1 Work list
===========

Round 0 of stepping C changes nothing. The sign-off command ran with
stepping C's configuration (``signoff/rrp_c.toml``, 12.0 ns) on stepping
B's routed layout, unchanged (``make eco-worklist-c``). Every check but three
passed. Frozen refused the layout because it equals its start, and record had
no rows yet, so only slack called for a change.

.. code-block:: text

   FAIL  slack        44 of 45 items passed, 147 s
           fail setup/func/ss_100C_1v60: -0.20424 ns (at least 0),
           u_merge.g_word[27].g_bin[0].g_present.bin_sum[0]$_DFF_P_/Q to
           u_merge.g_window_group[13].g_window[108].window_sum[11]$_DFF_P_/D;
           23 of 17126 endpoints miss, by 1.697 ns in all
   SIGNOFF FAIL rrp_c (not signed off): 28 passed; failed: frozen, slack, record

The ECO stage's own read of the same database, with the parasitics of its
clock reports, gave -0.302 ns over 71 failing endpoints, every one of them
a merge window sum (``window_sum[9]`` to ``window_sum[12]``). The next worst
group, the peak finder's maxima, had +0.28 ns. Hold, slew, capacitance,
fanout, the ports, the shift mode and IR drop all passed at 12.0 ns.

2 Round 1: merge window sums
============================

The worst path runs from a bin sum register through eleven full adders of
the window sum's adder tree to the register of bit 11. The cone report of
the round (``reports/round_1_cones.rpt``) lists 2,382 driving cells on the
paths under +0.3 ns, all inside the merge unit's region (615 to 1387 um in x,
362 to 1080 um in y), with no net longer than 254 um. The time goes into the
carry chains, not into wires or fanout.

.. code-block:: text

   _29679_/COUT (sky130_fd_sc_hd__fa_2)    0.727    5.017
   _29680_/SUM  (sky130_fd_sc_hd__fa_2)    1.104    6.121
   _33249_/COUT (sky130_fd_sc_hd__fa_1)    1.098    7.220
   _33250_/COUT (sky130_fd_sc_hd__fa_2)    0.781    8.001
   _33251_/COUT (sky130_fd_sc_hd__fa_2)    0.751    8.753
   _33252_/COUT (sky130_fd_sc_hd__fa_1)    1.033    9.786
   _33253_/COUT (sky130_fd_sc_hd__fa_1)    0.972   10.759
   ...
                                                  -0.302   slack (VIOLATED)

A single-drive adder takes about 1.0 ns a stage at the slow corner and a
double-drive one about 0.78 ns. A trial on a copy showed that quadruple
drive loads the stage before so much that the worst slack fell to -3.05 ns.
Round 1 (``eco/c/round_1.tcl``) therefore sized every single-drive adder on
the paths under +0.15 ns to double drive (282 cells), and then ran a
sizing-only setup repair with a margin of 0.12 ns, which sized 39 more gates
(29 up, 10 down). The clock tree was held. The repair shifted 37 neighbours
to make room, and it added two hold buffers.

3 Round 2: slew
===============

The sign-off run of round 1 passed setup (+0.157 ns), hold (+0.084 ns),
frozen (6 of 6), DRC and LVS, but failed slew. The repair of round 1 had
sized ``_37127_`` down from nor2_4 to nor2_1 to unload a late net, and its
output net then reached the 0.5 ns limit.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 119 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst _37130_/A 0.5149 ns (at most 0.5)

The ECO stage's own read gave 0.548 ns there, but the round table had
judged slack only. The clock reports now count the pins over the slew,
capacitance and fanout limits, and the round table gives them. Round 2
(``eco/c/round_2.tcl``) ran ``repair_design`` with 10 % margins. It sized
``_37127_`` to nor2_2 and one inverter to a smaller input load, and added one
buffer.

4 Rounds
========

The ECO stage's own timing of each round is given below, one session for
each corner and mode at 12.0 ns, each on its own extraction, as slack in ns
and pins over the slew limit (``reports/round_N_timing.rpt``).

========  =======  ===========  ===========  ===========  ===========  =====
Round     Corner   Setup func   Setup shift  Hold func    Hold shift   Slew
========  =======  ===========  ===========  ===========  ===========  =====
0         slow     -0.302       4.794        0.494        0.394        0
0         fast     4.265        9.401        0.124        0.080        0
1         slow     0.072        4.794        0.494        0.394        3
1         fast     4.264        9.401        0.124        0.080        0
2         slow     0.062        4.794        0.494        0.394        0
2         fast     4.264        9.401        0.124        0.080        0
========  =======  ===========  ===========  ===========  ===========  =====

The instances that each round changed are given below, against its start.
The touched list holds every stepping A instance that any round changed and
every added one. Stepping B changed none.

========  =====  =======  =======  =====  ==========  ==========  ========  =======
Round     Added  Removed  Resized  Moved  Neighbours  Rerouted    Touched   Cap
========  =====  =======  =======  =====  ==========  ==========  ========  =======
1         2      0        319      88     37          1,381 nets  358       1,542
2         1      0        2        0      0           6 nets      360       1,542
========  =====  =======  =======  =====  ==========  ==========  ========  =======

Against stepping A, 320 instances are resized after round 2, while 321
resizes were made, because round 2 sized one cell of round 1 back. The touched
list counts it once, as it must. Each round had no overflow, no router or
antenna fault, and its SRAM capture registers stayed within 81.1 um of their
dout pins (limit 150 um). Rounds 0, 1 and 2 were each proved equivalent to
the RTL (``make equiv-eco-c``). The ECO stage's extraction read setup about
0.085 ns worse than the sign-off's at round 1 (+0.072 against +0.157 ns).

5 Sign-off
==========

The sign-off command ran on round 2, stepping C's database, with
``--record`` (``signoff run signoff/rrp_c.toml --record``, layout of commit
044146d, 21.5 minutes, set by DRC at 1,299 s), and gave SIGNOFF PASS with all
30 checks.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 118 s
   PASS  electrical   19 of 19 items passed, 112 s
   PASS  frozen       6 of 6 items passed, 227 s
   PASS  drc          3 of 3 items passed, 1299 s
   SIGNOFF PASS rrp_c: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are given below beside the round 0 work list.

==============================  ================  ================
Figure                          Round 0           Round 2
==============================  ================  ================
Setup, func, slow               -0.204 ns         +0.147 ns
Hold, shift, fast               +0.084 ns         +0.084 ns
Hold, func, fast                +0.124 ns         +0.124 ns
Pins over the slew limit        0                 0
Port skew, clk, slow            0.121 ns          0.121 ns
IR drop, VDD and VSS            passed            0.90 %, 0.66 %
Power, workload                 105.5 mW          105.5 mW
Frozen items                    start refused     6 of 6, 0 changes
Cells added, resized, moved     none              3, 320, 86
Nets rerouted                   none              1,434
==============================  ================  ================

The worst setup path is still a merge window sum (``window_sum[11]`` of
window 58). The frozen check counts 86 moved cells where the round records count 88
cells whose place differs from stepping A's. The cause of the difference was
not looked into. The workload at 12.0 ns gave one crossing every
96 cycles and a latency of 120 cycles.

6 Not checked
=============

As for steppings A and B, the SRAMs' typical-only views make slack through
them, power and IR drop estimates, and DRC did not look inside the SRAMs or
at density. The electrical counts of the round tables come from the
clock reports as rerun after that count was added, for every round.
