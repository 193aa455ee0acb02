.. =============================================================================
.. 15_release.rst : release 1.3 from a clean checkout
.. =============================================================================

=========================================
Run 15: release 1.3 from a clean checkout
=========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
ea06de1, with an empty HOME and no build folder. It built stepping A to GDS,
stepping B's ECO database (rounds 0 to 2 from stepping A's routed database)
and stepping D's (round 1 from stepping B's), with stepping D's patched
sources and cases, ran the sign-off command with its release bars on
``rrp``, ``rrp_b``, ``rrp_c`` and ``rrp_d``, and then the project's own
checks on the three routed layouts and the two negative proofs. It took
66.3 minutes, ``make handoff`` then 31 s and ``make views-check
views-check-case views-fix-case`` 99 s in the same clone. Commit ea06de1 is
release 1.3.

2 Verdicts
==========

The lines below are the verdicts and the project's own checks, in the order
of the run, and the verdict lines that end the target.

.. code-block:: text

   SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rrp_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rrp_d: 31 passed; not applicable: rebuilt, levels, faults
   prove.tcl: build/pnr/final.v is equivalent to the RTL
   rrp_scan_tb: SCAN PASS, exit 0, 6 s, log build/scan/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 0 s, log build/scan/reset_rtl.log
   rrp_reset_tb: RESET PASS, exit 0, 0 s, log build/scan/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 46 passed, 0 failed
   prove.tcl: build/eco/round_0.v is equivalent to the RTL
   prove.tcl: build/eco/round_1.v is equivalent to the RTL
   prove.tcl: build/eco/round_2.v is equivalent to the RTL
   the round stops on a touched list over the cap
   rrp_scan_tb: SCAN PASS, exit 0, 7 s, log build/scan_b/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 0 s, log build/scan_b/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 46 passed, 0 failed
   prove.tcl: build/eco_d/round_1.v is equivalent to the RTL
   touched 48 of a cap of 385 (1 % of 38555 base instances)
   the cap check fails on a touched list one over the cap
   negative.tcl: PASS 46 points differ, all in u_narrow.result_data: bits 0 ... 39 41 ... 46
   negative.tcl: PASS 46 points differ, all in u_narrow.result_data: bits 0 ... 39 41 ... 46
   the negative proof fails on a proof, on a point outside the result register and on a missing netlist
   rrp_scan_tb: SCAN PASS, exit 0, 7 s, log build/scan_d/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan_d/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 46 passed, 0 failed
   signoff steps failed: 0
   verdict rrp: SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_b: SIGNOFF PASS rrp_b: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_c: SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_d: SIGNOFF PASS rrp_d: 31 passed; not applicable: rebuilt, levels, faults

The four configurations passed the release bars, each with its record
(``rrp_d`` against the rows of run 14), and the target exited 0. Stepping
D's frozen check passed its six items against stepping B's routed DEF and
counted 43 added and no removed, resized or moved cell. Stepping B's
counted 3 added, 0 removed, 320 resized and 86 moved against stepping A's.

3 Repeats
=========

Steppings A and B are those of release 1.2. Their DEF, netlists and
extraction equal run 13's byte for byte, and so do their hand-off LEF,
Liberty views, SDC, netlists and SPEF. Their GDS equal run 13's but for the
dates of their records (``scripts/compare_gds.py``: 8,717,167 and 8,725,080
records equal, 553 of them in their dates only). Stepping D's DEF, netlist,
extraction, reference netlist, cases and hand-off views equal those of run
14, and its GDS differs from run 14's only in record dates (8,730,529
records equal). Every view check figure of every stepping equals run 13's
or, for stepping D, run 14's.

4 Figures
=========

The main figures are given below. Setup and hold are the run's worst slack
over every mode and corner.

==============================  =================  =================  =================  =================
Figure                          Stepping A         Stepping B         Stepping B         Stepping D
==============================  =================  =================  =================  =================
Clock period                    13.2 ns            12.7 ns            12.0 ns            12.7 ns
Setup slack, worst              +0.996 ns          +0.847 ns          +0.147 ns          +0.698 ns
Hold slack, worst               +0.084 ns          +0.084 ns          +0.084 ns          +0.085 ns
Power, workload                 101.7 mW           103.2 mW           105.5 mW           103.2 mW
IR drop, VDD and VSS            0.871 %, 0.639 %   0.883 %, 0.647 %   0.902 %, 0.660 %   0.883 %, 0.648 %
Clock skew, port skew           0.207, 0.132 ns    0.208, 0.132 ns    0.208, 0.132 ns    0.208, 0.131 ns
Crossing interval, latency      96, 120 cycles     96, 120 cycles     96, 120 cycles     96, 120 cycles
Routed cells, cell area um2     38,555, 461,714    38,558, 462,470    38,558, 462,470    38,601, 462,721
Die area                        4,047,319 um2      4,047,319 um2      4,047,319 um2      4,047,319 um2
ECO changes                     none               3, 0, 320, 86      3, 0, 320, 86      43, 0, 0, 0
Mutants caught                  27 of 30           27 of 30           27 of 30           27 of 30
DRC, LVS                        clean              clean              clean              clean
==============================  =================  =================  =================  =================

ECO changes are the frozen check's added, removed, resized and moved cells,
for stepping B against stepping A and for stepping D against stepping B.
Stepping D's sign-off at 12.7 ns against stepping B's is given by mode and
corner in run 14, whose figures this run repeated.

The hand-off built the views of steppings A, B and D into
``build/handoff/a``, ``b`` and ``d``. Every port figure of the slow and
fast views lay within 25 ps of the flat block, for stepping A, for stepping
B at 12.7 and at 12.0 ns and for stepping D (665 figures a view), within
6.5 ps but for the reset bounds, which lay within 17.3 ps. The view with one
arc made slower failed at that pin, and the reset arc rewrite refused both
faulty views (integration notes, section 7).

5 Not checked
=============

As before, the SRAMs' typical-only views make slack through them, power and
IR drop estimates, and DRC did not look inside the SRAMs or at density. The
view check covers the slow and fast corners in the functional mode, not the
typical corner or the shift mode. The negative proofs pass on the equivalence
checker's list of points under registers paired by name, and its verdict
for each is undecided. Stepping D was not signed off at 12.0 ns. CI does not run
this target.
