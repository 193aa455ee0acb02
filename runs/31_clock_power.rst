.. =============================================================================
.. 31_clock_power.rst : stepping G's clock power against stepping F's
.. =============================================================================

====================================================
Run 31: stepping G's clock power against stepping F's
====================================================

1 Run
=====

Stepping G's clock group is 0.907 mW above stepping F's over the whole
workload run (9.317 against 8.410 mW, run 27). ``make clock-power-g
clock-power-case`` (commit 06a73fc) reads the two power checks of run 27
(``build/signoff/power_f_whole`` and ``power_g_whole``) and the routed
netlists of stepping F (run 21's ECO database, as released) and stepping G
(run 26). ``scripts/clock_power.py`` traces the clock network of each
netlist from ``clk`` and ``bx_clk`` through every cell but the storage
elements, entering the clock gates at ``CLK`` only, and sums the power
check's per-instance figures (``power/instances.tsv``) over those cells by
class and by level, counted from the port. It stops if a traced cell has no
figure or another cell type in the table, if the table lacks a column or a
line does not parse, and if the sum misses the check's clock group by more
than 0.005 mW. ``make clock-power-case`` shows it stopping on stepping G's
netlist read with stepping F's table (``clkbuf_2_0_0_clk`` is a clkbuf_16 in
G and a clkbuf_8 in F) and on G's table with its clock group raised by 0.01
mW. The run took seconds and changed no layout.

2 Clock group by class
======================

The traced cells give the clock group to the last digit in both steppings
(the last row is the power check's figure).
The figures are in mW, over the whole workload run.

==================  =======  ==========  ===========  =======  =======  ==========  ===========  =======
Class               F cells  F internal  F switching  F total  G cells  G internal  G switching  G total
==================  =======  ==========  ===========  =======  =======  ==========  ===========  =======
Tree buffers        1,251    3.795       4.400        8.195    1,332    4.527       4.487        9.014
Other clock gates   92       0.204       0.003        0.208    92       0.205       0.003        0.208
SRAM port gates     -        -           -            -        14       0.050       0.004        0.054
SRAM clock buffers  -        -           -            -        14       0.017       0.010        0.028
Clock mux           1        0.004       0.003        0.008    1        0.005       0.007        0.012
Clock group         1,344    -           -            8.410    1,453    -           -            9.317
==================  =======  ==========  ===========  =======  =======  ==========  ===========  =======

Of the 0.907 mW, 0.819 mW is in the tree buffers and 0.082 mW in the
fourteen port gates and the buffers behind them. The tree's rise is almost
all internal power (+0.732 mW); its switching power, the wire and pin loads
that it drives on every edge, rises by 0.087 mW only. At stepping F's mean of
6.55 uW a tree buffer, G's 81 more buffers account for 0.531 mW, and the mix
of sizes for the other 0.288 mW (6.77 uW a buffer in G).

Run 27 gave 8.25 and 9.14 mW for the tree buffers, counted by cell type.
This run counts the traced clock network instead, which leaves out the
clkbuf cells that placement repair put on data nets.

3 The trees by level
====================

The two trees by level and cell are given below; level 1 is next to the
port, the ``bx_clk`` tree (a clkbuf_16 at level 1) is counted with
``clk``'s, and G's clkbuf_4 include the fourteen buffers behind the port
gates.

=====  ======================================  ======================================
Level  F: clkbuf_16 / _8 / _4 / gates          G: clkbuf_16 / _8 / _4 / gates
=====  ======================================  ======================================
1-3    7 / 2 / 0 / 0 (and the clock mux)       9 / 1 / 0 / 0 (and the clock mux)
4-7    37 / 43 / 9 / 0                         61 / 48 / 100 / 16
8      10 / 10 / 13 / 45                       44 / 26 / 18 / 46
9      61 / 14 / 6 / 20                        127 / 71 / 94 / 36
10     131 / 184 / 20 / 14                     266 / 202 / 53 / 8
11     94 / 113 / 13 / 6                       78 / 124 / 24 / 0
12     112 / 264 / 54 / 7                      -
13     12 / 36 / 6 / 0                         -
All    464 / 666 / 121 / 92                    585 / 472 / 289 / 106
=====  ======================================  ======================================

Stepping G's tree is two levels shallower (its registers at levels 9 to 11,
F's at 10 to 13) and wider at every level from 4 to 10. It has 121 more
clkbuf_16 and 154 more clkbuf_4 and 194 fewer clkbuf_8. The tree builder ran
with derivative E's settings on both, so the difference comes from the
placement that it was given (stepping G's, built afresh) and the fourteen
gate inputs that replace the macro clock pins as sinks. Which of the two
made the builder choose the wider tree was not traced: that needs the tree
stage run again on one of them changed, which was not done.

4 Outcome
=========

The clock rise is the tree, not the gates: the port gates and their
buffers take 0.082 mW against the 14.752 mW that they save in the SRAMs.
The power goal is met with the wider tree, so the tree was not rebuilt.

Since release 1.7, ``make signoff`` runs ``make clock-power-g`` and its case
on the sign-off runs' folders. Its table in run 35 equals this run's.
