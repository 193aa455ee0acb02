.. =============================================================================
.. 33_duty_activity.rst : SRAM port duty of the RTL run against the netlist's
.. =============================================================================

=============================================================
Run 33: SRAM port duty of the RTL run against the netlist's
=============================================================

1 Run
=====

The duty tables of run 27 count each SRAM port's enabled and clocked edges
in a waveform of the workload run on the RTL copy. ``make duty-activity
duty-activity-case`` (commit f5b734d) holds them to the routed netlists'
workload activity, which the power checks of run 27 simulated
(``build/signoff/power_f_whole`` and ``power_g_whole``, file
``activity/activity.tcl``: a toggle rate and a share of time at 1 for every
macro pin). ``scripts/duty_activity.py`` takes each clock pin's rising
edges from its toggle rate over the check's workload time, 35,273.615 ns,
and must find the table's clocked edges of the whole run exactly; it takes
the share of time with ``csb`` low and must find the table's enabled share
within 0.1 % (about 2.8 edges), since one counts time and the other edges.
It stops on a toggle count that is no whole number of edges, on a missing
pin or figure, on an unparsed line and on a table without its 14 ports.
``make duty-activity-case`` shows it failing on stepping G's table with lane
2's port 1 one edge off, on stepping F's table against stepping G's activity
and on an activity without the table's ``csb1``. The run took seconds and
changed no layout.

2 Results
=========

All 14 ports of both steppings agree. Stepping F's clock pins rise on all
2,777 edges; stepping G's gated pins rise on exactly the table's edges, for
example 1,536 on each lane's port 0, 1,108 to 1,155 on the lanes' port 1,
512 on the aligner ports and 528 on the table's port 0. Each ``csb``'s share
of time low is 0.003 to 0.009 % below the table's share of edges, in
proportion to the share: the workload time (35,273.615 ns) runs 0.45 of a
cycle past the 2,777 edges (35,267.9 ns), and no port is enabled then.

3 Outcome
=========

The duties of run 27 and the specification's section 12.2 are the routed
netlists' as well.

Since release 1.7, ``make signoff`` runs ``make duty-activity`` and its case
on the sign-off runs' folders. Its tables in run 35 equal this run's but for
those folder names.
