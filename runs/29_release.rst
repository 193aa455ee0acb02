.. =============================================================================
.. 29_release.rst : release run of stepping G from a clean checkout
.. =============================================================================

===================================================
Run 29: release run from a clean checkout, stopped
===================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
2db0ddb, with an empty HOME, no build folder and the specification's lock
folder beside the clone, from 18:41. It built stepping A to GDS, stepping
B's and stepping D's ECO databases, derivative E, stepping F's metal-only
ECO and stepping G from its patched copy to GDS in about 20 minutes, and
then ran the sign-off command with its release bars on the seven
configurations, one after another. The comparison base, release 1.5, was
built by the Makefile's own rule for it (``make build/base_0ac2b47/built.ok``)
in the same clone, started by hand at 19:30 while ``rrp`` was being signed
off, and took 12 minutes. Each sign-off took 24 to 36 minutes, most of it
in the kit's DRC deck, which ran on one core. The run was stopped during the project's own
checks, after the seven sign-offs, so that the work could be handed in,
and commit 2db0ddb is therefore not a release.

2 Verdicts
==========

The verdicts of the run are given below.

=============  ===================  ============  =========  ========  =========
Configuration  Verdict              Ended         Setup      Hold      Power
=============  ===================  ============  =========  ========  =========
``rrp``        SIGNOFF PASS (30)    19:29         +0.996 ns  +0.084 ns 101.7 mW
``rrp_b``      SIGNOFF PASS (31)    20:00         +0.847 ns  +0.084 ns 103.2 mW
``rrp_c``      SIGNOFF PASS (31)    20:30         +0.147 ns  +0.084 ns 105.5 mW
``rrp_d``      SIGNOFF PASS (31)    21:06         +0.698 ns  +0.085 ns 103.2 mW
``rrp_e``      SIGNOFF PASS (30)    21:32         +0.643 ns  +0.125 ns 104.5 mW
``rrp_f``      SIGNOFF PASS (31)    21:56         +0.643 ns  +0.125 ns 104.5 mW
``rrp_g``      SIGNOFF PASS (30)    22:22         +0.805 ns  +0.114 ns 90.3 mW
=============  ===================  ============  =========  ========  =========

The figures of ``rrp`` to ``rrp_f`` equal run 24's. Those of ``rrp_g``
equal run 26's (clock skew 0.288 ns, port skew 0.178 ns, IR drop 0.676 %),
and its record check passed against the row of run 26. Stepping G is
therefore signed off with the release bars.

3 Against release 1.5
=====================

Before the make's own comparison step was reached, ``scripts/compare_release.py``
was run by hand on the clone's build against the release 1.5 build, while
the sign-offs went on. The layouts, netlists, extraction and GDS of
steppings A, B and D and of derivative E (24 files) and stepping F's DEF,
netlist and GDS were equal, the GDS but for their record dates.

::

    byte-equal                   pnr_e/final.def
    byte-equal                   pnr_e/final.v
    byte-equal                   pnr_e/final_slow.spef
    equal but for record dates   pnr_e/final.gds compare_gds: 8097741 records equal, 556 of them in their dates only
    byte-equal                   eco_f/final.def
    byte-equal                   eco_f/final.v
    equal but for record dates   eco_f/final.gds compare_gds: 8107386 records equal, 556 of them in their dates only
    release comparison: 27 of 62 files equal, 35 differ or missing

Stepping G's synthesized netlist, routed DEF and routed netlist in the clone
are byte-equal to those of run 26 in the working build.

The 35 files counted as missing are stepping F's three SPEF files, which its
clock reports write later in the run, and the 32 hand-off views, which the
comparison step builds first.

4 Own checks
============

The run went on into the project's own checks and was stopped at 22:45,
during stepping G's floorplan cases, with no step failed. By then the own
checks of steppings A, B and D and of derivative E and stepping F
(equivalence, scan shift, reset simulation of the netlists with the SRAM
clock item, SRAM inputs, floorplan checks and their cases, the ECO bounds),
the negative proofs of steppings D and F with their cases, and stepping G's
bench, equivalence proofs, negative proof with its three cases, scan shift,
reset simulation and its case, SRAM input check and floorplan check had
passed. Stepping G's last floorplan cases, the make's release comparison and
its case, the abstract case, ``make handoff`` and ``make views-check`` did
not run in this clone. In the working build, stepping G's floorplan cases,
hand-off views and view check passed on the layout of run 26, which the
clone rebuilt byte for byte. Release 1.6 needs the whole run again; run
30 made it.

CI (``.ci/run``, 28 steps, HOME empty) passed on a clean clone of commit
11c5cfe in 19 minutes 40 seconds, while the run went on.
