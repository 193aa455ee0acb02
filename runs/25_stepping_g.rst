.. =============================================================================
.. 25_stepping_g.rst : stepping G layout and sign-off
.. =============================================================================

=============================================
Runs 25 and 26: stepping G layout and sign-off
=============================================

1 Runs
======

Stepping G's patched copy was synthesized (``make step-g-syn``, 27,306
cells) and laid out from it into ``build/pnr_g`` with
``flow/settings_g.tcl`` at 12.7 ns on eight threads. Run 25 (commit
197030b) is the first layout, whose clock-tree stage passed and whose global
route stopped. Run 26 (commit 0ac097b) adds a clock buffer behind each SRAM
port gate before the tree, and reached GDS. ``make signoff-run-g`` then
signed it off, and a second run with ``--record`` over the checks that give
the recorded figures wrote its row in ``runs/signoff.csv``. Derivative E's
layout was rebuilt in the same tree, because the placement and tree stages
that it shares changed, and gave the clock report that the comparison
below reads.

2 Placement
===========

The floorplan, grid, pins and spare clusters are derivative E's. The spare
stage placed the same 109 clusters at the same places as in derivative E,
and the starting utilization is 0.5997. The gate stage fixed the fourteen
port gates before global placement, each on the free site nearest its pin.
Their places, distances and the enables' setup slack at the first placement
(``7_sram_gates.rpt``) are given below.

===============  ====  ======  ===============  ============
Macro            Port  Gate    Distance to pin  Enable slack
===============  ====  ======  ===============  ============
Lane 0           clk0  bottom  9.4 um           7.745 ns
Lane 0           clk1  strip   8.0 um           8.487 ns
Lane 1           clk0  bottom  9.0 um           8.521 ns
Lane 1           clk1  strip   8.1 um           8.416 ns
Lane 2           clk0  bottom  8.6 um           7.584 ns
Lane 2           clk1  strip   8.9 um           8.536 ns
Lane 3           clk0  bottom  8.1 um           8.781 ns
Lane 3           clk1  strip   9.0 um           8.549 ns
Aligner high     clk0  bottom  8.2 um           10.581 ns
Aligner high     clk1  strip   8.9 um           10.208 ns
Aligner low      clk0  bottom  8.7 um           10.552 ns
Aligner low      clk1  strip   8.9 um           10.128 ns
Table            clk0  left    9.8 um           10.847 ns
Table            clk1  strip   8.3 um           10.831 ns
===============  ====  ======  ===============  ============

"Bottom" is the macro edge that faces the central channel (the top edge of
the mirrored south macros), and "strip" the ``dout1`` strip. The worst
enable path is the lane clear, from ``u_sequencer.clear_enable`` through
its fanout tree and an OR into the lane 2 port 0 gate. The placed layout
gave +0.794 ns of setup slack against derivative E's +0.913 ns, and its
worst capture register stood 55.1 um from its pin (E 85.2 um).

3 Clock tree
============

In run 25 the tree builder drove each gate's SRAM pin straight from the
gate. The tree came out deeper and later than derivative E's, as the
stage's records show.

=========================  ==================  ==================  ==================
Figure                     E                   G, run 25           G, run 26
=========================  ==================  ==================  ==================
Tree levels                10 to 13            13 to 14            9 to 11
Insertion at the builder   3.426 to 3.687 ns   4.623 to 4.864 ns   3.366 to 3.601 ns
Clock buffers              1,251               991                 1,332
Setup after repair         +0.500 ns           -0.840 ns           +0.583 ns
Repair cells               1,289               2,350               2,241
=========================  ==================  ==================  ==================

Every register in run 25 sat behind three to eight single-fanout buffers,
the region next to the root included, so the whole tree was held back. The
port budgets count from the tree's mean arrival, so the path from
``scan_en`` through its buffer tree to the accept queue's scan enables
(a 12.7 ns bound into ``bx_clk``) missed by 0.833 ns, repair could not mend
it, and global routing ended with 105 overflows on one gcell edge. The
check behind the tree then added a buffer to each of the fourteen gate nets,
after the tree had been balanced.

The cause was narrowed on copies of run 25's placement, each taken through
the tree builder alone.

===================================================  ==================
Copy                                                 Insertion
===================================================  ==================
Run 25 as it stands                                  4.623 to 4.864 ns
The builder told to ignore insertion delays          4.538 to 6.387 ns
Gates at the same places, not fixed                  4.403 to 4.675 ns
Gates left to the placer (11 to 427 um from pins)    3.705 to 3.899 ns
Only the clk0 gates beside their pins                4.016 to 4.220 ns
Only the clk1 gates beside their pins                3.818 to 3.993 ns
A clkbuf_4 behind each gate, before the tree         3.366 to 3.601 ns
===================================================  ==================

The builder balances a gate that drives one SRAM pin straight poorly,
wherever it stands, and a buffered branch behind the gate well. Run 26
therefore inserts a clkbuf_4 behind each gate before the tree, as the later
check would have done after it, and the tree came out shallower than
derivative E's. No net was left without a tree buffer.

A read port's clock pin should not arrive later against its capture
registers than in derivative E. The clock report gives each port's lag
behind the mean of its capture registers. At the slow corner of the routed
layout it ranges from -0.070 to +0.053 ns in stepping G and from -0.101 to
+0.053 ns in derivative E, and five ports lag more than in E (section 12.4
of the specification has the table). On a copy of run 26's tree, each gate
took its clock from the input of the buffer that drove it. Every port then
led its capture registers by 0.153 to 0.406 ns, but the gates' loads slowed
the clkbuf_4 branches along the strips, the lane 0 and lane 1 capture
registers came 0.4 ns late, and the register skew at the clock-tree stage
rose from 0.215 to 0.511 ns, so that step was not kept.

4 Routing and sign-off
======================

Global routing of run 26 had no overflow and no keep-out round, and the router and antenna checks ended with no
violation. The routed layout is shown below (``doc/images/rrp_g_routed.png``,
drawn by ``make pnr-g-gds`` with ``flow/routed_image.tcl``).

.. image:: ../doc/images/rrp_g_routed.png
   :width: 640
   :alt: Stepping G routed, derivative E's arrangement

The sign-off of run 26 passed every check but ``record``, which has no row
until a run with ``--record``.

::

    PASS  slack        45 of 45 items passed, 184 s
    PASS  power        4 of 4 items passed, 381 s
    PASS  ir           2 of 2 items passed, 466 s
    PASS  lvs          11 of 11 items passed, 879 s
    PASS  drc          3 of 3 items passed, 1531 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rrp_g: run once with --record, and commit it
    SIGNOFF FAIL rrp_g (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its figures are given below beside derivative E's and stepping F's of run 24.

=================================  ====================  ====================  ====================
Figure                             E, run 24             F, run 24             G, run 26
=================================  ====================  ====================  ====================
Setup, every mode and corner       +0.643 ns             +0.643 ns             +0.805 ns
Hold, every mode and corner        +0.125 ns             +0.125 ns             +0.114 ns
Worst slew, slow corner            0.417 ns              0.417 ns              0.409 ns
Placed cells                       41,497                41,497                42,500
Workload power, whole run          104.5 mW              104.5 mW              90.3 mW
IR drop, VDD and VSS               0.751 %, 0.789 %      0.751 %, 0.789 %      0.644 %, 0.676 %
Clock skew, port skew              0.318 ns, 0.163 ns    0.329 ns, 0.170 ns    0.288 ns, 0.178 ns
Coverage, lines and branches       100 %, 99.3 %         100 %, 99.6 %         100 %, 99.6 %
Mutants caught, control            90 %, 95 %            90 %, 95 %            90 %, 95 %
DRC, LVS                           clean                 clean                 clean
=================================  ====================  ====================  ====================

The worst setup path is in the merge unit's window sums, the worst hold path
a scan input of the aligner's write data at the fast corner, and the worst
slew the address of lane 0's port 0. The power of 90.3 mW meets the goal
of 93.0 mW.

5 Not checked
=============

- The lag goal for the read ports is not met port by port (section 3).
- The tree builder's handling of a gate that drives one pin was judged from
  its results only.
- The clock power rose by 0.9 mW against stepping F's (run 27), with 81 more
  tree buffers. Run 31 traces it to the tree buffers (0.819 mW).
