.. =============================================================================
.. integration.rst : notes for placing rrp in the chip
.. =============================================================================

==================================
Region request pruner: integration
==================================

1 Placement in the chip
=======================

``rrp`` is one flat hard block. The candidate and trigger-object link
receivers sit to its west and the request transmitters to its east, so the
pins are grouped by edge accordingly. The AXI4-Lite port, the clocks, the
resets and the crossing signals are on the north edge and the scan pins on
the south edge. Routing inside the block uses met1 to met5, and the chip
grid joins the block's met5 straps at their ends on the west and east edges.
Derivative E is the same block in a smaller outline, with the same edges
and new pin places (section 9). Stepping F is derivative E with a strict
vertex threshold, laid out anew in derivative E's floorplan, and takes
derivative E's place (section 10).

2 Clocks and resets
===================

The chip provides the following clocks and resets.

===============  ============================================================
Signal           Requirement at the block boundary
===============  ============================================================
clk              13.2 ns (A), 12.7 ns (B) or 12.0 ns (B), 25 MHz in scan
bx_clk           40.08 MHz, asynchronous to clk
rst_n            asynchronous, active low, released at any time
bx_rst_n         asynchronous, active low
s_axi_aresetn    asynchronous, active low
===============  ============================================================

The register interface runs on ``clk_axi``, which the block makes from
``clk`` by a clock gate on every second rising edge. The chip's register bus
must be clocked by a clock in phase with it, which the chip derives from
``clk`` and ``s_axi_phase``. ``s_axi_phase`` is 1 in every ``clk`` cycle
that ends on a rising edge of ``clk_axi``, and it keeps toggling through a
core reset alone.

The chip balances its clock tree to the block's insertion delay, which is
the late arrival of ``clk`` at the block's sinks, counted from the ``clk``
pin. The table below gives it for the registers clocked by ``clk``, for the
14 SRAM clock pins and for the 214 port registers on ``clk``, with the
spread (skew) within each group, in ns. It comes from the clock reports of
the final layout of each stepping in the functional mode (run 13, release
1.2).
Stepping B's ECO kept the clock tree and resized 6 registers, which moves
its figures by 3 ps at most. The figures do not depend on the period, so
they hold for stepping B at 12.7 ns and at 12.0 ns. The figures through the
SRAM clock pins rest on the SRAMs' typical-only views, and are estimates.

==========  ========  ===============  =====  =====  =====  =====
Stepping    Corner    Sinks            Min    Mean   Max    Skew
==========  ========  ===============  =====  =====  =====  =====
A           slow      8,088 registers  3.294  3.362  3.455  0.161
A           slow      14 SRAM pins     3.297  3.349  3.456  0.158
A           slow      214 port regs    3.295  3.345  3.419  0.125
A           typical   8,088 registers  1.822  1.857  1.914  0.092
A           typical   14 SRAM pins     1.821  1.865  1.922  0.101
A           typical   214 port regs    1.832  1.861  1.913  0.081
A           fast      8,088 registers  1.217  1.244  1.289  0.072
A           fast      14 SRAM pins     1.219  1.250  1.279  0.060
A           fast      214 port regs    1.228  1.250  1.285  0.057
B           slow      8,088 registers  3.294  3.362  3.455  0.161
B           slow      14 SRAM pins     3.297  3.349  3.455  0.158
B           slow      214 port regs    3.294  3.345  3.419  0.124
B           typical   8,088 registers  1.825  1.858  1.914  0.089
B           typical   14 SRAM pins     1.821  1.865  1.922  0.101
B           typical   214 port regs    1.832  1.861  1.913  0.081
B           fast      8,088 registers  1.219  1.244  1.289  0.071
B           fast      14 SRAM pins     1.219  1.250  1.278  0.060
B           fast      214 port regs    1.228  1.250  1.285  0.057
==========  ========  ===============  =====  =====  =====  =====

An accept on ``bx_clk`` must precede the first candidate word of its
crossing by 8 to 180 cycles of ``clk``. After a reset of the core or of the
bunch-crossing domain the block pairs accepts with crossings again only after
192 cycles with neither, so the chip should leave such a gap in the traffic
after a reset.

3 Port timing
=============

Each port goes straight to or from a register beside its pin. The request
flags and the ``s_axi`` ready, valid and response outputs also pass an AND
gate, which clears them as soon as their reset pin falls. The chip may use
the share of the period given below, counted from the mean clock arrival at
the block's registers.

=================  ==================
Interface          Outside budget
=================  ==================
candidates         45 % of clk
trigger objects    50 % of clk
requests           40 % of clk
AXI4-Lite          50 % of clk_axi
scan               50 % of clk
=================  ==================

4 Power
=======

The supplies are VDD and VSS at 1.8 V. The block's grid has met4 and met5
straps, and the chip grid feeds it at both ends of each horizontal met5
strap, on the west and east edges (16 pin shapes for each supply, 14 in
derivative E). The block's share of the static IR-drop limit is 3 % of the
supply on each rail, counted inside the block from those feed points, with
9 mW for each of the seven SRAM macros. The drops of run 15 (release 1.3),
those of derivative E's final layout in run 23 and those of stepping G in
run 26 are given below, with the workload power at each clock.

================  ===========  ========  ========
Stepping          Workload     VDD       VSS
================  ===========  ========  ========
A, 13.2 ns        101.7 mW     0.87 %    0.64 %
B, 12.7 ns        103.2 mW     0.88 %    0.65 %
B, 12.0 ns        105.5 mW     0.90 %    0.66 %
D, 12.7 ns        103.2 mW     0.88 %    0.65 %
E, 12.7 ns        104.5 mW     0.751 %   0.789 %
F, 12.7 ns        104.5 mW     0.751 %   0.789 %
G, 12.7 ns        90.3 mW      0.644 %   0.676 %
================  ===========  ========  ========

Every workload power figure is the sign-off command's average over the whole
workload run of the testbench, 2,777 edges of ``clk``, of which about 1,186
are reset, lane clear, configuration and drain. Over whole sustained
periods (edges 866 to 2,305, fifteen crossings at one every 96 cycles) the
block takes more, as given below for steppings F and G from run 27. A chip
that keeps the block busy should budget the sustained figure.

================  ===========  ===========
Stepping          Whole run    Sustained
================  ===========  ===========
F, 12.7 ns        104.5 mW     107.1 mW
G, 12.7 ns        90.3 mW      98.0 mW
================  ===========  ===========

The chip grid's own drop to the feed points adds to the block's and must
be budgeted at the chip level. Power and IR drop
rest on the SRAMs' typical-only views and are estimates.

5 Test
======

Full scan uses eight chains of 1,042 or 1,043 flops (8,339 in all), and
eight chains of 1,056 in derivative E (section 9.3).
``scan_mode`` is held at 1 for all of test, and ``scan_en`` selects shift.
In ``scan_mode`` every flop is clocked by ``clk`` and every reset comes
straight from its pin.

6 Hand-off views
================

``make handoff`` builds the views of each stepping into a folder of its own,
``build/handoff/a`` (13.2 ns), ``build/handoff/b`` (12.7 ns and 12.0 ns),
``build/handoff/d`` (12.7 ns), ``build/handoff/e`` (12.7 ns) and
``build/handoff/f`` (12.7 ns), as listed below.

===========================  ===================================================================================
File                         Contents
===========================  ===================================================================================
rrp.odb                      routed database
rrp.gds                      layout, with the pin shapes on datatype 20 as well
rrp.lef                      abstract of the block
rrp_slow.lib and so on       timing view of each corner (slow, typical, fast), each written in a session with
                             that corner alone, from the functional constraints without port drivers, with the
                             reset arcs of section 7.2
rrp_slow_resets.txt          block share of each reset bound, with its worst end, that the reset arcs carry,
                             and the same for the other corners
rrp_slow_reset_tables.txt    derivative E and stepping F: the same share on each edge at each input transition,
                             from which their reset arcs are written, and the same for the other corners
rrp_slow.spef and so on      parasitics of each corner
rrp.v                        routed netlist, without fill
rrp_func.sdc, rrp_shift.sdc  constraints of the two modes at the stepping's period, as read by the timer
12p0/                        stepping B: the constraints of the two modes at 12.0 ns
eco/                         stepping B: the ECO stage and the edit scripts of its rounds; stepping D: the
                             patches of its sources
===========================  ===================================================================================

Stepping A's views come from the layout that ``make`` builds from the
committed files. Stepping B's come from the ECO stage (``eco/eco.tcl``,
``tools/eco.mk``), which starts from that layout and runs the edit scripts
in ``eco/b``. A timing view does not depend on the period, so stepping B has
one set for both clocks. Stepping D's come from its own layout, built by
stepping A's stages and floorplan from its patched sources, so its LEF and
SDC equal stepping B's. Derivative E's come from its own layout (section
9), built by the same stages with its own settings, so its folder holds no
``eco/`` and its LEF has a new outline and new pin places. Stepping F's come
from its own layout with derivative E's settings (section 10).
Every timing figure through the SRAMs, in the views as in this document,
rests on their typical-only views and is an estimate.

7 Hand-off view check
=====================

Each timing view is checked against the routed block it was written from,
at the slow and fast corners of each stepping (A at 13.2 ns, B at 12.7 ns
and at 12.0 ns, D and derivative E at 12.7 ns).

7.1 Method
----------

The block is timed flat, as its views were written, with the corner's
extracted parasitics and the functional constraints at the stepping's
period. The view is timed in a top level that instantiates ``rrp`` and joins
every pin to a top port of the same name, with the same clocks, port
drivers, loads, derates and exceptions. Two changes to the block's
constraints make them readable at the top. ``clk_axi`` is generated on the
``clk`` port beside ``clk``, because its clock gate lies inside the block.
Each port budget, which counts from the clock arrival at a register inside
the block, counts from the clock port instead, so an input delay grows by
that register's arrival and an output delay shrinks by it (the late arrival
for input setup and output hold, the early one for input hold and output
setup). The 5 % derates apply at the top as in the block, because the
view's delay arcs are nominal and only its setup and hold arcs already hold
the block's derates. The resulting top constraints are those that the chip
needs for the view.

For every port and every pair of launch and capture clocks, the check takes
the worst input-to-register setup and hold slack, the worst
register-to-output setup and hold slack, and the slack of the reset bound
(one core period on the wire from each reset pin to every end). A figure of
the view must lie within 25 ps of the flat one, both for each port and for
the worst port of each group. The view is a table model whose delays are
interpolated in input transition and output load, and at the top each
driver sees the pin's total capacitance where the flat block sees its wire.
Both errors stay within a few picoseconds on these short port paths, and
25 ps is half the 50 ps hold uncertainty that covers such errors at the
chip. The flat figures are taken without clock reconvergence credit. That
credit is for the clock path that a port register shares with the register
that the budgets count from, and no view can carry it. With it the block's
output figures are up to 0.28 ns better (AXI outputs at the slow corner),
so the view is pessimistic there by that much.

Both core clocks reach the view's single clock pin, so the top also times
each arc against the clock that the port's registers do not use (the AXI
inputs captured on ``clk`` read -5.95 ns at the slow corner of stepping A).
Only the clock pairs that the flat block has are judged. At the chip,
``clk`` and ``clk_axi`` must be kept apart on the ``s_axi_*`` ports, while
``scan_in[3]`` and ``scan_out[2]`` are timed from ``clk`` to ``clk_axi``
and back, since scan chain 3 starts and scan chain 2 ends at an AXI
register.

7.2 Reset pins
--------------

The reset pins ``rst_n``, ``bx_rst_n`` and ``s_axi_aresetn`` are asserted
at any time, taken at once by a synchronizer of each domain and passed to
the domain's registers on its clock edges. The block
bounds the wire from each of them to one core period with
``set_max_delay -ignore_clock_latency`` and gives it no hold check. As
written, the view turned each reset pin's recovery checks into a setup arc
that counts the capture register's clock latency as time gained, and it had
no arc for the bound's ends in the scan-mode reset bypass, where the
functional case analysis stops the path and which give the worst figure of
each pin. That view was 0.7 to 3.7 ns optimistic on the reset pins.

The hand-off step therefore rewrites the setup arc of each reset pin before
the view is named. The arc carries the block's share of the bound, which is
the core period less the worst slack from the pin over every end, taken
without a port driver. Every row of its table is the same, because the
bound does not depend on the clock, and the value grows with the input
transition as the written table did (by 0.22 ns at 0.5 ns for ``rst_n`` at
the slow corner). The shares are kept beside each view, with the worst end,
in ``rrp_slow_resets.txt`` and so on. They are given below in ns at zero
input transition. They do not depend on the period, and they are the same
for steppings A, B and D to within 0.01 ps. Derivative E has a layout of
its own, so its shares are its own and are kept beside its views.

A table taken from the model's rising arc holds only where the bound's worst
end is reached by the rising edge and the port's wire is short. Neither is
true of ``s_axi_aresetn`` in derivative E. Its worst end (the scan-mode reset
bypass) is reached by the falling edge, and its pin enters about 100 um from
its first buffer, so the view gives it 14 fF. Derivative E's arcs therefore
carry a rise and a fall table, each timed on its own edge at each input
transition of the table (``RESET_ARC_SLEWS`` in its settings). Its shares
at zero input transition are given below in ns, as rise and fall.

=============  =============  =============
Pin            Slow           Fast
=============  =============  =============
rst_n          1.081, 1.159   0.383, 0.379
bx_rst_n       0.682, 0.738   0.255, 0.260
s_axi_aresetn  1.150, 1.480   0.417, 0.480
=============  =============  =============

=============  ======  =======  ======
Pin            Slow    Typical  Fast
=============  ======  =======  ======
rst_n          1.383   0.688    0.440
bx_rst_n       0.844   0.443    0.288
s_axi_aresetn  1.109   0.545    0.346
=============  ======  =======  ======

The arc is the bound on the reset wire and not a clocked recovery check.
It names ``clk`` or ``bx_clk`` as its related pin only because a Liberty
constraint needs one. The chip must time each reset wire as the block does,
with ``set_max_delay`` of one core period and ``-ignore_clock_latency``
from the reset's source, and with no hold check. The slack then counts the
chip's wire and the block's share together against the one period.
Without ``-ignore_clock_latency``, the timer would take the clock latency
at the block's clock pin as time gained, and a reset launched by a register
on ``clk`` would be timed as a clocked path, which is not the block's
requirement. The release of each reset is resolved by the block's own
synchronizers, so the chip needs no recovery or removal check at these
pins.

7.3 Results
-----------

The results of the hand-off view check of stepping A at both corners (``make
views-check-a`` in run 13, release 1.2) are given below, as the worst slack
of each port group in ns. The group of others holds every remaining port but
the clocks.

========  =============  ===============  =========  =========  =========  =========
Ports     Figure         Clocks           Slow flat  Slow view  Fast flat  Fast view
========  =============  ===============  =========  =========  =========  =========
cand_*    input setup    clk              3.885      3.886      5.954      5.954
cand_*    input hold     clk              0.675      0.675      0.149      0.149
obj_*     input setup    clk              3.578      3.579      5.386      5.386
obj_*     input hold     clk              0.859      0.858      0.234      0.233
req_*     output setup   clk              5.959      5.957      7.007      7.005
req_*     output hold    clk              0.487      0.488      0.149      0.149
s_axi_*   input setup    clk_axi          6.900      6.901      10.717     10.717
s_axi_*   input hold     clk_axi          0.608      0.607      0.132      0.132
s_axi_*   output setup   clk              4.534      4.532      5.621      5.619
s_axi_*   output setup   clk_axi          10.329     10.323     11.770     11.768
s_axi_*   output hold    clk              0.842      0.843      0.267      0.267
s_axi_*   output hold    clk_axi          0.630      0.631      0.162      0.162
s_axi_*   reset bound    none             12.033     12.023     12.834     12.831
others    input setup    bx_clk           10.646     10.646     11.662     11.662
others    input setup    clk              3.744      3.744      5.444      5.445
others    input setup    clk to clk_axi   2.697      2.698      4.869      4.869
others    input hold     bx_clk           0.494      0.495      0.124      0.124
others    input hold     clk              0.532      0.531      0.167      0.166
others    input hold     clk to clk_axi   1.802      1.801      0.541      0.541
others    output setup   clk              3.088      3.081      5.140      5.139
others    output setup   clk_axi to clk   3.003      2.997      5.137      5.135
others    output hold    clk              1.260      1.261      0.389      0.390
others    output hold    clk_axi to clk   2.158      2.159      0.683      0.683
others    reset bound    none             11.765     11.757     12.742     12.740
========  =============  ===============  =========  =========  =========  =========

The results of stepping B at 12.7 ns (``make views-check-b`` in run 13) are
given below in the same form. Stepping B's views are written from its ECO
database, and its slow and fast views equal those of the 12.0 ns rounds in
run 11.

========  =============  ===============  =========  =========  =========  =========
Ports     Figure         Clocks           Slow flat  Slow view  Fast flat  Fast view
========  =============  ===============  =========  =========  =========  =========
cand_*    input setup    clk              3.612      3.613      5.680      5.680
cand_*    input hold     clk              0.675      0.675      0.149      0.149
obj_*     input setup    clk              3.328      3.329      5.136      5.136
obj_*     input hold     clk              0.860      0.859      0.234      0.233
req_*     output setup   clk              5.659      5.657      6.707      6.705
req_*     output hold    clk              0.486      0.488      0.149      0.149
s_axi_*   input setup    clk_axi          6.400      6.401      10.217     10.217
s_axi_*   input hold     clk_axi          0.608      0.607      0.132      0.132
s_axi_*   output setup   clk              4.284      4.281      5.371      5.369
s_axi_*   output setup   clk_axi          9.829      9.823      11.270     11.268
s_axi_*   output hold    clk              0.842      0.843      0.267      0.267
s_axi_*   output hold    clk_axi          0.630      0.631      0.162      0.162
s_axi_*   reset bound    none             11.533     11.523     12.334     12.331
others    input setup    bx_clk           10.646     10.646     11.662     11.662
others    input setup    clk              3.494      3.495      5.195      5.195
others    input setup    clk to clk_axi   2.446      2.447      4.619      4.619
others    input hold     bx_clk           0.494      0.495      0.124      0.124
others    input hold     clk              0.532      0.531      0.167      0.166
others    input hold     clk to clk_axi   1.803      1.802      0.541      0.541
others    output setup   clk              2.838      2.832      4.891      4.889
others    output setup   clk_axi to clk   2.754      2.748      4.887      4.885
others    output hold    clk              1.260      1.261      0.390      0.390
others    output hold    clk_axi to clk   2.157      2.158      0.682      0.683
others    reset bound    none             11.265     11.257     12.242     12.240
========  =============  ===============  =========  =========  =========  =========

The results of stepping B at 12.0 ns, from the same views (``make
views-check-b`` in run 13), are given below in the same form. They equal
those of the 12.0 ns rounds in run 11.

========  =============  ===============  =========  =========  =========  =========
Ports     Figure         Clocks           Slow flat  Slow view  Fast flat  Fast view
========  =============  ===============  =========  =========  =========  =========
cand_*    input setup    clk              3.227      3.228      5.295      5.295
cand_*    input hold     clk              0.675      0.675      0.149      0.149
obj_*     input setup    clk              2.978      2.979      4.786      4.786
obj_*     input hold     clk              0.860      0.859      0.234      0.233
req_*     output setup   clk              5.239      5.237      6.287      6.285
req_*     output hold    clk              0.486      0.488      0.149      0.149
s_axi_*   input setup    clk_axi          5.700      5.701      9.517      9.517
s_axi_*   input hold     clk_axi          0.608      0.607      0.132      0.132
s_axi_*   output setup   clk              3.934      3.931      5.021      5.019
s_axi_*   output setup   clk_axi          9.129      9.123      10.570     10.568
s_axi_*   output hold    clk              0.842      0.843      0.267      0.267
s_axi_*   output hold    clk_axi          0.630      0.631      0.162      0.162
s_axi_*   reset bound    none             10.833     10.823     11.634     11.631
others    input setup    bx_clk           10.646     10.646     11.662     11.662
others    input setup    clk              3.144      3.145      4.845      4.845
others    input setup    clk to clk_axi   2.096      2.097      4.269      4.269
others    input hold     bx_clk           0.494      0.495      0.124      0.124
others    input hold     clk              0.532      0.531      0.167      0.166
others    input hold     clk to clk_axi   1.803      1.802      0.541      0.541
others    output setup   clk              2.488      2.482      4.541      4.539
others    output setup   clk_axi to clk   2.404      2.398      4.537      4.535
others    output hold    clk              1.260      1.261      0.390      0.390
others    output hold    clk_axi to clk   2.157      2.158      0.682      0.683
others    reset bound    none             10.565     10.557     11.542     11.540
========  =============  ===============  =========  =========  =========  =========

The results of stepping D at 12.7 ns (``make views-check-d`` in run 14) are
given below in the same form. They lie within 5 ps of stepping B's, because
the change adds cells inside the narrowing unit only.

========  =============  ===============  =========  =========  =========  =========
Ports     Figure         Clocks           Slow flat  Slow view  Fast flat  Fast view
========  =============  ===============  =========  =========  =========  =========
cand_*    input setup    clk              3.607      3.608      5.680      5.680
cand_*    input hold     clk              0.680      0.680      0.149      0.149
obj_*     input setup    clk              3.323      3.324      5.136      5.136
obj_*     input hold     clk              0.862      0.861      0.233      0.233
req_*     output setup   clk              5.663      5.661      6.707      6.705
req_*     output hold    clk              0.482      0.483      0.149      0.149
s_axi_*   input setup    clk_axi          6.400      6.401      10.217     10.217
s_axi_*   input hold     clk_axi          0.608      0.607      0.132      0.132
s_axi_*   output setup   clk              4.288      4.286      5.371      5.369
s_axi_*   output setup   clk_axi          9.829      9.823      11.270     11.268
s_axi_*   output hold    clk              0.837      0.839      0.267      0.267
s_axi_*   output hold    clk_axi          0.630      0.631      0.162      0.162
s_axi_*   reset bound    none             11.533     11.523     12.334     12.331
others    input setup    bx_clk           10.646     10.646     11.662     11.662
others    input setup    clk              3.489      3.490      5.195      5.195
others    input setup    clk to clk_axi   2.441      2.442      4.619      4.619
others    input hold     bx_clk           0.494      0.495      0.124      0.124
others    input hold     clk              0.537      0.536      0.167      0.166
others    input hold     clk to clk_axi   1.807      1.807      0.541      0.541
others    output setup   clk              2.843      2.837      4.891      4.889
others    output setup   clk_axi to clk   2.759      2.752      4.887      4.885
others    output hold    clk              1.255      1.257      0.390      0.390
others    output hold    clk_axi to clk   2.152      2.153      0.682      0.683
others    reset bound    none             11.265     11.257     12.242     12.240
========  =============  ===============  =========  =========  =========  =========

Every figure of steppings A, B and D passes at every clock. Every figure but
the reset bounds lies within 6.5 ps of the flat block at the slow corner and
within 2.2 ps at the fast one. The reset bounds lie within 17.3 ps at the
slow corner (``bx_rst_n``) and 5.4 ps at the fast one, and the view is
always the pessimistic side there.

Derivative E's views were checked at 12.7 ns (``make views-check-e``), and
both pass every figure. The reset bound of ``s_axi_aresetn`` reads 11.099 ns
on the slow view against 11.101 ns flat, and that of the other resets
11.486 ns against 11.487 ns. With a rising table alone, as for the
steppings, the slow view read 11.065 ns there and failed the check by
35.2 ps (section 7.2). Every other figure agrees within 9 ps.

A copy of stepping A's slow view with the late clock-to-output arc of
``req_valid`` made 20 % slower fails the check at that pin and figure alone
(``make views-check-case``), and the unchanged view passes there. The
rewrite of the reset arcs stops the hand-off with a message, and leaves no
view, when a reset pin or its setup table is not found exactly once or a
line of the view is not understood. Stepping A's slow view rewrites to an
identical file, while a copy without the ``bx_rst_n`` pin and a copy with a
letter in a row of the ``s_axi_aresetn`` table each fail with their own
message (``make views-fix-case``). Derivative E's slow view rewrites from
its own tables to an identical file, and a copy of the tables without the
falling edge of ``s_axi_aresetn`` fails with its message. The typical corner and the scan shift
mode were not checked.

8 Stepping D
============

Stepping D is stepping B with one change of function, laid out anew in
stepping B's floorplan and signed off at 12.7 ns. Its pins, LEF abstract,
constraints, port budgets, clocks, resets and power grid equal stepping
B's, so a chip built for stepping B takes stepping D in the same place. Its
clock tree and its eight scan chains are its own. Its views are in
``build/handoff/d``.

The change is in the request words. An object that the trigger-object link
marks as having no z measurement (``z_lo`` above ``z_hi``, a calorimeter
object) gave an empty word for every vertex up to stepping B. In stepping D
it gives, for each found vertex, the rows of that vertex's whole window on
each layer, with ``narrowed`` at 0 (interface, section 4.6). A crossing
still gives 32 words at a latency of 120 cycles, but more of them carry rows
when such objects are present, so the readout behind the block receives
more requests per crossing.

Stepping D is a 12.7 ns part only and has no 12.0 ns sign-off.

9 Derivative E
==============

9.1 Use
-------

Derivative E is the block in a smaller outline, for a chip that gives it a
smaller slot. It has the function of stepping D (section 8) and the timing
of stepping B at 12.7 ns: the same clocks and resets (section 2), port
budgets (section 3) and scan mode (section 5). Its ports, their edges,
their groups and their layers are those of every stepping, met3 on the west
and east edges and met2 on the north and south edges. It is a layout of its
own, so a chip built for stepping B or D must take a new LEF abstract, with
the outline and pin places below.

The views of the derivative are in ``build/handoff/e``, in the form of
section 6: the routed database ``rrp.odb``, the layout ``rrp.gds``, the
abstract ``rrp.lef``, the timing views ``rrp_slow.lib``, ``rrp_typical.lib``
and ``rrp_fast.lib`` with their reset shares, the routed netlist ``rrp.v``,
the parasitics of the three corners, and the constraints ``rrp_func.sdc``
and ``rrp_shift.sdc`` at 12.7 ns. The folder has no ``12p0/`` and no
``eco/``, because the derivative is built by the flow and not by ECO. The
derivative is a 12.7 ns part only. The flow's routed timing of run 16 misses
12.0 ns by 0.209 ns, and it has no 12.0 ns sign-off.

9.2 Outline and pins
--------------------

The outline of run 16 is given below beside that of steppings A, B and D,
which share one.

====================  ====================  ====================
Figure                Steppings A, B, D     Derivative E
====================  ====================  ====================
Die width x height    2610.50 x 1550.40 um  2291.72 x 1362.72 um
Die area              4,047,319 um2         3,122,973 um2
====================  ====================  ====================

Each edge carries its pins in the free section between the macros, and
every section moved with the new macro places. The spans are given below,
in microns along the edge from the die's origin.

=====  ====  ===================  ===================  ==================================
Edge   Pins  Span, A, B and D     Span, E              Section in E
=====  ====  ===================  ===================  ==================================
West   144   468.2 to 1081.5      467.5 to 895.9       between the lane rows
East   67    470.2 to 1079.5      472.3 to 1330.4      high aligner's top to the corner
North  125   1045.8 to 1259.3     1820.0 to 2264.8     north-east corner beside the table
South  18    1055.5 to 2095.1     1047.2 to 1244.5     between lane 3 and the low aligner
=====  ====  ===================  ===================  ==================================

The west pins keep their place between the lane rows but end lower, because
the north lane row stands lower in the smaller core. The east pins now run
from the top of the high aligner SRAM to the north-east corner. The north
pins move from between lane 1 and the table to the free north-east corner,
and the south pins take the shorter section between lane 3 and the low
aligner SRAM.

9.3 Clocks, scan and power
--------------------------

Derivative E has a clock tree of its own, so the insertion delays of
section 2 do not hold for it. The mean clock arrival at the registers of
each clock, counted from the ``clk`` pin in the functional mode, is given
below in ns. It comes from the sign-off of the final layout
(``build/signoff/rrp_e/report.json`` of run 23). The shift mode gives the
same arrival on ``clk`` within 0.001 ns.

===========  ======  =======  ======
Clock        Slow    Typical  Fast
===========  ======  =======  ======
clk          3.604   2.001    1.336
bx_clk       1.304   0.728    0.491
clk_axi      3.622   1.993    1.331
===========  ======  =======  ======

Its skew over all registers is 0.318 ns, and the port registers deviate
from the mean by 0.163 ns at most. The ``clk`` pin stands in the north-east
corner, far from the lane registers at the west end, which sets most of
that skew (section 10.10 of the specification).

Its eight scan chains hold 1,056 flops each (8,448 in all, 109 of them the
spare flops of section 9.4). They are stitched on its own layout, so its
test patterns are its own.

The chip grid feeds the derivative at both ends of each of its seven met5
straps a supply, on the west and east edges. Its feed pins and IR drop are
given in section 4. Its timing views pass the hand-off view check with
rise and fall tables on the reset arcs (section 7.3).

9.4 Spare cells
---------------

Derivative E carries 109 spare clusters for later changes made in the metal
and via masks alone. They stand on a 100 um grid over the standard-cell
area, clear of the macro halos, the dout1 strips, the capture regions and
the channels under soft blockage: 85 in the central channel, 16 in the
north-east corner and 8 between lane 3 and the low aligner SRAM. Every free
site lies within 140 um of a cluster. Each cluster holds two inv_2, two
nand2_2, two nor2_2, two xor2_1, two xnor2_1, one a21oi_2, one o21ai_2, one
mux2_2, two buf_4, two diode_2, one sdfrtp_1 and the conb_1 that ties their
inputs (2,071 cells, 16,502 um2).

A later metal-only change may use any spare gate, buffer or diode by
cutting its inputs from the tie net and wiring new nets in met1 to met3,
and it may use a spare flop as a register of its logic. It must not add,
remove, resize or move a cell. Every spare is named with the prefix
``spare_``, its cluster, its cell and an index (for example
``spare_c017_xor2_1_0``), and the cluster places are listed in the spare
stage's record of the layout (``reports/5_spares.rpt``).

The spare flops are scan flops with asynchronous reset, clocked by ``clk``
from the tree, with D tied low and RESET_B tied high. They are stitched into
the eight chains like every other flop, so every chain of the derivative is
1,056 flops long, and a change that uses a spare flop keeps full scan. In
functional mode a spare flop holds 0 and drives only the scan input of the
next flop in its chain.

Stepping F, a change of function laid out anew in derivative E's
floorplan with the same spare grid, is described in section 10. Stepping
G, a new layout that takes stepping F's place, is described in section 11.

10 Stepping F
=============

Stepping F is derivative E with one change of function, laid out anew with
derivative E's settings and signed off at 12.7 ns (run 36). A turn's
winner is a vertex only when its window sum is greater than the crossing's
threshold, so ``THRESHOLD`` now gives the greatest window sum that does not
make a vertex (interface, section 4.3). Ports, registers, latency,
throughput, resets and port budgets are derivative E's.

Stepping F's outline, pins, pin order and power grid are derivative E's
(section 9), so a chip built for derivative E takes stepping F in the same
place. Its clock tree and its eight scan chains are its own, so the chip
balances its clock to stepping F's insertion delay, given with its skew in
its sign-off report.

The views are in ``build/handoff/f``, in the form of section 6 and without
``eco/``. They are written with derivative E's settings, so the reset arcs
carry both edges as for derivative E. ``make handoff`` compares the two
abstracts with ``scripts/compare_abstracts.py --drop-in`` and stops unless
they hold the same header, the same 356 pins in the same order and the
same obstruction, so a top can keep derivative E's LEF; the pins' antenna
figures are stepping F's own. The hand-off view check was not run on these
views in run 36.

11 Stepping G
=============

Stepping G has stepping F's function and gates the clock of each SRAM port
by that port's enable, which lowers the workload power from 104.5 to 90.3
mW over the whole run and from 107.1 to 98.0 mW over the sustained periods
(run 27). It is a new layout in derivative E's outline, signed off at 12.7
ns (run 26). Nothing changes at the ports: pins, pin order, port budgets,
registers, latency, throughput and resets are stepping F's, and the
outline, power grid, feed pins, macro places and spare grid are derivative
E's, so a chip built for derivative E or stepping F takes stepping G in the
same place. Its scan chains hold 1,056 flops each, in an order of their own.

The clock tree is new. The mean clock arrivals of its sign-off are given
below in ns, beside stepping F's.

===========  =============  ==============  =============
Clock        Slow, F / G    Typical, F / G  Fast, F / G
===========  =============  ==============  =============
clk          3.608 / 3.598  2.003 / 1.998   1.337 / 1.331
bx_clk       1.304 / 1.421  0.728 / 0.795   0.491 / 0.535
clk_axi      3.622 / 3.612  1.994 / 2.002   1.331 / 1.336
===========  =============  ==============  =============

``bx_clk`` reaches its registers 0.117 ns later at the slow corner than in
stepping F, and a top that balances its own ``bx_clk`` tree against the
block must take stepping G's figure. The skew over all registers is 0.288
ns and the port skew 0.178 ns, against 0.329 ns and 0.170 ns for stepping F.

The views are in ``build/handoff/g``, in the form of section 6. ``make
handoff`` compares stepping G's abstract with derivative E's by
``scripts/compare_abstracts.py --drop-in`` and stops unless they hold the
same header, the same 356 pins with the same shapes in the same order and
the same obstruction. The antenna figures of 310 pins differ, because they
follow stepping G's own wiring behind each pin, so a top may keep derivative
E's LEF for placement and routing but must take its antenna check from
stepping G's. The timing views pass the hand-off view check (``make
views-check-g``) at 12.7 ns, with 665 port figures at each of the slow and
fast corners and no failure.

