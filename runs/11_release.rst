.. =============================================================================
.. 11_release.rst : release 1.1 from a clean checkout
.. =============================================================================

=========================================
Run 11: release 1.1 from a clean checkout
=========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff`` and then
``make views-check views-check-case views-fix-case`` ran in a fresh clone of
commit a9270cb, with an empty build folder. The run synthesized the RTL, took
stepping A through every layout stage to GDS, ran stepping B's ECO (round 0,
a copy of stepping A's database) and stepping C's ECO (rounds 0 to 2 from
stepping B's database), ran the sign-off command with its release bars on
the three configurations, and then the project's own checks on the three
routed layouts. It took 68.6 minutes, the hand-off 33 s and the view checks
53 s. Commit a9270cb is release 1.1.

2 Verdicts
==========

The lines below are the verdicts and the project's own checks, in the order
of the run, and the verdict lines that now end the target.

.. code-block:: text

   SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   ERROR frozen       0 of 1 items passed, 12 s
   SIGNOFF FAIL rrp_b (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
   FAILED signoff-run-b
   SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults
   prove.tcl: build/pnr/final.v is equivalent to the RTL
   rrp_scan_tb: SCAN PASS, exit 0, 7 s, log build/scan/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 0 s, log build/scan/reset_rtl.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 46 passed, 0 failed
   prove.tcl: build/eco/round_0.v is equivalent to the RTL
   stepping B equals stepping A
   rrp_scan_tb: SCAN PASS, exit 0, 12 s, log build/scan_b/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 0 s, log build/scan_b/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 46 passed, 0 failed
   prove.tcl: build/eco_c/round_0.v is equivalent to the RTL
   prove.tcl: build/eco_c/round_1.v is equivalent to the RTL
   prove.tcl: build/eco_c/round_2.v is equivalent to the RTL
   the round stops on a touched list over the cap
   rrp_scan_tb: SCAN PASS, exit 0, 12 s, log build/scan_c/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan_c/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 46 passed, 0 failed
   signoff steps failed: 1
   verdict rrp: SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_b: SIGNOFF FAIL rrp_b (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults
   verdict rrp_c: SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults

Steppings A and C passed the release bars, stepping C with its record of
run 10 (17 figures within their bounds). Stepping B failed them on the frozen
check alone, as in run 09, because the check refuses a final layout that
equals its start and a release accepts no open item. Every other check of
stepping B passed, and so did every own check of the three layouts, the
stand-in for stepping B's frozen check (``make eco-unchanged``) included. The
target failed for that one step, and its last lines say so.

3 Figures
=========

The main figures of the three steppings are given below. Steppings A and B
equal run 09, and stepping C equals run 10. Stepping C's routed DEF equals
that of run 10 byte for byte, so its ECO repeats from the committed files.

==============================  =================  =================  =================
Figure                          Stepping A         Stepping B         Stepping C
==============================  =================  =================  =================
Clock period                    13.2 ns            12.7 ns            12.0 ns
Setup slack, worst              +0.996 ns          +0.496 ns          +0.147 ns
Hold slack, worst               +0.084 ns          +0.084 ns          +0.084 ns
Power, workload                 101.7 mW           103.2 mW           105.5 mW
IR drop, VDD and VSS            0.871 %, 0.639 %   0.883 %, 0.647 %   0.902 %, 0.660 %
Clock skew, port skew           0.207, 0.132 ns    0.207, 0.132 ns    0.208, 0.132 ns
Crossing interval, latency      96, 120 cycles     96, 120 cycles     96, 120 cycles
Routed cells, cell area um2     38,555, 461,714    38,555, 461,714    38,558, 462,470
Die area                        4,047,319 um2      4,047,319 um2      4,047,319 um2
ECO added, resized, moved       none               none               3, 320, 86
Mutants caught                  27 of 30           27 of 30           27 of 30
DRC, LVS                        clean              clean              clean
==============================  =================  =================  =================

The hand-off built every view of the three steppings into
``build/handoff/a``, ``b`` and ``c``. Every port figure of the slow and fast
views of each stepping lay within 25 ps of the flat block (665 figures a
view), the view with one arc made slower failed at that pin, and the reset
arc rewrite refused both faulty views (integration notes, section 7).

4 Not checked
=============

As in run 06, the SRAMs' typical-only views make slack through them, power
and IR drop estimates, and DRC did not look inside the SRAMs or at density.
The view check covers the slow and fast corners in the functional mode, not
the typical corner or the shift mode.
