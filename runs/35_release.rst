.. =============================================================================
.. 35_release.rst : release 1.7 from a clean checkout, side by side
.. =============================================================================

==================================================================
Run 35: release 1.7 from a clean checkout, with steps side by side
==================================================================

1 Run
=====

``make -j15 signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of
commit 71628c7, with an empty HOME, no build folder and the specification's
lock folder beside the clone, from 06:33:28. Nothing else ran on the
machine (15 cores, 47 GB), except a shell loop that read the memory in use
and the load every 5 s. Every build, sign-off run, own check, case and
analysis ran as a make target of its own, 88 in all, under the job slots of
``-j15``. The target exited 0 at 09:03:28, after 9,000 s (2 h 30 min 0 s), which
meets the target of at most 2 h 30 min with nothing to spare. The memory in
use peaked at 25.9 GB, 73 minutes into the run, and the load averaged 6.9
with a peak of 15.1. Commit 71628c7 is release
1.7.

A first start on commit 504a6be, at 06:15:57, was stopped after 17 minutes.
Its rule that holds the build of release 1.6 back until this commit's
layouts exist stood before the variable that names that build's folder, so
the rule named another file, the build of release 1.6 started at once, and
stepping A's layout stages waited for its 8 slots. Make also stopped
``negative-proof-cases-f`` at its start, because derivative E's routed
netlist, which the layout stage writes beside its database, had no rule.
Commit 71628c7 moves the order rules to the end of the Makefile, gives the
routed netlists of derivative E and stepping G their databases as
prerequisites, and makes stepping G's negative proof read the routed
netlist, which a fresh checkout does not hold when make reads the Makefile.
A dry run of ``make -n -k signoff-steps`` on a fresh clone then found no
target without a rule.

Before either start, the new ``make signoff`` ran on the clone of run 30,
whose layouts were built, with ``SIGNOFF_RUNS=signoff-run`` and the three
orders on the sign-off reports of E, F and G left out, so that only stepping
A was signed off again. Its first try stopped at once, because the job slot
command was named by a path relative to the folder that the workload run
enters; the command is now named by its full path. Its second try passed
all 82 of its steps in 2,754 s beside a CI run, and showed commands of 8
and 5 threads waiting behind a stream of 4-thread checks, which led to the
rule that sign-off runs and the build of release 1.6 go first.

2 Verdicts
==========

The seven configurations gave SIGNOFF PASS with the release bars, each with
the figures of run 30. The target ends with these lines.

.. code-block:: text

   signoff steps failed: 0 of 88
   verdict rrp: SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_b: SIGNOFF PASS rrp_b: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_c: SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_d: SIGNOFF PASS rrp_d: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_e: SIGNOFF PASS rrp_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_f: SIGNOFF PASS rrp_f: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_g: SIGNOFF PASS rrp_g: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff wall time: 9000 s

Every figure of each report equals run 30's but the testbench's run time
(``rtl_simulation_s``, 1.75 to 2.30 s against 1.57 to 2.55 s), which
measures the machine and differs between any two runs, as in run 34. The
items of every check have the same status as in run 30. Stepping A's report
was compared with run 34's, made on run 30's layout, because the test below
had run ``rrp`` again in run 30's folder.

3 Schedule
==========

The start and end of each build and sign-off run are given below, in
minutes from the start of the run, from the job slot log
(``build/steps/jobs.log``).

==================================  ========  ========
Step                                Start     End
==================================  ========  ========
Synthesis of A, D, F and G          0.0       2.3
Stepping A, floorplan to GDS        1.4       4.2
Stepping B's ECO rounds             4.2       12.0
Stepping G, floorplan to GDS        3.0       17.5
Derivative E, floorplan to GDS      4.1       17.7
Stepping D's ECO round              10.8      16.8
Stepping F's metal-only ECO         16.6      18.8
Hand-off views, last build          18.1      18.8
Sign-off ``rrp``                    3.2       40.8
Sign-off ``rrp_b``                  19.3      57.5
Power, F sustained                  40.8      45.8
Release 1.6, whole build            45.8      64.3
Power, G sustained                  57.6      61.5
Sign-off ``rrp_g``                  61.5      93.3
Sign-off ``rrp_d``                  64.3      102.3
Sign-off ``rrp_f``                  93.6      123.3
Sign-off ``rrp_c``                  102.5     135.7
Sign-off ``rrp_e``                  124.8     148.9
Last step, ``skew-trace-f-case``              150.0
==================================  ========  ========

The builds ended at 18.8 minutes, and stepping A's sign-off ran beside them
from 3.2 minutes. The chain that set the wall time is the second place for
sign-off runs: ``rrp_b`` from 19.3 minutes, the sustained power run of
stepping G, ``rrp_g``, ``rrp_f`` and ``rrp_e``, then the skew trace, which
reads derivative E's run, ending at 150.0 minutes. Each sign-off run took
24 to 38 minutes, most of it in the kit's DRC deck on one core.

Two things held that chain back, and both follow from the schedule, not the
tools. The build of release 1.6 waited for 8 free slots from 18.8 to 45.8
minutes while two sign-off runs held 10, and then kept one place for
sign-off runs idle from 45.8 to 64.3 minutes, since a sign-off run could
not find 5 more slots beside it. While it and the sign-off runs waited,
the rule that they go first held every other check back, so most checks ran
between 64 and 136 minutes in the 5 slots beside two sign-off runs, and the
four-state runs report 3,093 to 4,869 s, which include their wait for
slots. The two sustained power runs took 5 and 4 minutes of a place. A
schedule that builds release 1.6 before this commit's sign-off runs, or
that gives the power runs no place, would shorten the run by up to about 20
minutes. Neither was tried here.

4 Own checks and analyses
=========================

Every own check and case passed. The analyses that came after release 1.6
ran inside the release for the first time, on the sign-off runs' own
folders, and gave the figures of their runs.

The tables of ``make power-duty-g`` (run 27), ``make duty-activity``
(run 33), ``make clock-power-g`` (run 31) and ``make skew-trace-f`` (run
28) equal those of their runs line for line, but for the folder names of the
whole-run reports, which are now ``build/signoff/rrp_f``, ``rrp_g`` and
``rrp_e`` instead of the runs of their own. ``make equiv-g-gate-case``
(run 32) again gave no proof on the AND copy, with its latch without a
partner, and no proof with one differing point, the gate's latch input, on
the wrong-enable copy, this time with eqcheck exit 2 (INCONCLUSIVE). Every
case of these analyses failed as it must. Stepping G's lines of the own
checks equal run 30's, for example:

.. code-block:: text

   prove.tcl: build/pnr_g/final.v is equivalent to the RTL
   negative.tcl: PASS 14 points differ, the clk0 and clk1 pins of 7 SRAM macros
   sram inputs check: 7 passed, 0 failed
   release comparison: 74 of 74 files equal, 0 differ or missing
   the job slots hold six threads of -j 6 to six and two places to two, and refuse more threads than cores

5 Against release 1.6
=====================

The release comparison holds steppings A, B, D, F and G and derivative E to
release 1.6, built by the Makefile's rule from commit 05cbdfd in the same
run: 74 of 74 files equal, 68 byte for byte and the six GDS files equal but
for their record dates. Its case failed on a changed DEF and a missing view, as
it must (72 of 74 equal).

6 Hand-off and views
====================

``make handoff`` then took 12 s and ``make -k views-check views-check-case
views-fix-case`` 322 s in the same clone. The view check judged the 14
views of run 30, 665 port figures each, and found every figure within 25
ps, and both cases failed as they must.

7 After the release
===================

CI (``.ci/run``, 28 steps, HOME empty) passed on a clean clone of commit
3fb95eb in 1,422 s, while the test run on release 1.6's layouts shared the
machine, and on a clean clone of commit 377ab64 in 1,098 s after this run.
The commits after 377ab64 change documents and run records only.
