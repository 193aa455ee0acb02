.. =============================================================================
.. 28_skew_f.rst : stepping F's clock skew against derivative E's
.. =============================================================================

======================================================
Run 28: stepping F's clock skew against derivative E's
======================================================

1 Run
=====

Stepping F's clock skew rose from 0.318 ns to 0.329 ns in run 21, with the
clock tree of derivative E unchanged. ``make skew-trace-f
skew-trace-f-case`` (commit 501bacf) runs the sign-off command's clocks
check on derivative E and then on stepping F (``build/signoff/e_skew``,
``build/signoff/f_skew``), which extracts each layout at the slow corner and
gives its skew. ``scripts/clock_sinks.tcl`` then loads each routed netlist
with that SPEF in the static timer and writes the arrival at every clock
sink of ``clk`` and every net of its tree, without the SDC's derates, as the
sign-off's skew figure reads them. ``scripts/skew_trace.py`` compares the
two tables. It stops if a sink is missing from either, if a SPEF does not
load or leaves a loaded net without parasitics, or if either table's
register skew misses the sign-off's figure by more than 0.5 ps. ``make
skew-trace-f-case`` shows it stopping on a SPEF without a clock net, on a
cut SPEF and on a sink table without the latest register. The two layouts
were built from this commit, and run 29 holds them to release 1.5 file by
file.

2 Sinks that moved
==================

The tables reproduce the sign-off's figures, and the earliest and latest
registers are the same in both layouts.

===============================  ===============================  ===============================
Figure                           Derivative E                     Stepping F
===============================  ===============================  ===============================
Clock skew (sign-off)            0.318147 ns                      0.329055 ns
Port skew (sign-off)             0.1626 ns                        0.1702 ns
Earliest register                3.448573 ns                      3.449379 ns (+0.806 ps)
Latest register                  3.766720 ns                      3.778433 ns (+11.713 ps)
===============================  ===============================  ===============================

The earliest register is ``u_objects.word_data[28]`` and the latest
``u_merge.g_word[21].g_bin[1].g_present.bin_sum[8]``. Every one of the
8,211 sinks arrives later in stepping F, by +0.68 to +13.14 ps (median
+6.92 ps), and 6,023 moved by more than 1 ps, the last digit of the skew
figure. The 4,035 sinks under the level-1 net ``clknet_1_1_0_clk`` moved by
at least +6.92 ps, and the 4,176 under ``clknet_1_0_0_clk`` by a median of
+0.70 ps. The earliest register lies under the second and the latest under
the first. The sinks that moved most are given below.

==========  ==================================================
Change      Sink
==========  ==================================================
+13.141 ps  ``spare_c087_sdfrtp_1_0/CLK``
+13.138 ps  ``spare_c065_sdfrtp_1_0/CLK``
+13.032 ps  ``spare_c066_sdfrtp_1_0/CLK``
+12.756 ps  ``u_peak.search_threshold[5]/CLK``
+12.755 ps  ``u_merge.g_word[20].g_bin[2].g_present.bin_sum[4]/CLK``
==========  ==================================================

These lie on ``clknet_leaf_49_clk`` and arrive in the middle of the spread,
so they do not set the skew.

3 Cause
=======

No clock net gained or lost a pin, so no spare flop was rewired onto the
tree, and no clock net's routing differs between the two DEFs, which differ
in exactly the 94 nets that the ECO lists. The clock nets changed through
coupling to those nets. On the latest register's path the changes add up as
given below.

===========================  ========  ================================================
Clock net or cell            Delay     Changed net beside it
===========================  ========  ================================================
``clknet_1_1_0_clk``         +6.2 ps   ``net2146``, 0 to 7.80 fF over 95.7 um of met3
``clknet_leaf_0__00508_``    +1.9 ps   ``eco_f_s12``, 0 to 3.40 fF over 54.9 um of met2
``clkbuf_0__00508_``         +1.0 ps   its net 0.40 fF higher
``u_merge.g_word[21]`` gate  +1.3 ps   input slew 0.64 ps higher
``clknet_leaf_8_clk``        +0.5 ps   0.45 fF more ground capacitance, not traced
===========================  ========  ================================================

``net2146`` is bit 10's copy net, which the ECO joined at its hold mux with a
150 um stub. The stub runs on the met3 track next to the level-1 trunk
``clknet_1_1_0_clk``, 0.38 um from it, along y = 713.66 um from x = 1183 to
1266 um, where derivative E had no wire beside the trunk. It adds 3.58 fF
to the trunk (159.36 to 162.93 fF) and shields another net, whose coupling
falls from 2.82 to 0.03 fF. The trunk's buffer stage becomes 3.73 ps slower,
its wire 0.53 ps, and the slew at the next buffer rises from 0.2909 to
0.2962 ns, which adds 2.17 ps there. The half of the tree that holds the
latest register therefore arrives about 6.9 ps later, against 0.7 ps for the
half that holds the earliest. Near the latest register, ``eco_f_s12`` runs
beside its leaf net and adds 4.8 ps in all.

Over the 64 clock nets that changed by 0.1 fF or more, the coupling to
changed nets rose by 62.7 fF, the coupling to other nets fell by 23.5 fF
(shielding) and the ground capacitance rose by 0.3 fF. The ECO's scratch
routing held every other net's wires but not their neighbourhood, so new
wires took free tracks next to clock wires. A later metal-only ECO can keep
a track free on each side of the clock nets in its scratch session.

4 Not checked
=============

- Coupling is read as grounded capacitance, as the sign-off reads it, so
  crosstalk is not modelled.
- The ground-capacitance changes (for example +0.45 fF on
  ``clknet_leaf_8_clk``) were not traced to a net. They may be couplings
  below the extractor's 0.1 fF threshold.
- The search for parallel runs in the DEFs finds only runs on one layer
  within three tracks, at default widths.
- The 0.5 ps match with the sign-off's skew has no failing case of its own.

Since release 1.7, ``make signoff`` runs ``make skew-trace-f`` and its case
on the clocks checks of the sign-off runs of derivative E and stepping F
(``build/signoff/rrp_e`` and ``rrp_f``). Its tables and report in run 35
equal this run's.
