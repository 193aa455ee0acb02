.. =============================================================================
.. 30_release.rst : release 1.6 from a clean checkout
.. =============================================================================

=========================================
Run 30: release 1.6 from a clean checkout
=========================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
05cbdfd, with an empty HOME, no build folder and the specification's lock
folder beside the clone, from 23:05. It built stepping A to GDS, stepping
B's and stepping D's ECO databases, derivative E, stepping F's metal-only
ECO and stepping G from its patched copy to GDS, ran the sign-off command
with its release bars on the seven configurations one after another, then
the project's own checks on the six routed layouts, the negative proofs and
their cases, the release comparison with release 1.5 and its case, and the
abstract case. The comparison base, release 1.5, was built by the
Makefile's own rule for it (``make build/base_0ac2b47/built.ok``) in the
same clone, started by hand at 00:55 while ``rrp_c`` was being signed off;
it took 16 minutes. The target exited 0 after 15,710 s (4 h 22 min). Each
sign-off took 22 to 40 minutes, most of it in the kit's DRC deck on one
core; CI and the runs 31 to 33 ran on the same machine meanwhile.
``make handoff`` then took 9 s and ``make -k views-check views-check-case
views-fix-case`` 391 s in the same clone. Commit 05cbdfd is release 1.6.

Commit 05cbdfd differs from commit 2db0ddb of run 29 only in the
specification, README and run records.

2 Verdicts
==========

=============  ===================  ============  =========  =========  =========
Configuration  Verdict              Ended         Setup      Hold       Power
=============  ===================  ============  =========  =========  =========
``rrp``        SIGNOFF PASS (30)    00:01         +0.996 ns  +0.084 ns  101.7 mW
``rrp_b``      SIGNOFF PASS (31)    00:35         +0.847 ns  +0.084 ns  103.2 mW
``rrp_c``      SIGNOFF PASS (31)    01:15         +0.147 ns  +0.084 ns  105.5 mW
``rrp_d``      SIGNOFF PASS (31)    01:46         +0.698 ns  +0.085 ns  103.2 mW
``rrp_e``      SIGNOFF PASS (30)    02:09         +0.643 ns  +0.125 ns  104.5 mW
``rrp_f``      SIGNOFF PASS (31)    02:31         +0.643 ns  +0.125 ns  104.5 mW
``rrp_g``      SIGNOFF PASS (30)    02:54         +0.805 ns  +0.114 ns  90.3 mW
=============  ===================  ============  =========  =========  =========

Every figure equals run 29's, and so run 24's for ``rrp`` to ``rrp_f`` and
run 26's for ``rrp_g`` (IR drop 0.676 %, 90.342 mW of which 70.832 mW in the
SRAMs and 9.317 mW in the clock). Each record check passed against its
rows. The target ends with these lines:

.. code-block:: text

   signoff steps failed: 0
   verdict rrp: SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_b: SIGNOFF PASS rrp_b: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_c: SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_d: SIGNOFF PASS rrp_d: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_e: SIGNOFF PASS rrp_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_f: SIGNOFF PASS rrp_f: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_g: SIGNOFF PASS rrp_g: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Own checks
============

Every own check and case passed. Stepping G's lines of the run are given
below; those of steppings A to F are as in run 24.

.. code-block:: text

   prove.tcl: build/pnr_g/7_detail_place.v is equivalent to the RTL
   prove.tcl: build/pnr_g/final.v is equivalent to the RTL
   negative.tcl: PASS 14 points differ, the clk0 and clk1 pins of 7 SRAM macros
   negative.tcl: FAIL build/step_g/syn/rrp.synth.v is equivalent to the RTL, so the change is missing
   negative.tcl: FAIL 1 of 15 points lie outside the 14 SRAM clock pins allowed
   negative.tcl: FAIL 1 of 14 points lie outside the 13 SRAM clock pins allowed
   the negative proof fails on a proof, on a point outside the SRAM clock pins and on 13 pins allowed
   rrp_scan_tb: SCAN PASS, exit 0, 33 s, log build/scan_g/scan_shift.log
   rrp_reset_netlist_tb: RESET PASS, exit 0, 2 s, log build/scan_g/reset_netlist.log
   case reset_clock fails, as it must, at g_lane[0].u_fill.u_sram.u_macro/clk0
   sram inputs check: 7 passed, 0 failed
   floorplan check: 64 passed, 0 failed
   floorplan cases: 4 passed, 0 failed
   abstracts: alike, 356 pins in the same order and the obstruction, antenna figures aside
   release comparison: 62 of 62 files equal, 0 differ or missing
   the release comparison fails on a changed DEF and a missing view
   the abstract comparison fails on a moved pin shape, and its drop-in form on a moved and a swapped pin

4 Against release 1.5
=====================

The release comparison holds steppings A, B and D, derivative E and stepping
F to release 1.5, built from commit 0ac2b47: 62 of 62 files equal, 57 of
them byte for byte and the five GDS files (``pnr``, ``eco``, ``eco_d``,
``pnr_e``, ``eco_f``) equal but for their record dates.

5 Hand-off and views
====================

``make handoff`` wrote ``build/handoff/a``, ``b``, ``d``, ``e``, ``f`` and
``g``. The view check judged the slow and fast functional views of steppings
A, B at 12.7 and 12.0 ns, D, E, F and G against flat block timing, 665 port
figures each, and found every figure within 25 ps (14 views). Its case
failed on the slowed copy at ``req_valid`` alone, and the view fix case
rewrote both views to themselves and failed on the three faulty copies.

6 After the release
===================

The commits after 05cbdfd add make targets and documents only, none of
them in ``make signoff``: ``make clock-power-g`` (run 31), ``make
equiv-g-gate-case`` (run 32) and ``make duty-activity`` (run 33) with their
cases, and this record. CI (``.ci/run``, 28 steps, HOME empty) passed on
clean clones of commit 3ea2aca (20 min 5 s) and commit 35365fe (17 min 22
s) while the run went on.
