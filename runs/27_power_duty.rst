.. =============================================================================
.. 27_power_duty.rst : SRAM port duty and power by group, steppings F and G
.. =============================================================================

===============================================================
Run 27: SRAM port duty and power by group, steppings F and G
===============================================================

1 Run
=====

``make power-duty-g power-duty-case`` (commit b74a30b) measured stepping F's
ECO database and stepping G's layout of run 26. The sign-off command's power
check ran four times with ``--only power``: on ``signoff/rrp_f.toml`` and
``signoff/rrp_g.toml`` over the whole workload run, and on
``signoff/rrp_f_sustained.toml`` and ``signoff/rrp_g_sustained.toml``, which
include them and add only a power window. ``scripts/power_groups.py`` reads
the four reports and stops unless SRAM, clock, logic and pads add up to the
total within 1 uW, unless internal, switching and leakage power with the
63 mW of the macros do too, and unless a windowed run's workload time
equals its window.

The testbench holds ``clk`` low until the case is loaded at time 0 and
raises it one period later, so edge n is at (n + 1) x 12.7 ns, and the
workload run ends 0.45 of a period after edge 2,776. It has 2,777 rising
edges. The sustained window runs from edge 866 (11,010.9 ns) to edge 2,306
(29,298.9 ns), which holds edges 866 to 2,305, fifteen crossings of 96
cycles. The power check confirmed "activity is counted from 11010.9 to
29298.9 ns".

The power check leaves no waveform, only toggle densities, so the duty comes
from a waveform of the workload run on each stepping's RTL copy, written by
the testbench under a wrapper (``scripts/sram_duty_tb.sv``) in Verilator. The
committed testbench is unchanged and the run ends in BENCH PASS.
``scripts/sram_duty.py`` counts, for each of the 14 ports, the rising edges
at which ``csb`` is low, checks at every edge that the bench's own edge
count agrees and that the wrapper's enable agrees with ``csb``, and counts
the rises of each macro clock pin. It stops on a missing signal and on a
window outside the run. ``make power-duty-case`` saw it stop on a waveform
without the table's ``csb1``, on an edge window to 2,900, on a power window
that starts at 11,000.0 ns, and on the whole-run report given as the
sustained one. The counts were compared once by hand with the activity of
the sign-off's gate-level run and agree to the edge; run 33 makes that
comparison a make target.

2 Power by group
================

The groups are the command's figures: SRAM is ``macro_power_mw``, which
holds the 9 mW a macro of the limits, clock is ``clock_power_mw``, and logic
is ``sequential_`` and ``combinational_power_mw``. The table of the run is
given below, in mW.

::

    Group, mW        F whole  F sustained  G whole  G sustained  Saving whole  Saving sustained
    SRAM              85.584       85.629   70.832       76.066        14.752             9.563
      of it fixed     63.000       63.000   63.000       63.000         0.000             0.000
    Clock              8.410        8.587    9.317        9.530        -0.907            -0.942
    Logic             10.493       12.919   10.193       12.393         0.300             0.526
    Total            104.487      107.135   90.342       97.988        14.145             9.147

Stepping G's clock power is 0.9 mW higher. Its 14 port gates take 0.054 mW
and its 14 buffers behind them little more, and the tree buffers of the
clkbuf types take 9.14 mW against 8.25 mW in stepping F, from a tree built
afresh with 81 more buffers (run 26). Run 31 traces the rise by cell
class and tree level.

3 Duty
======

Stepping G's ports are enabled on the same edges as stepping F's, and each
macro clock pin now rises exactly on its enabled edges, over both windows.
The counts are given below.

=====================  ====================  ====================  ========
Port                   Whole run, edges      Sustained, edges      Per 96
=====================  ====================  ====================  ========
Lane port 0, each      1,536 (55.3 %)        1,200 (83.3 %)        80
Lane 0 port 1          1,108 (39.9 %)        1,037 (72.0 %)        69.1
Lane 1 port 1          1,120 (40.3 %)        1,051 (73.0 %)        70.1
Lane 2 port 1          1,155 (41.6 %)        1,081 (75.1 %)        72.1
Lane 3 port 1          1,113 (40.1 %)        1,040 (72.2 %)        69.3
Aligner ports, each    512 (18.4 %)          480 (33.3 %)          32
Table port 0           528 (19.0 %)          480 (33.3 %)          32
Table port 1           512 (18.4 %)          480 (33.3 %)          32
=====================  ====================  ====================  ========

Against the first estimates of the specification, lane port 0 and the
aligner ports are as estimated. Lane port 1 reads on 1,108 to 1,155 edges,
not up to 1,280, and on 69 to 72 cycles of 96, not 80, because a hit on a word in flight one to
three stages ahead is forwarded (``hit_match``) and reads nothing, while
port 0 still writes it back. The table's port 0 takes its 512 lookups and
the 16 AXI writes to the table, 528 edges, and its port 1 the lookups
alone, against about 540 each. The whole-run duties are 55.3 %, 40 to 42 %
and 18.4 %, against the 51 %, 46 % and 18 % first estimated. The clock-pin
power that the duties leave, 7.71 mW over the whole run and 12.91 mW over
the sustained periods by the Liberty's pin energies, matches the measured
7.83 mW and 13.07 mW within the power of the other SRAM pins. Section 12.2
of the specification gives the corrected derivation.

4 Not checked
=============

- The duty comes from the RTL's waveform. Its agreement with the routed
  netlist's activity was checked once by hand here, and by ``make
  duty-activity`` since run 33.
- Whether the power check counts an event that falls exactly on a window
  edge is not documented. It matters by at most one edge in 1,440.
- SRAM power rests on the typical Liberty view and the fixed 9 mW a macro,
  without glitch power, as the sign-off notes say.

Since release 1.7, ``make signoff`` runs ``make power-duty-g`` and its case,
with the whole-run power read from the sign-off runs of steppings F and G
(``build/signoff/rrp_f`` and ``rrp_g``). Their tables in run 35 equal this
run's but for those folder names.
