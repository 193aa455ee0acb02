.. =============================================================================
.. 24_release.rst : release 1.5 from a clean checkout
.. =============================================================================

=========================================
Run 24: release 1.5 from a clean checkout
=========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
0ac2b47, with an empty HOME, no build folder and the specification's lock
folder beside the clone. It built stepping A to GDS, stepping B's ECO
database (rounds 0 to 2), stepping D's (round 1, with its patched sources
and cases), derivative E from stepping D's synthesized netlist to GDS with
its spare clusters, and stepping F's patched sources, cases and synthesis
and its metal-only ECO on derivative E's routed database. It then ran the
sign-off command with its release bars on ``rrp``, ``rrp_b``, ``rrp_c``,
``rrp_d``, ``rrp_e`` and ``rrp_f``, the project's own checks on the five
routed layouts, the negative proofs of steppings D and F, stepping F's mask
list, and the comparison of the released steppings with release 1.4, which
it built from commit 8162491 in a folder of its own. It took 132
minutes. ``make handoff`` then took 5 s and ``make views-check
views-check-case views-fix-case`` 144 s in the same clone. Commit
0ac2b47 is release 1.5.

A first start of the run on commit c360534 was stopped after 6 minutes,
during synthesis, so that the release would also run derivative E's spare
proof cases and the case of the abstract comparison. Commit 0ac2b47 adds
those two steps to ``make signoff`` and documents.

2 Verdicts
==========

The lines below are the verdicts and the project's own checks, in the order
of the run, and the verdict lines that end the target.

.. code-block:: text

   touched 48 of a cap of 385 (1 % of 38555 base instances)
   SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rrp_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rrp_d: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rrp_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rrp_f: 31 passed; not applicable: rebuilt, levels, faults
   prove.tcl: build/pnr/final.v is equivalent to the RTL
   rrp_scan_tb: SCAN PASS, exit 0, 20 s, log build/scan/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 0 s, log build/scan/reset_rtl.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 47 passed, 0 failed
   prove.tcl: build/eco/round_0.v is equivalent to the RTL
   prove.tcl: build/eco/round_1.v is equivalent to the RTL
   prove.tcl: build/eco/round_2.v is equivalent to the RTL
   the round stops on a touched list over the cap
   rrp_scan_tb: SCAN PASS, exit 0, 22 s, log build/scan_b/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan_b/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 47 passed, 0 failed
   prove.tcl: build/eco_d/round_1.v is equivalent to the RTL
   touched 48 of a cap of 385 (1 % of 38555 base instances)
   touched 386 of a cap of 385 (1 % of 38555 base instances)
   the cap check fails on a touched list one over the cap
   the round stops on a touched list over the cap
   negative.tcl: PASS 46 points differ, all in u_narrow.result_data: bits 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24  ...
   negative.tcl: PASS 46 points differ, all in u_narrow.result_data: bits 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24  ...
   negative.tcl: FAIL build/eco_d/final.v is equivalent to the RTL, so the change is missing
   negative.tcl: FAIL 1 of 47 points lie outside the empty, phi and row fields of u_narrow.result_data
   negative.tcl: FAIL cannot read build/eco_d/negative_cases/none.v
   the negative proof fails on a proof, on a point outside the result register and on a missing netlist
   rrp_scan_tb: SCAN PASS, exit 0, 14 s, log build/scan_d/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 0 s, log build/scan_d/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 47 passed, 0 failed
   prove.tcl: 109 spare flops of build/pnr_e/7_detail_place.v, each read by scan inputs alone
   prove.tcl: golden registers 8455, points on one side 0
   prove.tcl: candidate registers 8540, points on one side 0
   prove.tcl: build/pnr_e/7_detail_place.v is equivalent to the RTL
   prove.tcl: 109 spare flops of build/pnr_e/final.v, each read by scan inputs alone
   prove.tcl: golden registers 8455, points on one side 0
   prove.tcl: candidate registers 8540, points on one side 0
   prove.tcl: build/pnr_e/final.v is equivalent to the RTL
   case good: passes with 109 spare flops, as it must
   case register_input: refused, spare flop spare_c000_sdfrtp_1_0 reaches \g_lane[0].u_fill.access_address[0]$_DFF_P_/D (sky130_fd_sc_hd__s ...
   case output_port: refused, spare flop spare_c000_sdfrtp_1_0 drives req_valid through an assignment of spare_c000_sdfrtp_1_0_scan_q
   case untied_input: refused, spare flop spare_c000_sdfrtp_1_0 has D on 'spare_c000_hi', not on its lo tie net
   spare cases: 4 passed, 0 failed
   rrp_scan_tb: SCAN PASS, exit 0, 7 s, log build/scan_e/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan_e/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 56 passed, 0 failed
   case good: passes, as it must
   case stepping_a: FAIL starting_utilization 0.4604 of 3916033 um2, band 0.594 to 0.606
   case stepping_a_flush: FAIL macros_flush flush at north-east north-west south-east south-west, target north-west south-east south-west
   case layout_macro_places: FAIL macro_places u_aligner.u_sram_high.u_macro MX where u_aligner.u_sram_low MX stands in the south row, u_al ...
   case layout_spare_keepouts: FAIL spare_keepouts spare_c017_buf_4_0 in a halo
   case layout_spare_kept: FAIL spare_kept 2071 spares of the spare stage, 0 rewired by an ECO, 1 changed {spare_c017_nand2_2_0/A on spare_ ...
   case layout_spare_mix: FAIL spare_mix 109 clusters, 1 with another mix c017
   case layout_spare_names: FAIL spare_names 1 cells and 0 nets outside a cluster spare_c017_inverter
   case layout_strap_clearance: FAIL strap_clearance 26 met4 straps VDD strap at 1082.59 um, 2.21 um from the halo of u_objects.u_table.u_macro
   floorplan cases: 9 passed, 0 failed
   prove.tcl: build/eco_f/final.v is equivalent to the RTL
   negative.tcl: PASS 13 points differ, all in u_peak.search_threshold: bits 0 1 2 3 4 5 6 7 8 9 10 11 12
   negative.tcl: PASS 13 points differ, all in u_peak.search_threshold: bits 0 1 2 3 4 5 6 7 8 9 10 11 12
   negative.tcl: FAIL build/eco_f/syn/rrp.synth.v is equivalent to the RTL, so the change is missing
   negative.tcl: FAIL 1 of 13 points lie outside bits 0 to 11 of u_peak.search_threshold
   negative.tcl: FAIL spare flop spare_c000_sdfrtp_1_0 does not have D tied low and RESET_B tied high
   the negative proof fails on a proof, on a point outside the named bits and on a spare flop that is not tied off
   compare_masks: PASS, no layer at or below li1 and none of met4, via4 and met5 differs
   compare_masks: PASS, no layer at or below li1 and none of met4, via4 and met5 differs
   compare_masks: PASS, no layer at or below li1 and none of met4, via4 and met5 differs
   compare_masks: FAIL, 3 layers outside the metal masks differ: poly.drawing, li1.drawing, met4.drawing
   the mask comparison passes on equal layouts and on metal changes, and fails on base and held layers
   rrp_scan_tb: SCAN PASS, exit 0, 11 s, log build/scan_f/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan_f/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 56 passed, 0 failed
   floorplan check: 56 passed, 0 failed
   floorplan check: 55 passed, 1 failed
   the floorplan check fails on a used spare that the ECO's list leaves out
   abstracts: alike, 356 pins and the obstruction, in any order
   release comparison: 38 of 38 files equal, 0 differ or missing
   abstracts: alike, 356 pins and the obstruction, in any order
   release comparison: 36 of 38 files equal, 2 differ or missing
   the release comparison fails on a changed DEF and a missing view
   abstracts: alike, 356 pins and the obstruction, in any order
   abstracts: 1 differences
   the abstract comparison fails on a moved pin shape
   signoff steps failed: 0
   verdict rrp: SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_b: SIGNOFF PASS rrp_b: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_c: SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_d: SIGNOFF PASS rrp_d: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_e: SIGNOFF PASS rrp_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_f: SIGNOFF PASS rrp_f: 31 passed; not applicable: rebuilt, levels, faults

The six configurations passed the release bars, each with its lock check
and its record (``rrp_e`` against run 23's rows, ``rrp_f`` against run
21's), and the target exited 0. Derivative E has no frozen table, since it is a new layout.
Stepping F's frozen items passed with no cell added, removed, resized or
moved against derivative E's routed DEF.

3 Layouts
=========

``scripts/compare_release.py`` compared 38 files of steppings A, B and D
(DEF, netlist, the three SPEF and GDS of each final layout, and the LEF,
three Liberty views and two SDC of each hand-off folder, with stepping B's
two SDC at 12.0 ns) with those of release 1.4, built in the same run from
commit 8162491. 35 files are byte-equal, and the three GDS equal release 1.4's but for the dates of their records (8,717,167, 8,725,080 and 8,730,529 records equal, 553 of them in their dates only). The comparison's case failed on a copy with one DEF
changed by a byte and one view missing.

Derivative E's routed DEF and stepping F's equal those of runs 23 and 21
byte for byte, and every sign-off figure of ``rrp_e`` and ``rrp_f`` equals
those runs' (setup +0.643 ns, hold +0.125 ns, power 104.5 mW, IR drop
0.79 %, clock skew 0.318 and 0.329 ns). The figures of ``rrp``, ``rrp_b``,
``rrp_c`` and ``rrp_d`` equal run 18's.

4 Views
=======

``make views-check`` compared the slow and fast views of steppings A, B
(at 12.7 and 12.0 ns), D, E and F with flat block timing, and every figure
held. ``make handoff`` found stepping F's abstract alike derivative E's, 356
pins and the obstruction, in another pin order.

5 Not checked
=============

The view check covers the slow and fast corners in functional mode. The
SRAMs have typical-only views, so slack through them, power and IR drop are
estimates, and no DRC ran inside the SRAMs or of density.
