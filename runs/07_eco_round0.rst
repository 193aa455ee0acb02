.. =============================================================================
.. 07_eco_round0.rst : stepping B round 0 on stepping A's layout
.. =============================================================================

======================================
Run 07: stepping B, ECO round 0
======================================

1 Run
=====

Round 0 of the stepping B ECO changes nothing. The sign-off command ran with
stepping B's configuration (``signoff/rrp_b.toml``, 12.7 ns in both modes)
on stepping A's routed layout and GDS of run 06, unchanged
(``-D layout=build/pnr/final``), to give the work list of the later rounds.
The ECO stage's own timing read of the same database (``eco/eco.tcl``, round
0, both corners with the parasitics of the clock reports) ran beside it. The
run took 19.7 minutes, set by DRC (1,179 s), which runs beside the other
checks.

2 Work list
===========

Every timing, electrical, port, power and layout check passed at 12.7 ns.
Two checks failed, neither on the layout:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 159 s
           error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rrp_b: run once with --record, and commit it
   SIGNOFF FAIL rrp_b (not signed off): 29 passed; failed: frozen, record

The failing items by class are listed below.

==============================  ============================  =======================================
Class                           Failing items                 Figure at 12.7 ns
==============================  ============================  =======================================
Setup, func, slow               none                          +0.496 ns
Setup, shift, slow              none                          +5.626 ns
Hold, func and shift, fast      none                          +0.124 ns func, +0.084 ns shift
Slew, capacitance, fanout       none                          all within the limits
Port budgets and port skew      none                          port skew 0.132 ns
Clock skew and slew             none                          0.207 ns, 97 ps
IR drop                         none                          0.883 % (103.2 mW workload)
Frozen                          start database not readable   the command's reader is older than
                                                              the router's database
Record                          no rows for stepping B        none recorded yet
==============================  ============================  =======================================

The workload at 12.7 ns gave one crossing every 96 cycles and a latency of
120 cycles, as at 13.2 ns. The ECO stage's own read gave the same setup
slack at the slow corner.

.. code-block:: text

   timing   corner     wns_ns     tns_ns     whs_ns     ths_ns
   before   slow        0.398      0.000      0.494      0.000
   before   fast        4.618      0.000      0.124      0.000

Its slow-corner figure (0.398 ns) is lower than the sign-off's (0.496 ns)
because it reads the parasitics of the clock reports and the functional
constraints only. The shift mode, with its 40 ns clock, is timed by the
sign-off command alone.

3 Diagnosis and fix
===================

No timing, electrical, port or IR item failed, so no ECO change is called
for, and no round after round 0 is run. Stepping B's database is round 0's,
which equals stepping A's. The records say that the ECO changed 0 of the
38,555 counted instances (cap 1,542).

The frozen check now starts from stepping A's routed DEF, which the command
reads. It then refuses the comparison, because the final DEF equals the start
byte for byte:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself

The same layout with one comment line added to the top of its DEF passed
all six items of the frozen check (ports, logic, clock tree, pins, pin order,
outline). The check can therefore not judge an ECO that changed nothing. It
stays open in ``signoff/pending`` as a tool row, and ``make eco-unchanged``
stands in: it requires the round's record to show 0 changed instances and
stepping B's DEF and netlist to equal stepping A's byte for byte. It failed,
as it must, on a copy of stepping B's DEF with one buffer moved.

The record check needs one run with ``--record``, which is a step of the
sign-off run, not an ECO change.

4 Not checked
=============

As in run 06, the SRAMs' typical-only views make slack through them, power
and IR drop estimates, and DRC did not look inside the SRAMs or at density.
