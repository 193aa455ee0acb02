.. =============================================================================
.. 13_release.rst : release 1.2 from a clean checkout
.. =============================================================================

=========================================
Run 13: release 1.2 from a clean checkout
=========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
74f04c0, with an empty HOME and no build folder. It built stepping A to GDS
and stepping B's ECO database (rounds 0 to 2 from stepping A's routed
database), ran the sign-off command with its release bars on ``rrp``,
``rrp_b`` and ``rrp_c``, and then the project's own checks on both routed
layouts. It took 65.8 minutes, ``make handoff`` then 21 s and ``make
views-check views-check-case views-fix-case`` 84 s in the same clone. Commit
74f04c0 is release 1.2.

2 Verdicts
==========

The lines below are the verdicts and the project's own checks, in the order
of the run, and the verdict lines that end the target.

.. code-block:: text

   SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rrp_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults
   prove.tcl: build/pnr/final.v is equivalent to the RTL
   rrp_scan_tb: SCAN PASS, exit 0, 17 s, log build/scan/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 0 s, log build/scan/reset_rtl.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 46 passed, 0 failed
   prove.tcl: build/eco/round_0.v is equivalent to the RTL
   prove.tcl: build/eco/round_1.v is equivalent to the RTL
   prove.tcl: build/eco/round_2.v is equivalent to the RTL
   the round stops on a touched list over the cap
   rrp_scan_tb: SCAN PASS, exit 0, 10 s, log build/scan_b/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan_b/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 46 passed, 0 failed
   signoff steps failed: 0
   verdict rrp: SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_b: SIGNOFF PASS rrp_b: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_c: SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults

The three configurations passed the release bars, each with its record
(``rrp_b`` against the rows of run 12, ``rrp_c`` against those of run 10),
and the target exited 0. Stepping B's frozen check passed its six items
against stepping A's routed DEF and counted 3 added, 0 removed, 320 resized
and 86 moved cells. The own checks of stepping B's layout include the proof
of each ECO round and the cap case.

3 Repeats
=========

Stepping A's DEF and netlist equal those of run 11 (release 1.1) byte for
byte, and so do its hand-off LEF, Liberty views, SDC, netlist and SPEF.
Its GDS equals run 11's but for the dates of its records
(``scripts/compare_gds.py``: 8,717,167 records equal, 553 of them in their
dates only). Stepping B's DEF and netlist equal run 12's and those of the
12.0 ns rounds of run 11, and its GDS equals the latter but for the dates.
The clock reports of stepping B's database and every view check figure
equal run 12.

4 Figures
=========

The main figures are given below. Setup and hold are the run's worst slack
over every mode and corner.

==============================  =================  =================  =================
Figure                          Stepping A         Stepping B         Stepping B
==============================  =================  =================  =================
Clock period                    13.2 ns            12.7 ns            12.0 ns
Setup slack, worst              +0.996 ns          +0.847 ns          +0.147 ns
Hold slack, worst               +0.084 ns          +0.084 ns          +0.084 ns
Power, workload                 101.7 mW           103.2 mW           105.5 mW
IR drop, VDD and VSS            0.871 %, 0.639 %   0.883 %, 0.647 %   0.902 %, 0.660 %
Clock skew, port skew           0.207, 0.132 ns    0.208, 0.132 ns    0.208, 0.132 ns
Crossing interval, latency      96, 120 cycles     96, 120 cycles     96, 120 cycles
Routed cells, cell area um2     38,555, 461,714    38,558, 462,470    38,558, 462,470
Die area                        4,047,319 um2      4,047,319 um2      4,047,319 um2
ECO added, resized, moved       none               3, 320, 86         3, 320, 86
Mutants caught                  27 of 30           27 of 30           27 of 30
DRC, LVS                        clean              clean              clean
==============================  =================  =================  =================

Stepping B at 12.7 ns against release 1.1 is given below by mode and
corner, from the two reports (``scripts/compare_signoff.py``), in the form
of run 12.

================================  ========================  ========================
Figure                            Release 1.1 (run 11)      Release 1.2 (run 13)
================================  ========================  ========================
setup, func, ss_100C_1v60         +0.496 ns                 +0.847 ns
hold, func, ss_100C_1v60          +0.475 ns                 +0.475 ns
setup, func, tt_025C_1v80         +4.004 ns                 +4.002 ns
hold, func, tt_025C_1v80          +0.235 ns                 +0.235 ns
setup, func, ff_n40C_1v95         +4.599 ns                 +4.598 ns
hold, func, ff_n40C_1v95          +0.124 ns                 +0.124 ns
setup, shift, ss_100C_1v60        +5.626 ns                 +5.626 ns
hold, shift, ss_100C_1v60         +0.399 ns                 +0.401 ns
setup, shift, tt_025C_1v80        +8.782 ns                 +8.782 ns
hold, shift, tt_025C_1v80         +0.180 ns                 +0.181 ns
setup, shift, ff_n40C_1v95        +10.103 ns                +10.103 ns
hold, shift, ff_n40C_1v95         +0.084 ns                 +0.084 ns
slew, func, ss_100C_1v60          0 over, 0.496 ns          0 over, 0.378 ns
slew, func, ff_n40C_1v95          0 over, 0.165 ns          0 over, 0.166 ns
slew, shift, ss_100C_1v60         0 over, 0.496 ns          0 over, 0.378 ns
slew, shift, ff_n40C_1v95         0 over, 0.165 ns          0 over, 0.166 ns
power, workload                   103.2 mW                  103.2 mW
IR drop, VDD and VSS              0.883 %, 0.647 %          0.883 %, 0.647 %
frozen                            error, no counts          pass, 3, 0, 320, 86
================================  ========================  ========================

The hand-off built both steppings' views into ``build/handoff/a`` and ``b``,
with stepping B's 12.0 ns constraints in ``b/12p0``. Every port figure of
the slow and fast views lay within 25 ps of the flat block, for stepping A
and for stepping B at 12.7 and at 12.0 ns (665 figures a view), within
6.5 ps but for the reset bounds, which lay within 17.3 ps. The view with one
arc made slower failed at that pin, and the reset arc rewrite refused both
faulty views (integration notes, section 7).

5 Not checked
=============

As before, the SRAMs' typical-only views make slack through them, power and
IR drop estimates, and DRC did not look inside the SRAMs or at density. The
view check covers the slow and fast corners in the functional mode, not the
typical corner or the shift mode. CI does not run this target.
