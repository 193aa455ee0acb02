.. =============================================================================
.. 20_spares_e.rst : spare clusters in derivative E
.. =============================================================================

=======================================
Run 20: spare clusters in derivative E
=======================================

1 Run
=====

Derivative E goes to its tapeout with spare clusters, so that a later change
of function can be made in the metal and via masks alone. The spare stage
(``flow/spares.tcl``) runs at the start of the stitching stage, only where
the settings give a spare pitch, so the clusters stand after global
placement and their flops join the chains. Steppings A, B and D set no
pitch, and stepping A's rebuilt placement, stitching and detailed placement
were byte-equal to release 1.4.

The spare plan was first built with the mix below (``make pnr-e-place``,
then ``make pnr-e-route pnr-e-gds``), judged by a trial mapping of stepping
F's patch, changed to a larger mix and taken back. The final layout of
derivative E is run 23. It has the first mix and the shift-mode hold repair
of run 22, and was built from commit bb960d2's tree with ``make pnr-e-route
pnr-e-gds PNR_THREADS=8``, which gives the same layout with 6 threads. It
was signed off with ``make signoff-run-e SIGNOFF_FLAGS=--record``. The final
mapping of stepping F onto these spares is recorded in run 21.

2 Spare plan
============

Every point of a 100 um grid over the core takes a cluster where the
cluster, with 5 um of clearance, lies clear of every macro halo, every
dout1 strip, every capture region and every channel under soft blockage.
Each cluster is three rows of cells packed past the taps and placed FIRM,
so the legalizer of later stages moves other cells round them. A cluster
holds the 19 cells below.

===========  =====  =====================================
Cell         Count  Use
===========  =====  =====================================
sdfrtp_1     1      scan flop with asynchronous reset
mux2_2       1      selection
a21oi_2      1      AND-OR, or NAND with one input low
o21ai_2      1      OR-AND, or NOR with one input low
xor2_1       2      sums and comparisons
xnor2_1      2      sums and comparisons
inv_2        2      inversion
nand2_2      2      NAND, AND with an inverter
nor2_2       2      NOR, OR with an inverter
buf_4        2      drive of long nets
diode_2      2      antenna repair
conb_1       1      tie cell of the cluster's inputs
===========  =====  =====================================

The rows are ``sdfrtp_1 mux2_2 a21oi_2``, then ``xor2_1 xor2_1 xnor2_1
xnor2_1 o21ai_2 diode_2 diode_2``, then ``inv_2 inv_2 nand2_2 nand2_2
conb_1 nor2_2 nor2_2 buf_4 buf_4``. The spare stage's record
(``build/pnr_e/reports/5_spares.rpt``) of run 23 gives the figures below.
Starting utilization is read from the scan-replaced layout, before the
spares exist.

.. code-block:: text

   spare_pitch_um          100.0
   spare_clusters          109
   spare_cells             2071
   spare_flops             109
   spare_area_um2          16502
   spare_core_share        0.0055
   starting_utilization    0.5994
   starting_with_spares    0.6048

The spares take 0.55 % of the core against the plan's estimate of about
0.45 %, because each cluster carries its own tie cell and a whole scan
flop. The floorplan check counts 85 clusters in the central channel, 16 in
the north row (the north-east corner) and 8 in the south row (between lane
3 and the low aligner SRAM).

Every spare is named with the prefix ``spare_``, its cluster, its cell and
an index (for example ``spare_c017_xor2_1_0``). Spare gates, tie cells and
tie nets are dont_touch. The spare flop is not, because a dont_touch flop
stops the tree builder. It is clocked from the ``clk`` port's net, its SCE
pin takes the scan-enable branch of the nearest scan flop, D is tied low and
RESET_B high. The flops are stitched into the chains like every other flop,
which now hold 1,056 flops each (8,448, of which 109 are spares).

3 Trial mapping
===============

The plan judges the spares by mapping stepping F's patch onto them at
placement and reading its slew and timing. The first mapping on the first
mix (run 21, commit ce37720) took 74 cells in 17 clusters, 43 gates and 31
buf_4. It did not meet the specification's 0.5 ns slew limit.

=====================================  =============  ====================
Figure                                 First mapping  Command
=====================================  =============  ====================
Worst patch slew, placement            0.760 ns       ``make eco-f-trial``
Worst patch slew, routed, slow corner  1.005 ns       ``make eco-f-timing``
Routed nets over 0.5 ns                7 of 105       ``make eco-f-timing``
=====================================  =============  ====================

The copy register ``u_sequencer.crossing_threshold[12:0]`` stands at x 1508
to 1590 um and y 723 to 740 um, and 9 of the 13 hold muxes that it feeds lie
300 to 450 um west of it. The mapping built the patch beside the register
and drove its outputs that far. The clusters within 150 um of the register
held 14 buf_4 where about 23 were needed, and two nand2_2 each, so a21oi_2
and o21ai_2 cells with a tied input stood in for NAND gates and were too
weak for their loads.

4 The larger mix
================

The clusters were given four buf_4 and three nand2_2 each on the same grid,
2,398 spares or 0.63 % of the core. A second mapping on it took each bit
slice beside its hold mux and joined the copy's nets there (run 21). It
gave 0.374 ns at placement, and 0.637 ns routed on 1 of 78 nets (bit 7 of
the copy, whose weak driver takes the joined stub).

The layout did not stand the larger mix. Placement repair took another
course and rebuilt about 2,400 cells of logic (among them 594 inv_2, 524
xnor2_1, 495 nand2_1 and 336 nor2_1), and placement ended with 41,104 cells
against 38,380 with the first mix. The tree builder then made a tree whose
mean insertion delay at the slow corner was 5.86 ns instead of 3.76 ns. The
flow's bound on ``scan_en`` into the bx_clk registers counts the port
budget from that mean, so the flow's worst slack at the clock tree fell to
-1.66 ns on it.

.. code-block:: text

   u_accept_queue.entry[1][6]$_DFFE_PP_/SCE (sky130_fd_sc_hd__sdfxtp_2)   12.22   13.89   -1.66 (VIOLATED)

Sign-off then missed hold in shift mode by 0.058 ns (``bx_number[0]`` into
``u_accept_queue.number_capture[0]``), and with the shift-mode hold repair
of run 22 in the flow, global routing overflowed after its timing repair
(128 overflows on one gcell edge). The first mix routes clean with that
repair, so the mix went back to two buf_4 and two nand2_2 a cluster (commit
7b94de3), and stepping F's patch must fit it by its mapping.

5 Final layout
==============

The sign-off figures of derivative E without spares (run 17, repeated by
release 1.4 in run 18) and of the final layout with spares (run 23) are
given below. Setup and hold are at 12.7 ns, and every figure but the chain
length comes from ``build/signoff/rrp_e/report.json`` of each run.

==================================  =================  =================
Figure                              Runs 17 and 18     Run 23
==================================  =================  =================
Die area                            3,122,973 um2      3,122,973 um2
Placed utilization                  64.0 %             64.5 %
Placed cells                        39,428             41,497
Cell area                           470,594 um2        486,971 um2
Wirelength                          1,936,971 um       1,996,456 um
Setup, func, slow                   +0.792 ns          +0.643 ns
Setup, func, typical and fast                          +4.229, +4.862 ns
Setup, shift, slow                                     +4.336 ns
Hold, func, slow and typical                           +0.477, +0.215 ns
Hold, func, fast                                       +0.125 ns
Hold, shift, fast                   +0.030 ns          +0.125 ns
Workload power                      102.6 mW           104.5 mW
IR drop, VDD and VSS                0.745 %, 0.782 %   0.751 %, 0.789 %
Clock skew                          0.319 ns           0.318 ns
Port skew                           0.179 ns           0.163 ns
Scan chains                         8,339 flops        8 x 1,056 flops
==================================  =================  =================

Run 23 has 321,520 vias and 594,942, 602,376, 524,501, 255,620 and 19,017 um
of wire on met1 to met5. Its power holds 85.6 mW in the macros and 8.4 mW in
the clock. The worst hold path is now ``g_lane[0].u_fill.flight2_word[4]``
into the scan input of ``write_word[12]``, at the fast corner in both modes.
The flow's own figures were these: no global-route overflow, shift hold at
the fast corner of +0.1465 ns before and +0.150 ns after the hold pass at
global route (estimated wires), and 0.336 ns of skew with a late mean of
3.762 ns in the routed clock report at the slow corner.

Against run 17, setup fell by 0.149 ns and cell area rose by 3.5 %, and the
worst hold rose by 0.095 ns with the shift-mode repair. The sign-off run
ended as follows.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 220 s
   PASS  drc          3 of 3 items passed, 716 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rrp_e: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

6 Checks
========

The project's own checks passed on run 23's layout, each with exit status
0. The floorplan check's spare items on the routed layout (``make
floorplan-final-e``) read as follows.

.. code-block:: text

   PASS spare_names 0 cells and 0 nets outside a cluster
   PASS spare_mix 109 clusters, 0 with another mix
   PASS spare_keepouts
   PASS spare_grid pitch 100 um, tolerance 10 um
   PASS spare_regions channel 85 of 93.3, north_row 16 of 23.4, south_row 8 of 10.4 grid points, 0 free sites beyond 140.0 um
   PASS spare_kept 2071 spares of the spare stage, 0 changed
   PASS spare_count 109 clusters, target 100 to 120
   PASS spare_area 2071 cells, 16502 um2, 0.0055 of the core beside a starting utilization of 0.5994, limit 0.0075
   floorplan check: 56 passed, 0 failed

``make floorplan-e-cases`` fails each wrong layout at its item.

.. code-block:: text

   case layout_spare_keepouts: FAIL spare_keepouts spare_c017_buf_4_0 in a halo
   case layout_spare_kept: FAIL spare_kept 2071 spares of the spare stage, 1 changed {spare_c017_nand2_2_0/A on spare_c017_hi}
   case layout_spare_mix: FAIL spare_mix 109 clusters, 1 with another mix c017
   case layout_spare_names: FAIL spare_names 1 cells and 0 nets outside a cluster spare_c017_inverter
   floorplan cases: 9 passed, 0 failed

The proofs of ``make equiv-e`` hold scan enable at 0 and let registers match
freely. They also read the netlist and refuse it unless every spare flop
has D on its low tie net, RESET_B on its high one, and an output that
reaches only scan inputs and ``scan_out``. ``make equiv-e-spare-cases``
refuses three wrong copies of the routed netlist (a real register's D on a
spare's output, ``req_valid`` driven from a spare's output, and a spare's D
on the high tie).

.. code-block:: text

   prove.tcl: 109 spare flops of build/pnr_e/final.v, each read by scan inputs alone
   prove.tcl: golden registers 8455, points on one side 0
   prove.tcl: candidate registers 8540, points on one side 0
   prove.tcl: build/pnr_e/final.v is equivalent to the RTL
   spare cases: 4 passed, 0 failed

The other checks gave these lines.

.. code-block:: text

   scan chains: 8448 flops in 8 chains, lengths 1056 1056 1056 1056 1056 1056 1056 1056
   rrp_scan_tb: SCAN PASS, exit 0, 7 s, log build/scan_e/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 0 s, log build/scan_e/reset_netlist.log
   sram inputs check: 7 passed, 0 failed

``make pnr-e-check`` on the placed layout passed 56 items, and the early
sign-off run of the placement (``make early-e``) passed its 5 items.

7 Not run and open
==================

- The final mapping of stepping F on run 23's layout is run 21's, and its
  figures are not in this record.
- The hand-off views of derivative E were not written again from run 23's
  layout here, and the view check was not run on it.
- The spare stage and the floorplan check draw their keep-outs separately.
  The check also counts a channel's rows between two strips at the core
  edge as channel, which the spare stage leaves to the clearance.
- The grid starts half a pitch in from the west and south core edges, so
  free sites near the east edge lie up to 132 um from a cluster, which the
  check's reach of 1.4 pitches allows.
- The flow times the spare flops' scan paths like any other, but nothing
  times the spare gates, which drive nothing.
- The spare check of the proofs follows the netlist's structure. A spare
  flop read through logic that always masks it is refused, although it
  would be unobservable.
- The cause of the longer tree with the larger mix was not found.
