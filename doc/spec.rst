.. =============================================================================
.. spec.rst : region request pruner specification and plan
.. =============================================================================

==========================================
Region request pruner: specification
==========================================

1 Design
========

The region request pruner (``rrp``) is one partition of the Level-1
readout-request ASIC. For each accepted bunch crossing it takes up to 192
coarse track candidates on four lanes, fills one z histogram per lane, sums
the lanes into 128 z bins and finds up to four primary vertices as the
largest 5-bin window sums. This is the hit-histogram method of
"Development of algorithms for real time track selection in the TOTEM
experiment", section 3.2 "Histogram of the hits". Each vertex window is then
intersected with each of up to eight trigger objects, and each of the 32
object-vertex pairs is projected onto module rows of four barrel layers. The
32 request words leave at a fixed latency of 120 cycles.

The block is built flat in sky130hd with about 35,000 standard cells and
seven SRAM macros. At 128 bins synthesis gives 27,183 cells and the routed
layout holds 38,555 without taps and fill (run 06). The specification's
size bar of 70,000 cells is a ceiling at twice the estimate, because
synthesis settings alone can move the count by half. Stepping A signs off at 13.2 ns (75.8 MHz). Stepping B
signs off at 12.7 ns (78.7 MHz) from the frozen stepping A database by timing
ECO alone, so the RTL and the floorplan aim at 12.7 ns from the first run.
The same stepping B database also signs off at 12.0 ns (83.3 MHz), as the
12.0 ns grade.
Stepping D is stepping B with one change of function, for trigger objects
without a z measurement, laid out in stepping B's floorplan and signed off
at 12.7 ns (section 9).
Derivative E is a new layout of stepping D's function in a smaller outline,
signed off at 12.7 ns (section 10).
Ports, data formats, registers and the behaviour at the ports are given in
the interface document, "Region request pruner: interface".

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks and their sign-off values are given below.

===========  ===================================  ==========  ==========  =====  =====
Clock        Source                               Stepping A  Stepping B  Setup  Hold
===========  ===================================  ==========  ==========  =====  =====
clk          port clk                             13.2 ns     12.7 ns     0.35   0.05
clk_axi      output of the AXI clock gate         26.4 ns     25.4 ns     0.70   0.05
bx_clk       port bx_clk                          24.95 ns    24.95 ns    0.35   0.05
clk, shift   port clk                             40 ns       40 ns       0.35   0.05
===========  ===================================  ==========  ==========  =====  =====

``clk_axi`` is ``clk`` passed by an integrated clock gate (sdlclkp, behind
``rrp_clock_gate``) whose enable is the toggle register ``axi_phase``. It
rises on every second rising edge of ``clk`` and is a generated clock with
edges 1, 2 and 5 of ``clk``. Paths between ``clk`` and ``clk_axi`` are
ordinary synchronous paths. ``axi_phase`` drives ``s_axi_phase``. It is
held at 1 only while ``rst_n`` and ``s_axi_aresetn`` are both low, so
``clk_axi`` keeps its rate through a core reset alone, and runs with ``clk``
during a joint reset so that the register interface takes its synchronous
reset before the core leaves reset.

``bx_clk`` is asynchronous to ``clk``. Only the accept strobe and crossing
number cross, through an 8-entry queue with Gray-coded pointers and
two-stage synchronizers. The crossing paths are bounded by a maximum delay
of one ``clk`` period in the constraints.

2.2 Resets
----------

Each domain has a reset synchronizer (``rrp_reset_sync``) with two outputs.
The first comes from two stages that the pin clears at once and that are
released two edges after it, so a pulse of any width is seen. The second is
taken from the first through two more stages, so it is asserted and released
on a clock edge two edges later. Every register of the domain takes the
second output, through its asynchronous reset pin or as a synchronous
reset, so no reset changes the data or enable input of a register that keeps
running between two edges of its clock. The reset reach check
(``scripts/check_reset_reach.tcl``) traces this on every layout. The first
output only clears the accept queue's synchronizer of the bx reset on
``clk``. The port outputs that a reset forces at once (the request flags and
the ``s_axi`` ready, valid and response outputs, cleared through an AND
gate, and ``s_axi_phase``, set through an OR gate) take the same stage
without the scan bypass, so that no path runs from a reset pin to an output
without a register in shift mode.

The accept queue carries each side's reset into the other side through a
synchronizer that the reset clears at once, followed by a second
synchronizer, so that the logic sees the reset only on its own clock edge.
The core reads the bx reset from the pin's first stage, so it stops reading
the queue and drops first words (rule 1 of the interface) two clk edges
later, before the bx side clears the queue on its clocked reset. The read
side runs again only once the bx side runs again, which the bx side's
running state, synchronized back to ``clk``, shows after either reset.
The core reset does not clear that echo. After a core reset the read side
waits until the echo has been seen at 0 and then at 1, so it runs again
only after the bx side has cleared for this reset, whatever the width of
the pulse. An overflow toggle or pointer clear from a reset therefore never
reaches a running read side. This order holds while a ``clk`` period is shorter than
the ``bx_clk`` period.

2.3 Modes
---------

There are two modes. In ``func`` ``scan_mode`` and ``scan_en`` are 0. In
``shift`` ``scan_mode`` is held at 1, ``clk`` runs at 25 MHz and ``scan_en``
is timed as an input so that its buffer tree is timed. ``scan_mode`` opens
the AXI clock gate, moves the ``bx_clk`` registers onto ``clk`` through
``rrp_clock_mux``, and bypasses every reset synchronizer, so every flop
shifts on ``clk``. Full scan uses eight chains balanced within one flop and
stitched by location. Clock gates have their SCE pin on ``scan_en``.

3 Units and schedule
====================

3.1 Units
---------

The units are listed below in data-flow order, one module per file.

=========================  ======================  ==================================================
Unit                       Module                  Function
=========================  ======================  ==================================================
candidate intake           rrp_intake              pin registers, framing, dropped-word count
crossing sequencer         rrp_sequencer           decisions at the first word, schedule, clear
accept queue               rrp_accept_queue        bx_clk capture, 8-entry Gray queue into clk
histogram fill (4 copies)  rrp_fill                bin and eta cut, read-modify-write of a lane SRAM
merge and window           rrp_merge               lockstep read and clear, bin sums, window sums
peak finder                rrp_peak                four vertices, two cycles an iteration
object store               rrp_object_store        eight objects, double-buffered, table lookups
range narrowing            rrp_narrow              32 pairs, one a cycle
request aligner            rrp_aligner             two SRAMs, release at the fixed latency
register interface         rrp_regs                AXI4-Lite slave, configuration, counters, table
=========================  ======================  ==================================================

3.2 Schedule
------------

Cycle c of a crossing is the clock period after edge c, where edge 0 samples
its first word at the pins. The schedule below is the same for every
processed crossing.

===============================================================  ==========
Step                                                             Cycles
===============================================================  ==========
first word in the pin registers, decision, accept popped         0
configuration copied                                             edge 1
candidate words in the pin registers                             0 to 47
lane hits in the fill units                                      1 to 48
last fill write presented to the lane SRAM                       52 at most
merge start                                                      52
merge reads word w of the four pages, clears it one cycle later  53 to 85
window sums valid                                                89
peak search, four iterations of two cycles                       90 to 97
object window                                                    0 to 55
object offsets complete                                          91 at most
pair start                                                       92
pair k written to the aligner                                    110 + k at most
request word k at the outputs                                    edge 120 + k
next first word                                                  edge 96 at the earliest
===============================================================  ==========

The fill and the merge of the previous crossing never share a cycle, because
the merge ends at cycle 85 and the next fill starts at cycle 97. The merge
reads word w on port 1 and writes zero to it on port 0 one cycle later, so
no address is read and written in one cycle.

3.3 Unit interfaces
-------------------

The signals between units follow rtl/rrp.v. Their timing is given below,
in cycles of the crossing that they serve.

=======================================  ===================================================================
Signal                                   Timing and meaning
=======================================  ===================================================================
pin_cand_*, pin_obj_*                    The port values sampled at edge c, held in cycle c.
take_word, take_page                     Combinational in cycle c. 1 when the pin word belongs to the frame
                                         of a processed crossing, with that crossing's slot.
object_window                            Combinational in cycle c. 1 in cycles 0 to 55 of a processed
                                         crossing, with the slot on take_page.
hit_valid, hit_data, hit_page            The pin word of cycle c, gated by take_word, held in cycle c + 1.
crossing_eta_min, _max, _threshold       Copied at edge 1 of a processed crossing, held until the next one.
clear_enable, clear_address              One lane word cleared a cycle after a core reset.
merge_start, merge_page                  Pulse in cycle 52. merge_page holds until cycle 96.
merge_read, merge_read_address           Presented to port 1 of every lane SRAM in cycle m. The fill
                                         returns the word on merge_read_data in cycle m + 2.
merge_clear, merge_clear_address         Zero written to that word on port 0 in cycle m.
windows_valid, window_sums               Pulse in cycle 89. Window b on bits 13 b + 12 to 13 b, stable
                                         until the next merge start.
vertex_found, vertex_bin                 Cleared after the peak start. Vertex i is final from cycle 92 + 2 i
                                         until the next peak start. Bin of vertex i on bits 7 i + 6 to 7 i.
pair_start, pair_slot, pair_number       Pulse in cycle 92, slot and number held through cycle 100.
object_index, object_slot to object_*    Read port of the object store, combinational in the same cycle.
                                         Offsets of layer l: bits 32 l + 15 to 32 l hold the least offset
                                         at eta_lo, bits 32 l + 31 to 32 l + 16 the greatest at eta_hi.
result_valid, result_address, _data      Pair k at address {slot, k}, in cycle 110 + k at the latest.
table_request ... table_done             One table access on port 0 of the table SRAM, done when
                                         table_done is 1, with table_rdata for a read.
event_*                                  One-cycle pulse for each counted event.
=======================================  ===================================================================

3.4 Pipelines
-------------

The histogram fill reads a lane word on port 1 and writes the whole updated
word on port 0. Read data is captured in a register beside the macro after
the falling edge, and the saturating add follows in the next cycle. A read
whose word (page and word address) is written in the same cycle or is still
in flight takes the youngest in-flight word instead of the SRAM data, so no
read data is used from a cycle in which its address was written.

Each peak-search iteration is two register stages with no multicycle
exception. The first stage reduces groups of eight eligible windows to
sixteen group maxima with their index. The second reduces those to one,
compares it with the threshold and sets the mask over the winner and four
windows on each side, built from the one-hot winner.

The bin sums are 11 bits wide, as 4 x 255 = 1020 needs only 10. Bit 10 is
zero by construction and synthesis removes it. The window sums are 13 bits
wide (5 x 1020 = 5100).

4 Memories
==========

The seven macros are the kit's 1rw1r OpenRAM SRAMs, all clocked by ``clk``
and each behind a wrapper.

==================  =================================  =================================  ===================
Role                Macro                              Port 0 (read-write)                Port 1 (read)
==================  =================================  =================================  ===================
lane 0 to 3         sky130_sram_1kbyte_1rw1r_32x256_8  fill write, merge and reset clear  fill and merge read
layer-offset table  sky130_sram_2kbyte_1rw1r_32x512_8  AXI access, offset lookups         offset lookups
aligner low, high   sky130_sram_1kbyte_1rw1r_32x256_8  pair writes                        release reads
==================  =================================  =================================  ===================

A lane SRAM holds eight crossing pages of 32 words. Word w of page p is at
address ``{p, w}`` and holds the counts of bins 4 w to 4 w + 3, bin 4 w + j in
byte j. The aligner SRAMs hold word k of slot s at address ``{s, k}``, bits
31:0 in the low and 63:32 in the high macro. These macros have typical
Liberty only, so figures that rest on their timing carry a 10 % derate and
are estimates.

5 Floorplan and power
=====================

5.1 Outline
-----------

The core area is the standard-cell area after scan replacement plus the
macro area, divided by the starting utilization of 46 %. The core is 1.7
times as wide, west to east, as it is high. The figures of run 01 are given
below.

=====================================  ==========================================
Quantity                               Value
=====================================  ==========================================
Cells after scan replacement           373,731 um2
Macros (six 1 kB, one 2 kB)            1,428,814 um2
Core area, (373,731 + 1,428,814)/0.46  3,916,033 um2 (rounded to rows and sites)
Core width x height                    2580.14 x 1517.76 um
Die width x height                     2610.50 x 1550.40 um
=====================================  ==========================================

The starting utilization counts cells and macros over the core at
initialization, before taps. The placed figure with taps, repair buffers
and the clock tree is reported beside it by the floorplan check.

5.2 Macros and channels
-----------------------

Data flows west to east along a central channel. The kit's SRAMs carry
clk0, addr0[0], wmask0, din0, dout0 and addr1[7:4] on the bottom edge, and
dout1, addr1[0] and clk1 on the top edge, so every macro needs logic on two
opposite edges. The 1 kbyte SRAM also has addr0[7:1], csb0 and web0 on its
left edge and addr1[3:1] and csb1 on its right edge, all on met3. Each macro
is placed in R0 on the north side or MX on the south side, never turned by
90 degrees, so that its bottom edge faces the central channel and its met4
ring sides stay vertical under the met5 straps.

The four lane SRAMs stand at the west in two rows, which leaves a channel of
about 640 um for the fill logic and the merge adders. The table stands on
the north edge east of the lanes, behind a gap of 235 um that takes
the north pins, the register interface and the accept queue. The two
aligner SRAMs stand at the east, one on each edge, with the request output
registers between them. Channels between macros are at least 60 um wide.
Each macro is flush with the core edge, and a strip of at least 40 um with
rows along its dout1 edge holds the capture registers, which stand within
150 um of their pins because a dout pin may drive only 27.6 fF. The left
edge of each lane SRAM therefore faces the die's west edge, so the nets to
its left-edge pins run round the macro through the 15 um margin, up to
1.1 mm long, or cross it on met5. A net over the macro breaks the via4
antenna rule at the pin, and the final stage routes it again below met5
with a stronger driver (run 40).

5.3 Pins
--------

The candidates (101 pins) and objects (42 pins) are on the west edge, the
requests (67 pins) on the east edge, the AXI4-Lite port, ``s_axi_phase``,
the clocks, the resets and the crossing signals on the north edge, and the
scan pins on the south edge. Pins are grouped by lane in the free middle
section of each edge.

5.4 Power grid
--------------

The supplies are VDD and VSS. The standard-cell rails are on met1, with met4
straps vertical and met5 straps horizontal, each 5 um wide at a pitch of
190 um. The met4 straps stop at the macro halos, because the SRAMs obstruct
met4 over 97 % of their area. The met5 straps run over the whole core and
land on the vertical met4 sides of each SRAM ring. The block is fed at both
ends of every met5 strap, on the west and east edges.

The budget is 7 x 9 mW for the macros and about 40 mW of logic (estimate),
about 100 mW or 56 mA a rail at 1.8 V. A 5 um met5 strap at 190 um pitch
drops about 0.7 % of the supply, which leaves the rest of the 3 % limit
(54 mV) for met4, vias and rails. The first IR-drop run confirms or corrects
the strap plan.

6 Timing budgets
================

6.1 Ports
---------

Every port goes straight to or from a register beside its pin, and the
outputs that a reset forces at once (section 2.2) also pass one gate. The
time left inside the block at each clock is given below.

=====================  ===============  ===========  ===========  ===========
Interface              Outside          A, 13.2 ns   B, 12.7 ns   B, 12.0 ns
=====================  ===============  ===========  ===========  ===========
candidates, input      45 % of clk      7.26 ns      6.99 ns      6.60 ns
objects, input         50 % of clk      6.60 ns      6.35 ns      6.00 ns
requests, output       40 % of clk      7.92 ns      7.62 ns      7.20 ns
AXI4-Lite, both ways   50 % of clk_axi  13.20 ns     12.70 ns     12.00 ns
=====================  ===============  ===========  ===========  ===========

6.2 SRAM reads
--------------

The SRAMs give read data after the falling edge, so a read leaves half a
cycle. The 1 kB macros take 0.53 ns from the falling edge to data and the
2 kB table 0.58 ns (typical, with a 10 % derate). With 0.35 ns of
uncertainty, 6.35 - 0.53 - 0.35 = 5.47 ns remain at stepping B for the wire
and the setup of the capture register (5.42 ns for the table), and 5.12 ns
at 12.0 ns (5.07 ns for the table).

6.3 Margin for stepping B
-------------------------

Stepping B is closed by ECO rounds on the routed stepping A database, which
may resize, buffer or move standard cells on at most 4 % of the instances
and add no flop. Synthesis and every timing repair of stepping A therefore
work against 12.7 ns, a setup margin of 0.5 ns at 13.2 ns, and each run
record reports the slack at 12.7 ns beside the slack at 13.2 ns.

7 Stepping B
============

7.1 Timing ECO
--------------

Stepping B is made from the routed stepping A database (``build/pnr/final``)
by the ECO stage in ``eco/``, which works on a copy in ``build/eco`` and
leaves stepping A's build as it is. Its database is signed off at 12.7 ns,
and the same database is signed off at 12.0 ns as the 12.0 ns grade
(section 8). The rounds are therefore timed at 12.0 ns, the tighter of the
two clocks, and each round's record also gives the slow-corner functional
setup slack at 12.7 ns. Round 0 changes nothing, and the sign-off of both
configurations on stepping A's unchanged layout gives the work list of the
later rounds. A round is added only for a failing item or for a margin that
this document states. The edit scripts of the rounds are in ``eco/b``.

A round reads its start with the parasitics that the round before
extracted, runs its edit script, and then removes the fill, legalizes the
cells that the edits changed with every other cell locked, routes every net
of a changed cell again from incremental global routes, repairs antennas,
refills and checks the router's DRC. A round may only resize, buffer or move
standard cells. It adds no flop and touches no clock tree cell, macro, pin
or strap. Clock tree cells are held in place and size while the edits run,
and the round stops if any of them changed, if the register count changed,
or if an SRAM capture register lies more than 150 um from its dout pin. Each
round is then timed in four sessions, one for each corner and mode, each on
its own extraction, and the next round reads that extraction. A round
without an edit script copies its start unchanged.

7.2 Change bound
----------------

Every round records the instances that it added, removed, resized and
moved, against its start and against stepping A. The base of the 4 % bound
is every instance of the routed stepping A database except the macros, the
tap cells and the fill cells. The block holds no decap cells. The clock tree
buffers, the repair buffers and the antenna diodes are counted. The table
below gives the base of run 06.

==========================================  ========
Instances of stepping A (run 06)            Count
==========================================  ========
All instances                               325,041
Fill cells                                  253,863
Tap cells                                   32,616
Macros                                      7
Base of the bound                           38,555
Bound, 4 % of the base (rounded down)       1,542
==========================================  ========

Every round keeps a list of every stepping A instance that any round has
changed, and of every added instance, and the stage stops when that list
holds more than 1,542 names. An instance that is changed twice counts once,
and an instance that is changed back still counts. The record gives the
moved antenna diodes apart, because the sign-off command's frozen figure of
moved cells does not count them.

7.3 What is frozen
------------------

Both sign-off configurations of stepping B (``signoff/rrp_b.toml`` at
12.7 ns and ``signoff/rrp_c.toml`` at 12.0 ns) hold the ports, the logic,
the clock tree, the pins, their order and the outline to stepping A's routed
DEF. Placement is not held, because a round may move standard cells. The
macro places and orientations, the power grid, the keep-outs and the rows
are held by the project's floorplan check, which is run on stepping B's
routed layout against the same targets as stepping A's. Every round's
netlist is proved equivalent to the RTL.

8 The 12.0 ns grade
===================

The 12.0 ns grade runs stepping B's database with the core clock at 12.0 ns
(83.3 MHz) and clk_axi at 24.0 ns, with the same port percentages, the same
40 ns shift clock, the same latency of 120 cycles and one crossing every 96
cycles. It has no layout of its own. Its sign-off configuration keeps the
name ``rrp_c``, which its locked limits carry.

9 Stepping D
============

9.1 The change
--------------

Stepping D is stepping B with one change of function. It runs at the clocks
of stepping B in section 2.1 (12.7 ns on ``clk``, 25.4 ns on ``clk_axi`` and
40 ns in shift mode), with the same port percentages, and signs off at
12.7 ns.

An object whose z_lo is at most its z_hi is narrowed as in steppings A and B
(section 4.6 of the interface document). The trigger-object link marks an
object that carries no z measurement (a calorimeter object) with z_lo
greater than z_hi. Up to stepping B every pair of such an object is empty,
because the overlap ``[max(z_lo, window low), min(z_hi, window high)]`` is
then always empty. In stepping D, pair (v, o) of such an object takes the
whole window of vertex v. Its lo and hi are the window low and window high,
narrowed is 0, and the rows follow from the formulas of the interface
document as before. The pair is still empty when vertex v was not found or
object o was not stored. An object with z_lo equal to z_hi is an ordinary
range of one unit. Ports, fields, registers, the latency of 120 cycles, the
throughput of one crossing every 96 cycles and the reset behaviour are those
of stepping B.

In ``rrp_narrow`` the change is one comparison of the fetched ends,
``no_z = fetch_z_lo > fetch_z_hi``, which clears both cut selects
(``low_cut`` and ``high_cut``). The overlap is then the window, and narrowed
is 0. No flop, port or register field is added. The comparison lies in a
stage that had +1.518 ns of setup slack in stepping B's sign-off at 12.7 ns
(slow corner, ``fetch_z_hi`` to ``result_data[19]``) and +1.836 ns from
``fetch_z_lo``.

9.2 Layout
----------

The released RTL, model, testbench and cases stay as they are, so that
steppings A and B rebuild unchanged. Stepping D's sources are five patches
in ``eco/d`` (``rrp_narrow.v.patch``, ``rrp_model.py.patch``,
``gen_cases.py.patch``, ``rrp_tb.sv.patch`` and ``test_model.py.patch``),
which make applies without fuzz to a copy of the sources in
``build/eco_d/src``. A patch that does not apply exactly stops the build.
The copy's generator writes every case again from the patched model into
``build/eco_d/cases``, where the patched testbench reads them, and
``tests/cases`` keeps the released cases. The copy's RTL is synthesized as
it stands (``build/eco_d/syn/rrp.synth.v``), and that netlist is the
reference of the proofs and of the sign-off.

Stepping D is laid out from that netlist in ``build/pnr_d`` by stepping A's
stages and settings, with stepping A's frozen outline, macro places, grid
and pins, and with the clock at 12.7 ns in every stage
(``tools/stepping_d.mk``). Its clock tree and its eight scan chains are its
own. Its functional ECO on stepping B's database (``eco/d/round_1.tcl``)
names cells and nets of stepping B's netlist of release 1.7, so it runs at
commit 3a0744c and is not built. The figures of run 36 are given in section
9.3.

9.3 What is held and proved
---------------------------

The sign-off configuration of stepping D (``signoff/rrp_d.toml``) has the
limits of stepping B. Its design is the patched RTL copy, its reference
netlist the synthesis of that copy, and its testbench the patched one with
the copy's cases. It holds the ports, the pins, their order and the outline
to stepping B's routed DEF, since both come from the same floorplan scripts.
The macro places, the power grid, the keep-outs and the rows are held by the
project's floorplan check, as for stepping B.

The placed and routed netlists are proved equivalent to the patched RTL
(``make equiv-d``). Two negative proofs (``make negative-proofs``) show that
the change is present. The first compares stepping B's netlist with the
patched RTL, and the second stepping D's netlist with the released RTL. In
each, registers are paired by name and every compare point is decided on
its own. The checker cannot trace such a difference from reset through the
histogram, so it leaves the proof as a whole undecided, and the check reads
the points instead. A negative proof passes only when points differ, none
is left undecided, and every point that differs is one of the empty, phi
and row bits of ``u_narrow.result_data``. Any other outcome fails. ``make
negative-proof-cases`` shows the check failing on a proof that passes
(stepping D's netlist against the patched RTL), on stepping D's netlist with
``u_peak.mask[61]`` made to hold its value, which gives points outside the
result register, and on a netlist that is missing.

Each of the two proofs ends with 46 points that differ and none undecided,
which are bits 0 to 39 (rows), 41 to 45 (phi) and 46 (empty) of
``u_narrow.result_data``. Bit 40 (narrowed) does not differ, because it is 0
for an object without z in both steppings.

In run 36 the sign-off command passed stepping D (SIGNOFF PASS of
``rrp_d`` with ``--record``), with a setup slack of +0.725 ns and a hold
slack of +0.077 ns at 12.7 ns, 42,066 placed cells and a power of
104.6 mW. Its starting utilization is 46.0 %. The project's own checks
passed on stepping D's layout: the scan shift simulation through its eight
chains of 1,043 and 1,044 flops, the four-state reset simulation of the
netlist, the SRAM input check, the reset reach check and the floorplan
check.

10 Derivative E
===============

10.1 Purpose
------------

Derivative E is a smaller layout of the block, for a chip that gives it a
smaller slot. It has the function of stepping D (section 9.1) and the
clocks, port budgets, latency and throughput of stepping B (sections 2.1,
6.1 and 6.2), and it signs off at 12.7 ns. It is a new implementation, not
an ECO. The flow runs the released stage scripts on stepping D's
synthesized netlist (``build/eco_d/syn/rrp.synth.v``) into ``build/pnr_e``,
and every stage times it at 12.7 ns. Its settings file,
``flow/settings_e.tcl``, reads the released settings and changes three of
them, which are given below.

=======================  ==========  =========  ==========================================
Setting                  Released    E          Meaning
=======================  ==========  =========  ==========================================
CORE_UTILIZATION         0.46        0.60       starting utilization of the outline
FLOORPLAN_ARRANGEMENT    released    compact    macro arrangement of section 10.3
TABLE_GAP                235.0       90.0       lane 1 to table, edge to edge, in um
=======================  ==========  =========  ==========================================

The file also holds the derivative's own spare settings (section 10.9),
repair modes (section 10.10) and reset-arc input transitions for its timing
views. Steppings A, B and D and the 12.0 ns grade build from their own
settings, and their layouts do not change.

10.2 Outline
------------

The outline is derived as in section 5.1, at a starting utilization of
60 %, with the same ratio of 1.7 between width and height and the same die
margins. The figures of run 16 are given below.

=====================================  ==========================================
Quantity                               Value
=====================================  ==========================================
Cells after scan replacement           373,919 um2
Macros (six 1 kB, one 2 kB)            1,428,814 um2
Core area, (373,919 + 1,428,814)/0.60  3,007,790 um2 (rounded to rows and sites)
Core rows                              489 rows of 2.72 um
Core width x height                    2261.36 x 1330.08 um (ratio 1.7002)
Die margin, west and east              15.18 um
Die margin, south and north            16.32 um
Die width x height                     2291.72 x 1362.72 um
Die area                               3,122,973 um2
Starting utilization                   0.5994
=====================================  ==========================================

The die is 22.8 % smaller than stepping A's (4,047,319 um2). The
specification's die-area goal for the derivative is 3,090,000 to
3,150,000 um2. At these margins only cores of 487 to 491 rows meet it, and
the same rows give a starting utilization of 0.594 to 0.606. That band is
the derivative's one utilization target, and the floorplan check holds it
(section 10.7).

10.3 Macros and channels
------------------------

The released arrangement does not fit the smaller core. Its north row (two
lanes, the table and the low aligner SRAM) holds 2,123 um of macros, which
leaves under 50 um for three channels that must each be at least 60 um
wide. The table therefore stands alone in the north row beside lanes 0 and
1, all three in R0. Lanes 2 and 3 and both aligner SRAMs form the south
row, all four in MX, with the high aligner SRAM flush with the east core
edge. The north-east corner above the aligner SRAMs is left free for the
request output registers and the north pins. Orientations and strips follow
section 5.2, and no macro is turned by 90 degrees. The places of run 16 are
given below in microns.

===============================  ======  ========  ========  ========  ========
Instance                         Orient  x min     y min     x max     y max
===============================  ======  ========  ========  ========  ========
g_lane[0].u_fill.u_sram.u_macro  R0      15.180    907.400   494.960   1304.900
g_lane[1].u_fill.u_sram.u_macro  R0      555.220   907.400   1035.000  1304.900
u_objects.u_table.u_macro        R0      1125.160  888.360   1808.260  1304.900
g_lane[2].u_fill.u_sram.u_macro  MX      15.180    58.700    494.960   456.200
g_lane[3].u_fill.u_sram.u_macro  MX      555.220   58.700    1035.000  456.200
u_aligner.u_sram_low.u_macro     MX      1256.720  58.700    1736.500  456.200
u_aligner.u_sram_high.u_macro    MX      1796.760  58.700    2276.540  456.200
===============================  ======  ========  ========  ========  ========

Lane 0, lane 2 and the high aligner SRAM are flush with the north-west,
south-west and south-east core corners. Nothing stands at the north-east
corner. The channels and strips that result are given below, edge to edge.

=====================================  ========
Space                                  Width
=====================================  ========
Central channel under the lanes        451.20 um
Central channel under the table        432.16 um
Between side-by-side lane SRAMs        60.26 um
Between lane 1 and the table           90.16 um
Between lane 3 and the low aligner     221.72 um
Between the aligner SRAMs              60.26 um
North-east corner, free width          468.28 um
North dout1 strip                      41.50 um
South dout1 strip                      42.38 um
=====================================  ========

Soft blockages cover the channels between side-by-side lane SRAMs, the
channel between lane 1 and the table and the channel between the aligner
SRAMs. The space between lane 3 and the low aligner holds the south pins
and is not blocked. The central channel is narrower than stepping A's
(about 640 um), so the merge and peak logic is denser. The congestion map
of run 16 (``make pnr-e-congestion``) is drawn from a global route of the
clock-tree database. Outside the macros and their halos its median gcell of
6.9 um reads 59 %, the 90th percentile 82 % and the 99th 95 %. The 240 capture registers stand at most 80.3 um
from their dout pins at detailed placement, against the 150 um of section
5.2.

10.4 Power grid
---------------

The grid has the structure of section 5.4. The met4 straps run in VDD and
VSS pairs, each two 5 um straps 10 um apart (20 um in all), every 190 um.
The regular pairs are lined up on the first channel between side-by-side
macros, the one between lanes 0 and 1, and a channel that they miss gets a
pair of its own. Each net has seven met5 straps instead of eight, fed at
both ends on the west and east die edges (14 feed pins a net, against 16),
and 31 met4 straps (30 in stepping A).

A met4 pair that straddles a halo edge stops at the halo with part of its
width beside the macro's pins, and a pair just outside a halo leaves a slot
too narrow to route. Every pair must therefore stand wholly under a macro's
halo or at least 10 um clear of it (``STRAP_HALO_CLEARANCE``). This rule
sets the gap between lane 1 and the table. With a gap of 60 um the pair at
1085.09 um would straddle the table's halo edge in front of its addr0, csb0
and web0 pins. A narrow slot between a pair and the table's west edge is
what overflowed in stepping A's first global route (run 03). With 90 um the pair stands in the channel, 15.07 um
clear of the table's halo.

The floorplan stage computes the pair places from the macro places, in the
same way as the power grid stage, and stops before any placement when a
pair straddles a halo or stands within 10 um of one. It writes the pair
places into its record, and for each macro its halo, the gap to the
nearest pair outside it on each side and the pairs under it. The places of
run 16 are given below in microns, with the west edge of each pair.

==================  ==================  ========  ========  ======================================
Macros              Halo, x             West gap  East gap  Pairs under the halo
==================  ==================  ========  ========  ======================================
lanes 0 and 2       10.18 to 499.96     none      15.13     135.09, 325.09
lanes 1 and 3       550.22 to 1040.00   15.13     45.09     705.09, 895.09
table               1120.16 to 1813.26  15.07     31.83     1275.09, 1465.09, 1655.09, 1756.63
low aligner SRAM    1251.72 to 1741.50  146.63    15.13     1275.09, 1465.09, 1655.09
high aligner SRAM   1791.76 to 2281.54  15.13     none      1845.09, 2035.09, 2225.09
==================  ==================  ========  ========  ======================================

The regular pairs stand at 135.09 um and every 190 um up to 2225.09 um. They
miss the 50.26 um channel between the aligner halos, so that channel gets
one pair at 1756.63 um, which runs under the table in the north row.

Seven met5 straps a net each carry more current over a shorter length, so
the met5 drop stays about level, while the logic current per unit of core
area rises by about 30 %, which raises the met4 and rail drops. The drop was
therefore expected to stay level or rise, inside the 3 % limit. The sign-off
of run 17 gives 0.745 % on VDD and 0.782 % on VSS, against 0.883 % and
0.647 % for stepping B in run 15. VSS rose as expected, and VDD fell.

The fall on VDD comes from the places of the SRAMs, which draw most of the
current. ``make ir-worst-nodes`` lists the worst nodes of each rail with
their distance to the nearer die edge, where the met5 straps are fed. It
was run on the sign-off of stepping B in release 1.4 (run 18) and on that
of derivative E. The worst nodes are given below.

=====  ===========  ======================  ==============  =========  =======
Rail   Layout       Node                    From fed edge   Drop       Share
=====  ===========  ======================  ==============  =========  =======
VDD    stepping B   table SRAM              998.9 um        15.89 mV   0.883 %
VDD    stepping B   lane 1 SRAM             795.1 um        14.89 mV
VDD    E, run 17    lane 1 SRAM             795.1 um        13.42 mV   0.745 %
VDD    E, run 17    table SRAM              825.0 um        12.83 mV
VDD    E, run 23    lane 1 SRAM             795.1 um        13.53 mV   0.751 %
VSS    stepping B   lane 3 SRAM             795.1 um        11.65 mV
VSS    E, run 17    low aligner SRAM        795.1 um        14.08 mV   0.782 %
VSS    E, run 17    lane 3 SRAM             795.1 um        13.93 mV
VSS    E, run 23    low aligner SRAM        795.1 um        14.20 mV   0.789 %
=====  ===========  ======================  ==============  =========  =======

In stepping B the table stands at x 1611.6 um, near the middle of the die,
and its node is the farthest of any SRAM from a fed edge. The compact
arrangement moves the table to 825.0 um from the east edge, so no SRAM of
the derivative stands as far from a fed edge as stepping B's table, and the
worst VDD node becomes lane 1's SRAM, whose distance is the same in both
layouts. On VSS the worst nodes stand at the same distance in both, but
each met5 strap carries more current in the derivative (seven straps a net
against eight, for the same power), so the drop rises.

10.5 Pins
---------

Every port keeps its edge, its group and its layer (section 5.3), met3 on
the west and east edges and met2 on the north and south edges. Each edge
takes its pins in the free section between its macros, which the new macro
places move. The spans of run 16 are given below, in microns along the
edge from the die's origin.

=====  ====  ================  ===================================================
Edge   Pins  Span              Section
=====  ====  ================  ===================================================
West   144   467.5 to 895.9    between the south and north lane rows
East   67    472.3 to 1330.4   from the top of the high aligner SRAM to the corner
North  125   1820.0 to 2264.8  north-east corner, east of the table
South  18    1047.2 to 1244.5  between lane 3 and the low aligner SRAM
=====  ====  ================  ===================================================

10.6 Timing and function
------------------------

The function is stepping D's, from the patched sources of section 9.2, and
the placed and routed netlists are proved equivalent to the patched RTL
(``make equiv-e``). The timing targets are stepping B's: 12.7 ns on
``clk``, 25.4 ns on ``clk_axi`` and 40 ns in shift mode, with the port
budgets of section 6.1 and the SRAM read budget of section 6.2. Full scan
uses eight chains stitched on the derivative's own layout.

Timing is closed in the flow, whose repair aims at a setup margin of 0.5 ns
at 12.7 ns as in section 6.3. A timing ECO round is used only for a last
violation on the routed database, and run 16 needed none. The flow's own
slow-corner figures of run 16 at 12.7 ns are given below in ns.

==========================  ======  ======  ============================================
Stage                       Setup   Hold    Note
==========================  ======  ======  ============================================
detailed placement          +1.032          ideal clocks, wires estimated from placement
clock tree                  +0.660  +0.150  hold at the fast corner
global route, after repair  +0.697  +0.150  399 repair cells, 51 antenna diodes
routed and extracted        +0.491          +0.991 at 13.2 ns, -0.209 at 12.0 ns
==========================  ======  ======  ============================================

Global routing left no overflow on any layer, and detailed routing left no
router or antenna violation. The derivative is a 12.7 ns part and has no
12.0 ns grade.

10.7 Floorplan check
--------------------

The project's floorplan check reads the derivative's targets
(``scripts/floorplan_targets_e.tcl``) over the released ones. It expects
the following of the derivative:

* ``CORE_UTILIZATION`` at 0.60 in the settings, and a starting utilization
  of 0.594 to 0.606,
* flush macros at the north-west, south-west and south-east corners only,
* in the north row lane 0, lane 1 and the table from west to east, all in
  R0, and in the south row lane 2, lane 3, the low and the high aligner
  SRAM, all in MX,
* every met4 strap that passes a macro wholly under its halo or at least
  10 um clear of it (``strap_clearance``, read from the layout's straps).

Every other target is the released one. The released targets hold
stepping A to a starting utilization of 0.455 to 0.465 and to four flush
corners, and they have no ``strap_clearance`` item. Stepping A's layout
fails that item on one short VDD strap that the grid generator added for
rails cut short by the table, at 1262.04 um, 1.98 um inside the table's
halo edge. That layout routed with no overflow and is signed off, so it
stays as released.

CI runs the derivative through detailed placement (``make pnr-e-place``)
and then its floorplan check (``make pnr-e-check``), because the scan chains
that the check reads are stitched after global placement. CI also runs the
lock and design checks and the early sign-off check of ``rrp_e``, and
``make floorplan-e-cases``, in which the check must give the result below
on each layout.

=======================================  ==========================
Layout                                   Result
=======================================  ==========================
derivative E's placement                 passes
stepping A's placement                   fails starting_utilization
stepping A's placement                   fails macros_flush
E with the table about 30 um west        fails strap_clearance
E with the aligner SRAMs swapped         fails macro_places
=======================================  ==========================

On the routed layout of run 16 the check gave 48 items passed and none
failed. The spare items of section 10.9 raise that to 56, all of which pass
on the final layout of run 23.

10.8 Sign-off
-------------

The sign-off configuration ``signoff/rrp_e.toml`` includes the locked
limits of the derivative, which equal stepping B's with the derivative's
die-area goal. Its design is stepping D's patched copy, and it has no
frozen table, because the derivative is a new implementation. The sign-off
command passed ``rrp_e`` first on the layout without spares (run 17,
repeated by release 1.4 in run 18), and then on the final layout with spare
clusters and the shift-mode hold repair (run 23, SIGNOFF PASS with
``--record``, 29 checks passed). The main figures are given below beside
stepping B's of run 18. The outline is given in section 10.2, the IR drop
in section 10.4, the spares in section 10.9 and the hold repair and skew in
section 10.10.

=================================  ====================  ====================  ====================
Figure                             Stepping B, run 18    E, runs 17 and 18     E, run 23
=================================  ====================  ====================  ====================
Placed utilization                 49.3 %                64.0 %                64.5 %
Placed cells                       38,558                39,428                41,497
Wirelength                         1,940,724 um          1,936,971 um          1,996,456 um
Setup, every mode and corner       +0.847 ns             +0.792 ns             +0.643 ns
Hold, every mode and corner        +0.084 ns             +0.030 ns             +0.125 ns
Workload power                     103.2 mW              102.6 mW              104.5 mW
Latency, throughput                120, 96 cycles        120, 96 cycles        120, 96 cycles
DRC, LVS                           clean                 clean                 clean
=================================  ====================  ====================  ====================

The worst setup slack is in the functional mode at the slow corner. The
worst hold slack of run 23 is at the fast corner in both modes, from
``g_lane[0].u_fill.flight2_word[4]`` to the scan input of
``g_lane[0].u_fill.write_word[12]``.

The project's own checks pass on the routed layout of run 23. Its placed and
routed netlists are equivalent to the patched RTL, the scan shift
simulation passes through all eight chains of 1,056 flops, the four-state
reset simulation of the routed netlist passes, the SRAM input check passes
its 7 items and the floorplan check its 56.

10.9 Spare cells
----------------

Derivative E carries spare clusters, so that a later change of function can
be made in the metal and via masks alone, with every base-layer mask kept.
The spare stage (``flow/spares.tcl``) places them at the start of the
stitching stage, after global placement and before the chains are stitched,
from the ``SPARE_*`` settings of ``flow/settings_e.tcl``. Steppings A, B
and D set no spare pitch, and their layouts do not change.

Every point of a 100 um grid over the core takes a cluster where the
cluster, with 5 um of clearance, lies clear of every macro halo, every
dout1 strip, every capture region and every channel under soft blockage.
The grid gives 85 clusters in the central channel, 16 in the north row
(the north-east corner) and 8 in the south row (between lane 3 and the low
aligner SRAM). Each cluster is three rows of cells packed past the taps and
placed FIRM, and holds the 19 cells below.

===========  =====  =====================================
Cell         Count  Use
===========  =====  =====================================
sdfrtp_1     1      scan flop with asynchronous reset
mux2_2       1      selection
a21oi_2      1      AND-OR, or NAND with one input low
o21ai_2      1      OR-AND, or NOR with one input low
xor2_1       2      sums and comparisons
xnor2_1      2      sums and comparisons
inv_2        2      inversion
nand2_2      2      NAND, AND with an inverter
nor2_2       2      NOR, OR with an inverter
buf_4        2      drive of long nets
diode_2      2      antenna repair
conb_1       1      tie cell of the cluster's inputs
===========  =====  =====================================

The spares of run 23 are given below. Starting utilization is read before
the spares exist, and the spare area is given beside it.

=================================  ==========
Figure                             Value
=================================  ==========
Clusters                           109
Spare cells                        2,071
Spare flops                        109
Spare area                         16,502 um2
Share of the core                  0.55 %
Starting utilization               0.5994
Starting utilization with spares   0.6048
=================================  ==========

A mix of four buf_4 and three nand2_2 a cluster was tried for stepping F's
patch and taken back, because the layout's repair and clock tree did not
stand it (run 20).

Each spare is named with the prefix ``spare_``, its cluster, its cell and an
index, for example ``spare_c017_xor2_1_0``. The spare gates, tie cells and
tie nets are dont_touch. Every gate input is held by the cluster's
``conb_1``, and no gate output drives a net. The spare flop is not
dont_touch, because the tree builder must reach it. Its clock is ``clk``
from the tree, D is tied low and RESET_B high, and its SCE pin takes the
scan-enable branch of the nearest scan flop. It is stitched into the chains
like every other flop, so the eight chains hold 1,056 flops each (8,448, of
which 109 are spares), and a later change that uses a spare flop keeps full
scan. The scan shift simulation shifts through every chain with the spares
in place.

With scan enable at 0 a spare gate drives nothing and a spare flop drives
only the scan input of the next flop in its chain, so neither is
observable. The equivalence proofs (``make equiv-e``) hold scan enable at 0
and let registers match freely. The 109 spare flops are registers of the
netlist with no partner in the RTL (8,455 registers in the RTL, 8,540 in
the routed netlist), and no point may stand on one side alone. Because a
free match names no register, the proof script also reads the netlist and
refuses it unless every spare flop has D on its cluster's low tie net,
RESET_B on the high one, and an output that reaches only scan inputs and
``scan_out``. ``make equiv-e-spare-cases`` shows that check refusing a copy
with a real register's D on a spare flop's output, a copy that drives
``req_valid`` from a spare flop's output, and a copy with a spare flop's D
on the high tie.

The floorplan check holds the spares of the derivative to the items below.

==================  ==========================================================
Item                Rule
==================  ==========================================================
``spare_names``     every cell and net with the prefix belongs to a cluster
``spare_mix``       every cluster holds exactly the mix above
``spare_keepouts``  no spare in a halo, dout1 strip, capture region or
                    soft-blocked channel
``spare_grid``      clusters on the 100 um pitch, within 10 um
``spare_regions``   clusters in the channel and in the north and south rows,
                    each 0.6 to 1.1 of the grid points of its free area, and
                    every free site within 140 um of a cluster
``spare_kept``      master, place, orientation and gate-pin nets as the spare
                    stage wrote them
``spare_count``     100 to 120 clusters
``spare_area``      at most 0.0075 of the core
==================  ==========================================================

``spare_kept`` lets the clock, scan input, scan enable and output of a
spare flop change net, since the tree, hold repair and scan-enable tree may
buffer them. A spare that a metal-only ECO lists as used may take new nets,
but keeps its master and place. ``make floorplan-e-cases`` fails
``spare_mix`` on a layout with a spare cell removed, ``spare_names`` on one
with a spare renamed, ``spare_keepouts`` on one with a spare moved into a
halo, and ``spare_kept`` on one with a tie input moved.

10.10 Hold in shift mode and clock skew
---------------------------------------

In shift mode the tester drives ``bx_accept`` and ``bx_number`` on ``clk``,
and the bx_clk registers capture them on ``clk`` through the clock mux. The
flow's constraints cut these inputs into ``clk``, so no repair of the flow
timed those paths, and the worst hold slack of run 17 was +0.030 ns, from
``bx_number[9]`` to ``u_accept_queue.number_capture[9]`` at the fast
corner. The clock-tree and global-route stages of the derivative therefore
time the shift constraints as a second mode at the slow and fast corners
(``REPAIR_MODES`` in its settings) and repair hold in both modes with the
flow's 0.15 ns margin after their usual repairs, with the flow's setup
checks in force. The functional constraints are not added, because they
time no path that the flow's constraints leave out. Steppings A, B and D
set no repair modes. The worst hold slack at sign-off is given below.

=================================  =========  =========
Layout                             Hold       Run
=================================  =========  =========
Without spares, no shift repair    +0.030 ns  17 and 18
Without spares, shift repair       +0.106 ns  22
Final, spares and shift repair     +0.125 ns  23
=================================  =========  =========

The derivative's clock skew is higher than stepping B's (0.208 ns). Its
cause is read from the clock report, which names the earliest and latest
``clk`` registers with the tree between each of them and the port. The
``clk`` pin stands in the north-east corner, the only free part of the
north edge, because the table fills the north row. The tree's root is
therefore 1,540 um east of the lane 0 registers at the west end, which are
reached through eight cells and come earliest. The aligner's capture
registers in the strip under the aligner SRAMs at the south-east corner come
last, through eleven cells, among them a clkbuf_4 that drives 220 um along
the strip. They also hold the latest port register, so they set the port
skew as well. Stepping B's root stands on the north edge 997 um from the
west end of its 2,610 um die.

Of the 19 tree settings tried on the derivative's placement (run 22), the
three that cut the skew each cost setup slack, hold slack or port skew, and
the effect was not monotonic (a slew aim of 0.18 ns gave 0.277 ns of skew,
0.17 ns gave 0.335 ns). The derivative therefore keeps stepping A's tree
settings. A real cut needs the ``clk`` pin nearer the middle of the north
edge, and the derivative's pins do not change. The final layout gives
0.318 ns of skew and 0.163 ns of port skew (run 23), against 0.319 ns and
0.179 ns in run 17.

11 Stepping F
=============

11.1 The change
---------------

Stepping F is derivative E with one change of function. A turn's winner is
a vertex when its window sum is greater than the crossing's threshold copy,
where steppings A, B and D take a window sum equal to the copy as a vertex.
``THRESHOLD`` keeps its field, its reset value and the rule that 0 is stored
as 1, and it now gives the greatest window sum that does not make a vertex.
A ``THRESHOLD`` of 0 or 1 therefore needs a window sum of at least 2, and a
``THRESHOLD`` of 5100 or more finds no vertex, because five full bins give
the largest window sum (5 x 1020 = 5100). The rule is stated in section 4.3
of the interface document. Ports, fields, registers, the latency of 120
cycles, the throughput of one crossing every 96 cycles, the reset behaviour
and the clocks and port budgets of derivative E do not change, and stepping
F signs off at 12.7 ns.

The RTL change is one line of ``rrp_peak``, in ``eco/f/rrp_peak.v.patch``.
At the peak start, ``search_threshold`` is loaded with the crossing's copy
plus one instead of the copy, and 8191 is held at 8191. The sixteen group
comparisons (``group_max >= search_threshold``) keep their "at least" form.
They lie in the second stage of the peak search, which is on the block's
worst path, while the load has a whole cycle from the copy register, which
is stable from edge 1. A strict comparison would change the sixteen
comparators on that path instead of the load of 13 flops. The saturation is needed because 8191 plus one wraps to
0, at which a masked window, which reads 0, would win every turn. Held at
8191, the search finds no vertex, as the rule asks. The patch adds about 40
gates on the data inputs of the 13 flops of ``search_threshold``, and no
flop, port or register field.

The patches of ``eco/f`` (RTL, model, model tests, testbench and case
generator) are applied after stepping D's to a copy of the sources in
``build/eco_f/src``, without fuzz, and the copy is synthesized as it
stands. The released sources and cases and those of stepping D stay as
they are. The copy's generator writes every case again into
``build/eco_f/cases``. Crossings whose threshold was met exactly are given a
threshold one lower, so that they keep their vertices and still catch
faults of the fill and of the sums. The ``hazards`` run gains eight
crossings, because the testbench holds twelve runs at most. They are listed
in section 4.2 of the verification document. The patched testbench passes
all twelve runs on the copy at 12.7 ns, with a latency of 120 cycles and one
crossing every 96 cycles in ``workload``. The ``hazards`` run fails on
stepping D's RTL and on stepping F's RTL without the saturation.

The netlists of stepping F are proved equivalent to the patched copy
(``make equiv-f``). Two negative proofs (``make negative-proofs-f``) show
that the change is present. The first compares derivative E's routed
netlist with stepping F's RTL, and the second stepping F's routed netlist
with stepping D's RTL. Both netlists contain the 109 spare flops of
derivative E, which no register of the RTL matches. The negative proof
checks that each of them has its D input tied low and its reset tied
inactive and drives only the scan input of the next chain flop, and then
drives that net from the tie-low net, which is its value in functional mode
with ``scan_en`` at 0. It passes only when every point that differs is a bit
of the named register and none is left undecided, as for stepping D
(section 9.3). Each of the two proofs ends with 13 points that differ and
none undecided, which are bits 0 to 12 of ``u_peak.search_threshold``.
``make negative-proof-cases-f`` shows the check failing on a proof that
passes (stepping F's synthesized netlist against its own RTL), on derivative
E's netlist with the allowed bits cut to 0 to 11, and on that netlist with
the D input of one spare flop tied high. Stepping D's negative proofs keep
their 46 points.

11.2 Layout
-----------

Stepping F is laid out from its synthesized copy in ``build/pnr_f`` by the
stages and settings of derivative E (``tools/stepping_f.mk``): E's outline,
macro places, grid, pins and spare grid, at 12.7 ns in every stage. Its
clock tree and its eight scan chains are its own, and it uses no spare. Its
metal-only ECO on derivative E's database (``tools/eco_f_layout.mk``,
``eco/f/*.tcl``, ``scripts/eco_f_plan.py``) maps the patch onto E's spares
only where the search threshold's source enters each flop's logic through
one net. On derivative E laid out from the netlist of the reset mend, bit 0
takes it through two, so the ECO runs at commit 3a0744c and is not built,
and the checks that judge a metal-only change (``make masks-f``,
``eco-f-timing``, ``floorplan-f-case``, ``skew-trace-f``) leave make
signoff with it.

11.3 Sign-off and checks
------------------------

``signoff/rrp_f.toml`` includes the locked limits of stepping F, which equal
derivative E's. Its design is stepping F's patched copy, its reference
netlist is that copy synthesized, and its layout is ``build/pnr_f/final``.
Its frozen table holds the ports, the pins, their order and the outline to
derivative E's routed DEF. ``make handoff`` compares the two abstracts as
drop-in layouts (section 12.4). The project's own checks run on stepping
F's layout with derivative E's targets: the scan shift simulation through
its eight chains, the four-state reset simulation of the routed netlist,
the SRAM input check, the reset reach check and the floorplan check.

The sign-off command gives SIGNOFF PASS for stepping F (run 37). OpenROAD's
antenna reading of its routed stage lists one net, net4223 to lane 3's
``addr1[4]``, on which it credits no diffusion to the SRAM pin; the final
stage routes that net on met1 to met3 up to the pin's met4 stub
(``tools/README.rst``, section 2). The setup slack is +0.779 ns and the
hold slack +0.100 ns at 12.7 ns, with 41,838 placed cells and 105.2 mW over the
workload run (107.8 mW over the sustained crossings). The project's own
checks passed on its layout, and both negative proofs end with the 13 bits
of ``u_peak.search_threshold`` as the points that differ.

12 Stepping G
=============

12.1 Purpose
------------

Stepping G is the next all-layer revision of derivative E. It carries
stepping F's function and gates the clock of each SRAM port by that port's
enable, which lowers the workload power below the 93.0 mW of its limits.
It is a new layout that drops into the chip in stepping F's place, with
derivative E's outline, pins, pin order, power grid, macro places and spare
grid, so its abstract is alike derivative E's. It signs off at 12.7 ns
(25.4 ns on ``clk_axi``) with every other target of derivative E. Ports,
fields, registers, reset behaviour, the latency of 120 cycles and the
throughput of one crossing every 96 cycles do not change.

12.2 Where the power goes
-------------------------

Every released power figure is the sign-off command's average over the whole
workload run. That run has 2,777 rising edges of ``clk`` (edges 0 to 2,776,
edge n at (n + 1) x 12.7 ns). Sixteen crossings of 192 candidates, eight
objects and 32 requests each, one every 96 cycles, fill edges 770 to about
2,361. The other 1,186 edges or so are reset, lane clear, configuration
and drain. The project therefore also measures the power over whole
sustained periods, edges 866 to 2,305 (1,440 edges, fifteen crossings), with
the same command, whose power check takes a window (``signoff/rrp_f_sustained.toml``
and ``signoff/rrp_g_sustained.toml``). The groups are the command's: SRAM is
its macro power, which holds the 9 mW per macro of the limits (63 mW in
all), clock is its clock-network power, and logic is its sequential and
combinational power. Stepping F's figures of run 27 are given below.

================  ==============  ==============
Group             Whole run       Sustained
================  ==============  ==============
SRAM              85.584 mW       85.629 mW
Clock             8.410 mW        8.587 mW
Logic             10.493 mW       12.919 mW
Total             104.487 mW      107.135 mW
================  ==============  ==============

The SRAM power apart from the fixed 63 mW is almost all clock-pin power.
The Liberty views charge 9.59 pJ (1 kB) and 13.81 pJ (2 kB table) on each
edge of ``clk0`` and ``clk1``, rising and falling, whether ``csb`` is high
or not. At 78.74 MHz that is 1.51 mW for each 1 kB port and 2.17 mW for each
table port, 22.47 mW for the 14 ports, against the 22.58 mW measured. Today
every port is clocked on every edge.

The duty of a port is the share of rising edges on which its enable is
high (``csb`` low). The duties measured on stepping F's workload run are
given below, counted by ``scripts/sram_duty.py`` from a waveform of the
testbench's workload run on stepping F's RTL copy (run 27). They equal the
routed netlist's activity in the sign-off's power check, edge for edge on
the clock pins (``make duty-activity``, run 33).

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

A lane's port 0 takes the 256-edge reset clear and, per crossing, 32 merge
clears and 48 writes, as first estimated. Its port 1 reads less, 69 to 72 cycles of
96 and not 80, because a hit on a word that is still in the write pipeline
one to three stages ahead is forwarded and reads nothing, while port 0 still
writes it back. In this workload every candidate passes the eta cut. The
table's port 0 takes the 512 lookups and the 16 AXI writes to the table,
and its port 1 the lookups alone.

With each port clocked only on its enabled edges, the clock-pin power left
is the sum over the ports of duty times the port's power: 7.71 mW over the
whole run and 12.91 mW over the sustained periods, against 7.83 mW and
13.07 mW measured on stepping G. The first estimates of at most 8.1 mW of
clock-pin power and about 90 mW in all hold, and the sustained saving of
about 8.9 mW comes out at 9.6 mW on the SRAMs. A gate held open from a crossing's first word
to its last request would clock every port on about 1,591 of the 2,777
edges and leave 22.5 x 1,591 / 2,777 = 12.9 mW of clock-pin power, about
95 mW in all, so the 93.0 mW goal needs gating by port.

Stepping G's clock group is 0.907 mW above stepping F's over the whole run
(9.317 against 8.410 mW, run 27). Summed over the traced clock cells by class
(``make clock-power-g``, run 31), 0.082 mW of it is the fourteen port gates
and the buffers behind them and 0.819 mW the tree buffers, almost all their
internal power. Stepping G's tree, built afresh on its own placement with
derivative E's settings, is two levels shallower and wider, with 1,332
buffers against 1,251 and more clkbuf_16 and clkbuf_4 in place of
clkbuf_8. Whether its placement or the gate inputs as sinks made the tree
builder choose that tree was not traced.

12.3 The change
---------------

Each SRAM wrapper gates the clock of each of its two ports with a clock gate
of its own (``rrp_clock_gate``, an sdlclkp_4), enabled by that port's
enable, so the seven macros take fourteen gates (``u_port0_gate`` and
``u_port1_gate``). ``csb`` stays driven by the inverted enable, so a macro
never depends on the gate alone to hold its contents. The gate's SCE is
``scan_en``, as for every clock gate, so in shift the macros are clocked on
every cycle as before. ``scan_en`` reaches ``rrp_fill`` and ``rrp_aligner``
through a new input of each. The reset clear of the lane SRAMs and every AXI
access to the table raise their port enables, so they are clocked.

The gate passes the whole high phase of ``clk``, so a clocked port registers
its inputs on the gated rising edge and acts on the falling edge as before,
and a port that is not clocked does nothing. Every port enable is a register
or an OR of registers. The enable must now meet the gate's setup at the
gate's clock pin, where before it met ``csb``'s setup at the macro.

The patches in ``patches/g`` change the two SRAM wrappers, ``rrp_fill``,
``rrp_aligner``, ``rrp_object_store`` and ``rrp``. They are applied after
stepping D's and F's to a copy in ``build/step_g/src`` (``make
step-g-source``), and the copy is synthesized as it stands (``make
step-g-syn``, 27,306 cells). They are kept apart from ``eco/``, since
stepping G makes no ECO. Stepping F's testbench, model and cases run
unchanged on the copy (``make bench-g``, ``designs/rrp_g.json``).

12.4 Layout
-----------

Stepping G's layout runs the project's stages from its synthesized copy into
``build/pnr_g`` with ``flow/settings_g.tcl``, which reads derivative E's
settings and adds the gate reach. The floorplan, pins, grid and spare grid
are therefore derivative E's, and the floorplan check compares them with
derivative E's layout item by item.

Before global placement, each gate is fixed on the free site nearest to the
clock pin that it drives, found by query (``flow/sram_gates.tcl``): the gate
of ``clk0`` beside the macro's bottom edge (the left edge of the table,
where its ``clk0`` lies) and that of ``clk1`` in the ``dout1`` strip. The
farthest gate stands 9.8 um from its pin, against a reach of 30 um. At the
first placement every enable meets the gate's setup with 7.58 to 10.85 ns of
slack (``7_sram_gates.rpt``).

A gate that drives its SRAM pin directly is balanced badly by the tree
builder. With the fourteen gates so, the tree of ``clk`` grew from 10 to 13
levels to 13 to 14, and its insertion from 3.43 to 3.69 ns to 4.62 to 4.86
ns. The port budgets count from the tree's mean arrival, so the path from
``scan_en`` to the accept queue's scan enables then missed its bound by 0.83
ns, and global routing overflowed after the repair (run 25). The clock-tree
stage therefore puts a clkbuf_4 behind each gate before the tree is built,
and the tree comes out at 9 to 11 levels and 3.37 to 3.60 ns (run 26).

The read of every SRAM leaves half a cycle from the falling edge at the
macro to its capture registers. The tree balances each gate and its buffer
against the registers, so the gate's delay does not make a macro clock pin
late. The clock report gives each read port's clock pin against the mean
arrival of the registers behind its read data (its lag). Its figures at
the slow corner are given below, from the reports of derivative E and
stepping G that run 26 extracted.

==========================  ============  ============  ============  ============
Read port                   Lag, E        Lag, G        Read slack E  Read slack G
==========================  ============  ============  ============  ============
Lane 0, clk1                +0.008 ns     +0.017 ns     5.169 ns      5.015 ns
Lane 1, clk1                -0.101 ns     +0.003 ns     5.068 ns      5.185 ns
Lane 2, clk1                +0.022 ns     +0.053 ns     5.071 ns      5.017 ns
Lane 3, clk1                +0.012 ns     -0.070 ns     4.966 ns      5.025 ns
Aligner high, clk1          +0.020 ns     +0.002 ns     5.116 ns      5.202 ns
Aligner low, clk1           +0.053 ns     +0.012 ns     4.812 ns      5.014 ns
Table, clk0                 -0.067 ns     -0.016 ns     4.846 ns      4.990 ns
Table, clk1                 -0.030 ns     +0.013 ns     5.107 ns      4.986 ns
==========================  ============  ============  ============  ============

The worst lag is +0.053 ns in both layouts and the worst read slack rises
from 4.812 to 4.986 ns, but five of the eight ports lag their capture
registers by 9 to 104 ps more than in derivative E. The goal that no macro
clock pin arrives later against its capture registers than in derivative E
is therefore not met port by port. The differences are the spread of a tree
built afresh, not the gate's delay. Taking each gate's clock one tree stage
earlier, on a copy of the clock-tree stage, gave every port a lead of 0.15
to 0.41 ns, but the added loads slowed the clkbuf_4 branches in the strips
and raised the register skew at the clock-tree stage from 0.22 to 0.51 ns,
so it was not kept (run 26).

No cell of the logic was downsized for power, since the goal is met without.

12.5 Clock skew
---------------

Derivative E's skew is set by branches of the tree that run along the
``dout1`` capture strips under clkbuf_4 cells (section 10.10). Stepping G's
tree is built anew and its latest register is again a capture register in a
strip, ``g_lane[2].u_fill.read_capture[18]`` under lane 2, reached through
a clkbuf_4 that drives 220 um back along the strip. No structure was given to
these branches. Derivative E's study of nineteen tree settings (run 22)
found none that cut the skew without a loss, among them a tree of clkbuf_8
and clkbuf_16 alone and clusters at most 80 um across, and the strips leave
the tree no room beside the registers. Stepping G's skew is lower than
derivative E's without it. The figures of the sign-off are given below.

=================  =============  =============
Figure             E, run 24      G, run 26
=================  =============  =============
Clock skew         0.318 ns       0.288 ns
Port skew          0.163 ns       0.178 ns
=================  =============  =============

12.6 Sign-off and checks
------------------------

``signoff/rrp_g.toml`` includes the locked limits of stepping G, which equal
derivative E's with a goal of at most 93.0 mW on the workload power. Its
design is stepping G's patched copy, its reference netlist is that copy
synthesized, and its layout is ``build/pnr_g/final``. It has no frozen
table, and its power check reads the whole workload run.

The placed and routed netlists are proved equivalent to stepping G's RTL
(``make equiv-g``). The proof of the routed netlist against stepping F's RTL
(``make negative-proof-g``) must fail, and passes only when the points that
differ are exactly the ``clk0`` and ``clk1`` pins of the seven macros. To
pair the registers, the check reads each port gate, in the netlist copy and
the reference alike, as its logic with the latch open. Its cases fail on a
proof, on a ``csb0`` of the wrong polarity and with thirteen pins allowed
(``make negative-proof-cases-g``). The project's own checks run on stepping
G's routed layout: scan shift through the eight chains of 1,056 flops, the
four-state reset simulation of the routed netlist, in which no SRAM clock
pin may be unknown from edge 32 on (a gated clock is judged a quarter period
into its high phase), the SRAM input check, and the floorplan check with
derivative E's targets, the gate places (each within 30 um of its pin and
fixed) and the drop-in items (outline, macros, pins in order and spare
clusters equal to derivative E's layout). The reset item and the floorplan
items have cases on stepping G's layout on which they must fail, and the
scan shift and SRAM input checks theirs on stepping A's, in CI. ``make
handoff`` writes ``build/handoff/g``, and its abstract must
equal derivative E's but for pin order.

The sign-off of run 26 gave SIGNOFF PASS on every check but the record,
which a run with ``--record`` then wrote, and the release run 29 gave
SIGNOFF PASS with the release bars on the same layout. Its main figures are given below
beside stepping F's of run 24.

=================================  ====================  ====================
Figure                             F, run 24             G, run 26
=================================  ====================  ====================
Setup, every mode and corner       +0.643 ns             +0.805 ns
Hold, every mode and corner        +0.125 ns             +0.114 ns
Standard cells, synthesized        28,120                27,306
Placed cells                       41,497                42,500
Workload power, whole run          104.5 mW              90.3 mW
IR drop, VDD and VSS               0.751 %, 0.789 %      0.644 %, 0.676 %
Clock skew, port skew              0.329 ns, 0.170 ns    0.288 ns, 0.178 ns
Latency, throughput                120, 96 cycles        120, 96 cycles
DRC, LVS                           clean                 clean
=================================  ====================  ====================

13 Releases
===========

13.1 Release list
-----------------

Each release is one commit, built and signed off from a clean checkout by
``make signoff SIGNOFF_FLAGS=--release`` in the run given. The releases are
listed below with the configurations that gave SIGNOFF PASS in that run.

=======  =========  ====  ===========================================================
Release  Commit     Run   SIGNOFF PASS
=======  =========  ====  ===========================================================
1.0      d5907fa    09    ``rrp`` (``rrp_b`` failed its frozen table)
1.1      a9270cb    11    ``rrp``, ``rrp_c`` (``rrp_b`` failed its frozen table)
1.2      74f04c0    13    ``rrp``, ``rrp_b``, ``rrp_c``
1.3      ea06de1    15    as 1.2, and ``rrp_d``
1.4      8162491    18    as 1.3, and ``rrp_e``
1.5      0ac2b47    24    as 1.4, and ``rrp_f``
1.6      05cbdfd    30    as 1.5, and ``rrp_g``
1.7      71628c7    35    as 1.6
=======  =========  ====  ===========================================================

Release 1.7 changes no RTL, patch, layout, constraint or limit of release
1.6. It runs the release as one graph of make targets side by side, adds
the analyses of steppings F and G to it, and holds every stepping to
release 1.6.

13.2 Release run
----------------

``make -j15 signoff SIGNOFF_FLAGS=--release`` builds every stepping to GDS
and its hand-off views, runs the sign-off command on the seven
configurations, and runs the project's own checks and their cases on the six
routed layouts and the analyses of steppings F and G (section 12.2) with
their cases. Each of these steps is a make target with its real
prerequisites: stepping A's database, then stepping B's rounds; stepping
D's patched copy, then stepping D's layout and derivative E; stepping F's
patched copy, then its layout; stepping G's patched copy, then its layout.
A step that passes leaves a mark in ``build/steps``, and the target fails,
after every other step has run, unless every step left one and every
configuration gave SIGNOFF PASS. The comparison with release 1.6
(``make release-compare``) shows that a rebuild repeats a release; since
the reset mend changed every layout, make signoff no longer runs it.

Every command of more than one thread takes one of make's job slots for
each thread (``scripts/job_slots.py``), so the threads that run at once
never exceed the 15 of ``-j15``, which is the machine's core count. The
thread counts are pinned: 8 for the layout tool, 4 for synthesis, the
proofs and the simulators, and 5 for each sign-off run. A command takes all
its slots at once or none, and while a sign-off run or the build of release
1.6 waits for slots, no other command takes any, so that the longest steps
are not held back by a stream of short checks. The memory decides how many sign-off runs may
run at once. Three runs side by side at 5 cores each (run 34) held
46.4 GB of the machine's 47 GB at their common peak, about 15 minutes into
the runs, with 13.5 to 16.8 GB in each run's processes. At most two
therefore run at once. Stepping A's sign-off run starts as soon as its
layout exists, and the other runs, the checks and the build of release 1.6
wait until every layout and view of this commit is built, so that no layout
step waits for cores that a check holds.

The figures of run 35 are given below.

=============================  ==============================================
Figure                         Run 35
=============================  ==============================================
Wall time                      9,000 s (2 h 30 min), target at most 2 h 30 min
Builds, last layout and view   18.8 min
Sign-off runs                  24 to 38 min each, at most two at a time
Peak memory in use             25.9 GB of 47 GB, at 73 min
Peak job slots held            14 of 15
=============================  ==============================================

The run met its target with nothing to spare. The chain that set its time
is the second place for sign-off runs, from ``rrp_b`` at 19 minutes through
``rrp_g``, ``rrp_f`` and ``rrp_e`` to the skew trace at 150 minutes. The
build of release 1.6 waited until 46 minutes for 8 free slots and then kept
that place idle for 18 minutes, and the rule that long steps go first held
most checks back until 64 minutes. Building release 1.6 before this
commit's sign-off runs would shorten the run by up to about 20 minutes
(run 35, section 3).

13.3 Open items
---------------

The following items are open. Each names the section or run that holds its
figures.

- Stepping G does not meet, port by port, the goal that no SRAM clock pin
  arrives later against its capture registers than in derivative E. Five of
  eight read ports lag by 9 to 104 ps more, with the same worst lag
  (+0.053 ns) and a higher worst read slack (section 12.4, run 26). The
  lags were not measured again on the layouts of run 40.
- Stepping G's clock power rose by 0.9 mW against stepping F's, 0.82 mW of
  it in a wider tree that the tree builder built afresh (run 31), and by
  0.39 mW on the layouts of run 40 (8.80 against 8.41 mW). Which of
  its inputs made it choose that tree was not traced. The capture-strip
  branches of the tree were given no structure of their own (section 12.5).
- Stepping G's negative proof reads each port gate as an open latch, so a
  fault in a gate shows only in the proof against its own RTL. That proof
  fails on a gate without its latch, because the latch finds no partner,
  and on a gate on the wrong enable, as one differing point, with a verdict
  that varied between runs (run 32). Neither proof checks glitches on the
  gated clocks.
- OpenROAD's antenna check, which the sign-off runs, credits no diffusion
  on some nets into SRAM pins where the router's check does (section 11.3,
  runs 36 and 37). The cause was not traced. The final stage of every
  layout routes the nets that either check lists below the lowest layer on
  which they break a rule, with their drivers at the strongest size of
  their cells (run 40). That holds only where the router can route them
  there, and the stage stops on a listed net without an SRAM pin.
- The left-edge pins of the lane SRAMs face the die's west edge (section
  5.2), so their nets run round the macros, up to 1.1 mm, in the frozen
  floorplan. Mirroring the lane SRAMs would change stepping B's frozen
  floorplan, and was not tried.
- Clock skew moves between layouts of one floorplan, within the
  specification's limits: stepping A's was 0.395 ns in run 36 and 0.288 ns
  in run 40, and stepping F's 0.297 ns and 0.381 ns. The cause was not
  traced.
- Derivative E and stepping D are not signed off at 12.0 ns (section 10.6,
  runs 16 and 14).
- Stepping D is a new layout and not a functional ECO on stepping B, and
  stepping F is a new layout and not a metal-only ECO on derivative E, so
  neither meets its change bound (385 instances against stepping B for D,
  no cell added, moved or resized and only mcon to met3 redrawn for F). The
  ECO scripts name cells and nets of release 1.7's netlists and stay in
  ``eco/d`` and ``eco/f``. They run at commit 3a0744c (sections 9.2 and
  11.2, run 36).
- Stepping B's ECO rounds leave one gcell edge one track over, which the
  detailed router clears with no violation (run 40). The other layouts of
  run 40 have no overflow after global routing.
- No release has been made since release 1.7, and make signoff does not
  compare the layouts with a release, since every layout changed with the
  reset mends of runs 36 and 40 (section 13.2).
- The hand-off view check covers the slow and fast corners in functional
  mode only (integration notes, section 7). In run 41 the views of
  steppings A and B (at 12.7 and 12.0 ns) give the input setup of
  ``scan_in[2]`` and ``scan_in[3]`` from ``clk`` to ``bx_clk`` about
  1.25 ns (slow) and 0.47 ns (fast) more slack than the flat block. The
  bound on clk-to-bx_clk paths leaves clock latency out, while a view's
  setup arc holds the block's own ``bx_clk`` insertion delay. In their
  scan stitching two chains start at accept queue entries, and these paths
  carry no data in functional mode. The views were not changed.
- The ``reset_core`` case fails on the unmended accept queue at 12.0 ns
  alone, because its reset rows are whole ``clk`` periods. The core pulse
  bench fails it at all three periods, but only in its 1 ns windows of the
  ``bx_clk`` phase, with every pulse at 0.3 of a ``clk`` period (run 40).
- The SRAMs have typical-only timing views, so every figure through them is
  an estimate (section 4). The sign-off run did not check DRC inside the
  SRAMs or of density, and its LVS check takes the SRAMs as black boxes.
- Five drawn mutants survive, listed with their reasons in section 7 of
  the verification plan. The block is flat, so flat timing across a
  hierarchy does not apply to it.
- No case presents a read beside a write whose ``wvalid`` lags, so the
  surviving mutant of ``rrp_regs`` that makes such a read wait for the
  write is not caught (run 42).
- Stepping D's two negative proofs end undecided and are judged on their
  differing points (section 9.3).

13.4 Make targets
-----------------

The test command ``.ci/run`` runs on a clean checkout: the tool check, the model and case checks, the
testbench in both simulators, the core pulse bench and its case, the sign-off command's lock, design, bench,
coverage and mutant checks of ``rrp`` and its lock and design checks of the
other configurations, with the benches of steppings D, F and G on their
patched copies (``make lock-d``, ``make lock-f``, ``make lock-g``), synthesis and the
layouts of stepping A and derivative E up to detailed placement with their
equivalence proofs, early sign-off runs and own checks, and the cases on
which those checks must fail. Derivative E's floorplan check holds its
spare clusters there to their names, mix, keep-outs, grid, regions, count
and area, and its cases include a spare removed, renamed, moved into a halo
and with a tie input moved. Each step is also a make target. The other main
targets are given below.

==============================  ===================================================================
Target                          Result
==============================  ===================================================================
``make pnr-gds``                stepping A's clock tree, routing and ``build/pnr/final.gds``
``make eco``                    stepping B's ECO rounds, ``build/eco/final.gds`` and its pictures
``make pnr-d-gds``              stepping D from its synthesized copy to ``build/pnr_d/final.gds``
``make pnr-e-gds``              derivative E from stepping D's netlist to ``build/pnr_e/final.gds``
``make pnr-f-gds``              stepping F from its synthesized copy to ``build/pnr_f/final.gds``
``make reset-reach-final``      the reset reach check on stepping A's layout (``-b``, ``-d``,
                                ``-e``, ``-f`` and ``-g`` for the others)
``make antenna-reading-case``   OpenROAD's antenna reading of stepping A's layout with SRAM
                                views of a hundredth of the gate area, which must fail
``make core-pulse``             the core pulse bench in four states at 13.2, 12.7 and 12.0 ns;
                                ``make core-pulse-case`` runs it on the accept queue with its
                                echo cleared by the core reset, which must fail
``make equiv-f``                stepping F's routed netlist against its patched RTL
``make negative-proofs-f``      derivative E's netlist against stepping F's RTL, and stepping
                                F's against stepping D's
``make pnr-g-gds``              stepping G from its synthesized copy to ``build/pnr_g/final.gds``
``make negative-proof-g``       stepping G's netlist against stepping F's RTL, which must differ
                                at the 14 SRAM clock pins alone
``make power-duty-g``           SRAM port duty and power by group of steppings F and G, over the
                                whole workload run and the sustained crossings
``make clock-power-g``          clock power of steppings F and G by cell class and tree level
``make duty-activity``          the SRAM port duties of the RTL run against the routed netlists'
                                activity
``make equiv-g-gate-case``      stepping G's proof on a port gate written as an AND and on one
                                on the wrong enable, each of which must fail
``make -j15 signoff``           every stepping to GDS, the sign-off of ``rrp``, ``rrp_b``,
                                ``rrp_c``, ``rrp_d``, ``rrp_e``, ``rrp_f`` and ``rrp_g``, the
                                negative proofs, the own checks and the analyses, side by side
                                (not in CI)
``make release-compare``        the steppings' layouts and views against release 1.6, built from
                                its own commit, for a release that repeats it
``make handoff``                database, GDS, LEF, Liberty, netlist, SPEF and SDC of each
                                stepping in ``build/handoff/a``, ``b``, ``d``, ``e``, ``f`` and ``g``
``make views-check``            each stepping's timing views against flat block timing
``make integration-tables``     the integration notes' tables of clock insertion, reset shares
                                and view checks, from the reports of a build
==============================  ===================================================================

13.5 Repository
---------------

The repository is laid out as given in the following table.

====================  ==========================================================
Folder                Contents
====================  ==========================================================
``doc/``              specification, interface, design review, verification plan
``rtl/``              Verilog, one module per file
``model/``            reference model and test case generator
``tb/``               self-checking testbench
``tests/cases/``      test inputs written here, generated ones with their generator
``constraints/``      SDC by mode
``flow/``             floorplan, grid, scan, placement, routing and hand-off scripts,
                      settings of stepping A, derivative E and stepping G
``eco/``              ECO stage, stepping B's edit scripts in ``eco/b``, and the source
                      patches of steppings D and F in ``eco/d``, ``eco/f`` beside their
                      former ECO scripts, which run at commit 3a0744c
``patches/g/``        stepping G's RTL patches, applied after those of steppings D and F
``scripts/``          floorplan, scan, SRAM input, ECO round, view, duty, skew and job slot
                      scripts
``signoff/``          sign-off configurations and locked limits
``designs/``          design descriptions of stepping B at 12.7 and 12.0 ns and of
                      the patched copies of steppings D, F and G, for the sign-off command
``tools/``            tool-specific scripts and make includes
``runs/``             run table and run records
====================  ==========================================================
