.. =============================================================================
.. 22_derivative_e_hold_skew.rst : derivative E, shift hold and clock skew
.. =============================================================================

=========================================================
Run 22: derivative E, hold in shift mode and clock skew
=========================================================

1 Runs
======

Derivative E's layout was built again from the clock tree on, with the
stages of commit 2a1657a and the clock report of commit dce248d
(``make pnr-e-route PNR_THREADS=4``). Its settings file changed, so make ran
every stage of the derivative, and the stages up to detailed placement gave
the same layout as before. Timing was then signed off with
``signoff run signoff/rrp_e.toml --only timing -j 4 --out
build/signoff/e_timing``. The layout of run 16 was timed the same way
beforehand (``--out build/signoff/e_timing_before``) and gave the figures of
run 17 exactly. Stepping A was rebuilt with ``make pnr-route PNR_THREADS=4``
in the same clone. The whole sign-off of ``rrp_e`` then ran on the rebuilt
layout and its GDS (``make pnr-e-gds``, then ``signoff run
signoff/rrp_e.toml -j 4 --out build/signoff/rrp_e_h4``, 14 minutes), with
``make equiv-e`` and the project's own checks of the derivative's routed
layout.

2 Hold in shift mode
====================

The worst hold slack of run 17, +0.030 ns in shift mode at the fast corner,
is the input ``bx_number[9]`` into ``u_accept_queue.number_capture[9]`` on
clk. The flow's constraints cut ``bx_accept`` and ``bx_number`` into clk,
because a tester drives them on clk only in shift mode, so no repair of the
flow ever timed that path. The clock-tree and global-route stages of the
derivative now time the shift constraints as a second mode, at the slow and
the fast corner, beside the flow's own, and run a hold repair with the
flow's 0.15 ns margin after their usual repairs. The flow's setup checks
stay in force during that pass. The modes come from ``REPAIR_MODES`` in the
derivative's settings, which steppings A, B and D do not set. The
functional constraints are not added, because they time no path that the
flow's constraints leave out, and timed beside them they showed a 2.7 ns
setup miss on ``bx_number`` that sign-off does not see.

The stage records give the shift mode's worst hold at the fast corner
before and after the pass, on estimated wires.

==================  ==============  =============
Stage               Before pass     After pass
==================  ==============  =============
Clock tree          +0.061 ns       +0.150 ns
Global route        +0.143 ns       +0.150 ns
==================  ==============  =============

The pass added 62 hold buffers at the clock tree and 15 after global
routing, and resized 46 cells. Global routing then needed one keep-out round (23 blockages) where run 16
needed none, and ended without overflow. The routed figures at the fast
corner are compared below, from the clock reports (the flow's extraction)
and from sign-off.

==========================================  ============  ============
Figure                                      Run 16 and    This run
                                            17
==========================================  ============  ============
Hold, func, fast, clock report              +0.116 ns     +0.119 ns
Hold, shift, fast, clock report             +0.035 ns     +0.117 ns
Hold, func, ff_n40C_1v95, sign-off          +0.115 ns     +0.106 ns
Hold, shift, ff_n40C_1v95, sign-off         +0.030 ns     +0.106 ns
Setup, func, ss_100C_1v60, sign-off         +0.792 ns     +0.769 ns
Clock skew, sign-off                        0.319 ns      0.314 ns
Port skew, sign-off                         0.179 ns      0.176 ns
Clock slew, sign-off                        102.3 ps      102.9 ps
Placed cells                                39,428        39,444
==========================================  ============  ============

The worst hold path is now a scan path (``u_merge.g_word[0].g_bin[3]``
into ``u_peak.mask[13]``) at +0.106 ns in both modes. The setup and
functional hold figures moved with the changed buffering, and stay well
inside their targets.

3 Clock skew
============

The clock report now names the clk registers with the earliest and latest
arrival and the tree between each of them and the port. At the slow corner
in functional mode it gives the lines below.

.. code-block:: text

   clk_sinks   arrival  depth     x_um     y_um  register, then its tree from the leaf
   earliest      3.443      8    202.4    881.3  g_lane[0].u_fill.flight2_word[13]$_DFF_P_/CLK
                 3.443           197.3    881.3  clkbuf_leaf_40_clk (clkbuf_8)
                 3.023           247.5    894.9  clkbuf_6_8__f_clk (clkbuf_8)
                 2.551           382.7    758.9  clkbuf_leaf_10_clk (clkbuf_16)
                 2.207           333.0    712.6  clkbuf_4_9__f_clk (clkbuf_8)
                 1.794           749.8    636.5  clkbuf_3_6_0_clk (clkbuf_16)
                 1.317          1277.0    685.4  clkbuf_2_3_0_clk (clkbuf_16)
                 0.889          1723.6    712.6  clkbuf_1_1_0_clk (clkbuf_16)
                 0.465          1744.8   1311.0  clkbuf_0_clk (clkbuf_16)
   latest        3.731     11   2018.5     49.0  u_aligner.capture_data[45]$_DFF_P_/CLK
                 3.723          2140.8     38.1  clkbuf_leaf_157_clk (clkbuf_8)
                 3.375          2142.2     43.5  clkbuf_9_4__f_clk (clkbuf_8)
                 2.988          1921.0     43.5  clkbuf_8_2_0_clk (clkbuf_4)
                 2.565          1782.5    421.6  clkbuf_7_1_0_clk (clkbuf_16)
                 2.150          1900.7    590.2  clkbuf_leaf_18_clk (clkbuf_16)
                 1.787          1888.3    554.9  clkbuf_5_0__f_clk (clkbuf_8)
                 1.526          1876.8    546.7  clkbuf_4_2__f_clk (clkbuf_8)
                 1.278          1866.2    552.2  clkbuf_3_1_0_clk (clkbuf_8)
                 1.060          1851.0    560.3  clkbuf_2_0_0_clk (clkbuf_16)
                 0.828          1796.3    658.2  clkbuf_1_0_0_clk (clkbuf_16)
                 0.465          1744.8   1311.0  clkbuf_0_clk (clkbuf_16)

The clk pin of the derivative stands in the north-east corner, which is
free above the aligner SRAMs, because the table fills the north row
(section 12 of the architecture). The tree's root is 1,540 um east of the
lane 0 registers at the west end, and these are reached through eight
cells, most of them clkbuf_16 on long wires. The aligner's capture
registers in the strip under the aligner SRAMs at the south-east corner
come last. Their branch runs down the east side round the macros through
eleven cells, among them a clkbuf_4 that drives 220 um along the strip, and
its last buffers stand at the strip's east end, up to 130 um from their
registers. The latest of the port registers is one of them as well
(``u_aligner.capture_data[63]`` at 3.700 ns, against a mean of 3.576 ns), so
they set the port skew too. Sign-off names the same two registers
(``flight2_word[13]`` at 3.314 ns and ``capture_data[41]`` at 3.633 ns in
run 17).

Stepping B keeps stepping A's tree, whose root stands on the north edge
997 um from the west end of a 2,610 um die. Its earliest register is also
in lane 0 at the west end, ten cells deep, and its latest is behind an
object-buffer clock gate in the middle of the core, eleven cells deep. Its
clock report gives 0.161 ns of skew at the slow corner against 0.288 ns in
the derivative.

The tree settings were varied on the derivative's placement, each run
through routing and, where the figures were promising, through sign-off
timing. The sign-off figures of those are given below.

=================================  =========  =========  ========  ========
Tree                               Skew       Port skew  Setup     Hold
=================================  =========  =========  ========  ========
Stepping A's settings (this run)   0.314 ns   0.176 ns   0.769 ns  0.106 ns
clkbuf_8 and clkbuf_16 only        0.293 ns   0.204 ns   0.735 ns  0.111 ns
Slew aim 0.18 ns                   0.277 ns   0.158 ns   0.730 ns  0.085 ns
Slew aim 0.17 ns                   0.335 ns   0.206 ns   0.711 ns  0.095 ns
Clock wires on met4 and met5       0.364 ns   0.218 ns   0.761 ns  0.060 ns
=================================  =========  =========  ========  ========

The tree of clkbuf_8 and clkbuf_16 also left two data pins at 0.509 ns of
slew, over the 0.5 ns limit. The other settings are listed below with the
figure that ended them.

===============================================================  ===============================================
Tree                                                             Result
===============================================================  ===============================================
clkbuf_16 only                                                   0.445 ns of skew in the clock report
Slew aim 0.12 ns                                                 0.392 ns of skew in the clock report
Sink clusters of 16                                              5.2 ns latency, flow setup slack -1.04 ns
clkbuf_8 and clkbuf_16, built without the data paths             0.262 ns of skew in the clock report
No skew spent on timing, or leaf loads derated to half           the same tree as stepping A's settings
clkbuf_8 and clkbuf_16, skew bound 0.10 ns                       the same tree as clkbuf_8 and clkbuf_16 alone
Built without the data paths                                     overflow after the global-route repair
Sink clusters of 32                                              overflow after the global-route repair
Buffers at most 100 um or 300 um apart                           overflow after the global-route repair
Non-default rule on every clock wire                             overflow after the global-route repair
clkbuf_8 and clkbuf_16, clusters at most 80 um across            overflow after the global-route repair
clkbuf_8 and clkbuf_16, slew aim 0.14 ns                         scan_en fanout of 65, over the bound of 64
No non-default rule on any clock wire                            scan_en fanout of 80, over the bound of 64
===============================================================  ===============================================

Every setting that cut the skew cost setup or hold slack, or port skew, so
the tree keeps stepping A's settings. The cause lies in the pin place and
the macro arrangement of the floorplan, which this run did not change.

4 Stepping A
============

Stepping A's rebuilt ``final.def`` and ``final.v``, its clock-tree and
global-route DEFs and its three extractions are byte-equal to those of
release 1.4.

5 Sign-off and own checks
=========================

The whole sign-off of the rebuilt layout passed, as its last line gives.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 461 s
   PASS  drc          3 of 3 items passed, 838 s
   SIGNOFF PASS rrp_e: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its power is 102.6 mW and its IR drop 0.78 %, as in run 17. The project's
own checks passed on the same layout.

.. code-block:: text

   prove.tcl: build/pnr_e/7_detail_place.v is equivalent to the RTL
   prove.tcl: build/pnr_e/final.v is equivalent to the RTL
   rrp_scan_tb: SCAN PASS, exit 0, 9 s, log build/scan_e/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan_e/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 48 passed, 0 failed

6 Not run and open
==================

- The sign-off ran without ``--record``, so ``runs/signoff.csv`` still holds
  the figures of run 17. The hand-off views of the derivative were not
  written again.
- The clock skew of the derivative (0.314 ns) stays above stepping B's
  (0.208 ns). A lower skew needs the clk pin nearer the middle of the north
  edge or another place for the aligner's capture strip.
- Of nineteen tree settings tried, eight stopped the derivative's flow,
  six on overflow after the global-route repair and two on the scan enable
  fanout bound, so the flow has little margin there.
