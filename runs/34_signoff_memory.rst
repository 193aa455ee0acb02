.. =============================================================================
.. 34_signoff_memory.rst : memory and time of concurrent sign-off runs
.. =============================================================================

===================================================
Run 34: memory and time of concurrent sign-off runs
===================================================

1 Run
=====

Before the release run was scheduled side by side, three sign-off runs
were started at once on the routed layouts of release 1.6 (the clone of run
30): ``signoff run signoff/rrp.toml``, ``rrp_c`` and ``rrp_g``, each with
``--release -j 5`` and an ``--out`` folder of its own, under GNU time. A
shell loop read the memory in use (``free -m``), the load and the resident
memory of each run's process tree every 5 s. Nothing else ran on the
machine, which has 15 cores and 47 GB of memory and no swap. The
configurations are the largest (``rrp_c``), stepping A's and the smallest
(``rrp_g``).

2 Results
=========

All three gave SIGNOFF PASS with the figures of run 30. The only figure
that differs is the testbench's run time (``rtl_simulation_s``, 2.04 s
against 1.85 s for ``rrp_g``), which measures the machine, not the design,
so the core count of a sign-off run moves none of its design figures. The
measured figures are given below.

==============================  ============  ============  ============
Figure                          ``rrp``       ``rrp_c``     ``rrp_g``
==============================  ============  ============  ============
Wall time                       43 min 29 s   43 min 38 s   37 min 21 s
DRC check alone                 2,594 s       2,611 s       2,228 s
Processor time                  7,210 s       7,339 s       6,369 s
Peak memory of its processes    15.8 GB       16.8 GB       13.5 GB
Largest single process          9.4 GB        9.4 GB        7.8 GB
==============================  ============  ============  ============

The memory in use peaked at 46.4 GB of 47 GB about 15 minutes into the
runs, shortly before their gate-level simulation and power checks ended
(902 and 913 s into ``rrp_c``), and stayed near 24 GB after it. Which tool
held most of it was not recorded. The load was 18 to 22 for the
first 15 minutes, above the 15 cores, because each run also starts a wide
tool when one of its cores is free. In each run the kit's DRC deck took the
whole wall time, 37 to 44 minutes against 22 to 34 in the runs one after
another of run 30, since it runs on one core and shared the machine.

3 Choice
========

Three runs at once come within 0.6 GB of the machine's memory, so the
release run lets at most two sign-off runs go at once (``SIGNOFF_AT_ONCE``
in the Makefile), each on 5 cores (``SIGNOFF_CORES``). Two leave about 14
GB at their peak for a layout run and the checks beside them. A sign-off
run's time is set by its DRC deck, so more cores would not shorten it.
