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
pin. Table 1 of ``doc/integration_tables.rst`` gives it for the registers
clocked by ``clk``, for the 14 SRAM clock pins and for the port registers
on ``clk`` of each stepping at each corner, with the spread (skew) within
each group, in ns, from the functional clock reports of the final layouts
of run 40. The mean arrival at the registers at the slow corner is 3.614
ns for steppings A and B, 3.450 ns for D, 3.845 ns for derivative E, 3.834
ns for F and 4.037 ns for G. The figures do not depend on the period, so
they hold for stepping B at 12.7 ns and at 12.0 ns. The figures through the
SRAM clock pins rest on the SRAMs' typical-only views, and are estimates.

An accept on ``bx_clk`` must precede the first candidate word of its
crossing by 8 to 180 cycles of ``clk``. After a reset of the core or of the
bunch-crossing domain the block pairs accepts with crossings again only after
192 cycles with neither, so the chip should leave such a gap in the traffic
after a reset.

3 Port timing
=============

Each port goes straight to or from a register beside its pin. The request
flags and the ``s_axi`` ready, valid and response outputs also pass an AND
gate, which clears them as soon as their reset pin falls. ``s_axi_phase``
passes an OR gate, which sets it to 1 as soon as ``rst_n`` and
``s_axi_aresetn`` are both low. The chip may use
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
9 mW for each of the seven SRAM macros. The drops and the workload power of
each configuration's sign-off in run 40 are given below.

================  ===========  ========  ========
Stepping          Workload     VDD       VSS
================  ===========  ========  ========
A, 13.2 ns        102.7 mW     0.871 %   0.644 %
B, 12.7 ns        104.2 mW     0.883 %   0.653 %
B, 12.0 ns        106.6 mW     0.902 %   0.665 %
D, 12.7 ns        103.1 mW     0.875 %   0.649 %
E, 12.7 ns        105.0 mW     0.755 %   0.791 %
F, 12.7 ns        104.5 mW     0.755 %   0.788 %
G, 12.7 ns        89.9 mW      0.643 %   0.674 %
================  ===========  ========  ========

Every workload power figure is the sign-off command's average over the whole
workload run of the testbench, 2,777 edges of ``clk``, of which about 1,186
are reset, lane clear, configuration and drain. Over whole sustained
periods (edges 866 to 2,305, fifteen crossings at one every 96 cycles) the
block takes more, as given below for steppings F and G from run 40. A chip
that keeps the block busy should budget the sustained figure.

================  ===========  ===========
Stepping          Whole run    Sustained
================  ===========  ===========
F, 12.7 ns        104.5 mW     107.2 mW
G, 12.7 ns        89.9 mW      97.7 mW
================  ===========  ===========

The chip grid's own drop to the feed points adds to the block's and must
be budgeted at the chip level. Power and IR drop
rest on the SRAMs' typical-only views and are estimates.

5 Test
======

Full scan uses eight chains of 1,043 or 1,044 flops (8,346 in all) in
steppings A, B and D, and eight chains of 1,056 or 1,057 (8,455 in all) in
derivative E and steppings F and G (section 9.3).
``scan_mode`` is held at 1 for all of test, and ``scan_en`` selects shift.
In ``scan_mode`` every flop is clocked by ``clk`` and every reset comes
straight from its pin.

6 Hand-off views
================

``make handoff`` builds the views of each stepping into a folder of its own,
``build/handoff/a`` (13.2 ns), ``build/handoff/b`` (12.7 ns and 12.0 ns),
``build/handoff/d`` (12.7 ns), ``build/handoff/e`` (12.7 ns),
``build/handoff/f`` (12.7 ns) and ``build/handoff/g`` (12.7 ns), as listed
below.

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
rrp_slow_reset_tables.txt    derivative E, steppings F, G: the same share on each edge at each input transition,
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
and at 12.0 ns, D, derivative E, F and G at 12.7 ns).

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
output figures are up to 0.35 ns better (AXI outputs at the slow corner),
so the view is pessimistic there by that much.

Both core clocks reach the view's single clock pin, so the top also times
each arc against the clock that the port's registers do not use (the AXI
inputs captured on ``clk`` read -6.18 ns at the slow corner of stepping A).
Only the clock pairs that the flat block has are judged. At the chip,
``clk`` and ``clk_axi`` must be kept apart on the ``s_axi_*`` ports, while
in stepping D ``scan_in[2]`` and ``scan_out[3]`` are timed from ``clk`` to
``clk_axi`` and back, since its scan chain 2 starts and its scan chain 3
ends at an AXI register. In steppings A and B ``scan_in[2]`` and
``scan_in[3]`` are timed from ``clk`` to ``bx_clk``, since their scan
chains 2 and 3 start at accept queue entries (section 7.3).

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
without a port driver. Every row of its table is the same, because the bound
does not depend on the clock, and the value grows with the input transition
as the written table did (by 0.23 ns at 0.5 ns for ``rst_n`` at stepping A's
slow corner). The shares are kept beside each view, with the worst end, in
``rrp_slow_resets.txt`` and so on. They are given in table 2 of
``doc/integration_tables.rst`` in ns at zero input transition (run 41). They
do not depend on the period, so stepping B's equal stepping A's, and each
other stepping has a layout of its own and shares of its own.

A table taken from the model's rising arc holds only where the bound's worst
end is reached by the rising edge and the port's wire is short. The first
is not true of ``s_axi_aresetn`` in derivative E, whose worst end (the
scan-mode reset bypass) is reached by the falling edge. Derivative E's arcs
therefore carry a rise and a fall table, each timed on its own edge at each
input transition of the table (``RESET_ARC_SLEWS`` in its settings), and so
do those of steppings F and G, which take its settings. Table 2 gives the
worse of the two edges.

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

Table 3 of ``doc/integration_tables.rst`` gives the results of the hand-off
view check of every stepping at both corners (``make views-check`` in run
41), as the worst slack of each port group in ns, flat and view. The group
of others holds every remaining port but the clocks. The checks judge 665
port figures at each corner, and 663 for steppings A and B, whose
``scan_in[2]`` and ``scan_in[3]`` have no hold check to ``bx_clk``.

The views of steppings D, E, F and G pass every figure at both corners.
Every port figure lies within 9.9 ps of the flat block at the slow corner
and within 2.9 ps at the fast one, and every reset bound within 11.5 ps
and 3.1 ps.

The views of steppings A and B (at 12.7 ns and at 12.0 ns) each miss
three figures at both corners. These are the input setup slack of
``scan_in[2]`` and of ``scan_in[3]`` from ``clk`` to ``bx_clk`` and the
same figure of their group. The view's slack is larger than the flat
block's by 1.25 ns at the slow corner and by 0.47 ns at the fast one, so
the view is optimistic there. The flat paths run from ``scan_in[2]`` and
``scan_in[3]`` to the scan inputs of ``u_accept_queue.entry[3][0]`` and
``u_accept_queue.entry[3][1]``, which are registers on ``bx_clk``. The
functional constraints bound the paths from ``clk`` to ``bx_clk`` with
``set_max_delay -ignore_clock_latency``. A view's setup arc is counted
from the view's clock pin, so it already credits the block's own
``bx_clk`` insertion delay. The flat block gets no such credit under that
bound, and at the top the bound cannot take it back out of the arc, so the
view's figure exceeds the flat one by about that delay. Only a port that
is captured on ``bx_clk`` while timed from ``clk`` shows the error, and in
the scan stitching of steppings A and B two chains start at accept queue
entries. In functional mode ``scan_en`` is 0 and these paths carry no
data, and in shift mode the ``bx_clk`` registers are clocked by ``clk``.
The miss is not mended. Every other figure of A and B lies within 9.8 ps
of the flat block at the slow corner and within 2.7 ps at the fast one,
and every reset bound within 16.0 ps and 4.9 ps.

A copy of stepping A's slow view with the late clock-to-output arc of
``req_valid`` made 20 % slower fails the check at that pin and figure, in
addition to the three misses above (``make views-check-case``), and the
unchanged view passes there. The rewrite of the reset arcs stops the
hand-off with a message, and leaves no view, when a reset pin or its setup
table is not found exactly once or a line of the view is not understood.
Stepping A's slow view rewrites to an identical file, while a copy without
the ``bx_rst_n`` pin and a copy with a letter in a row of the
``s_axi_aresetn`` table each fail with their own message (``make
views-fix-case``). Derivative E's slow view rewrites from its own tables to
an identical file, and a copy of the tables without the falling edge of
``s_axi_aresetn`` fails with its message. The typical corner and the scan
shift mode were not checked.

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

Derivative E has a clock tree of its own (table 1 of
``doc/integration_tables.rst``). The mean clock arrival at the registers of
each clock, counted from the ``clk`` pin in the functional mode, is given
below in ns. It comes from the functional clock reports of the final
layout in run 40 (``reports/clocks_final_CORNER_func.rpt``).

===========  ======  =======  ======
Clock        Slow    Typical  Fast
===========  ======  =======  ======
clk          3.845   2.116    1.411
bx_clk       1.351   0.752    0.509
clk_axi      3.893   2.126    1.417
===========  ======  =======  ======

The sign-off of run 40 gives a skew over all registers of 0.277 ns and a
port skew of 0.169 ns. The ``clk`` pin stands in the north-east corner, far
from the lane registers at the west end (section 10.10 of the
specification).

Its eight scan chains hold 1,056 or 1,057 flops each (8,455 in all, 109 of
them the spare flops of section 9.4). They are stitched on its own layout,
so its test patterns are its own.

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
1,056 or 1,057 flops long, and a change that uses a spare flop keeps full
scan. In functional mode a spare flop holds 0 and drives only the scan input
of the next flop in its chain.

Stepping F, a change of function laid out anew in derivative E's
floorplan with the same spare grid, is described in section 10. Stepping
G, a new layout that takes stepping F's place, is described in section 11.

10 Stepping F
=============

Stepping F is derivative E with one change of function, laid out anew with
derivative E's settings and signed off at 12.7 ns (run 40). A turn's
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
figures are stepping F's own. The timing views pass the hand-off view check
(``make views-check-f``) at both corners (section 7.3).

11 Stepping G
=============

Stepping G has stepping F's function and gates the clock of each SRAM port
by that port's enable, which lowers the workload power from 104.5 to 89.9
mW over the whole run and from 107.2 to 97.7 mW over the sustained periods
(run 40). It is a new layout in derivative E's outline, signed off at 12.7
ns (run 40). Nothing changes at the ports: pins, pin order, port budgets,
registers, latency, throughput and resets are stepping F's, and the
outline, power grid, feed pins, macro places and spare grid are derivative
E's, so a chip built for derivative E or stepping F takes stepping G in the
same place. Its scan chains hold 1,056 or 1,057 flops each, in an order of
their own.

The clock tree is new. The mean clock arrivals of its final layout (run 40
reports, functional mode) are given below in ns, beside stepping F's.

===========  =============  ==============  =============
Clock        Slow, F / G    Typical, F / G  Fast, F / G
===========  =============  ==============  =============
clk          3.834 / 4.037  2.104 / 2.217   1.401 / 1.477
bx_clk       1.227 / 1.472  0.682 / 0.816   0.461 / 0.547
clk_axi      3.854 / 4.052  2.096 / 2.208   1.393 / 1.469
===========  =============  ==============  =============

``clk`` reaches stepping G's registers 0.203 ns later at the slow corner
than stepping F's, and a top that balances its own ``clk`` tree against the
block must take stepping G's figure. The sign-off gives a skew over all
registers of 0.242 ns and a port skew of 0.152 ns, against 0.381 ns and
0.213 ns for stepping F (run 40).

The views are in ``build/handoff/g``, in the form of section 6. ``make
handoff`` compares stepping G's abstract with derivative E's by
``scripts/compare_abstracts.py --drop-in`` and stops unless they hold the
same header, the same 356 pins with the same shapes in the same order and
the same obstruction. The antenna figures of 293 pins differ (run 40 views),
because they follow stepping G's own wiring behind each pin, so a top may
keep derivative E's LEF for placement and routing but must take its antenna
check from stepping G's. The timing views pass the hand-off view check
(``make views-check-g``) at both corners (section 7.3).

