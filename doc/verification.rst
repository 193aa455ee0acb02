.. =============================================================================
.. verification.rst : test plan, testbench and reference model of rrp
.. =============================================================================

======================================
Region request pruner: verification
======================================

1 Testbench
===========

The top-level testbench ``rrp_tb`` drives every port of ``rrp`` and checks
every output against a case written by the reference model. It was written
from "Region request pruner: interface" alone, without the unit RTL. A run is
chosen with ``+test=NAME`` and reads ``tests/cases/NAME.txt`` from the
project's root. ``+period_ns`` sets the ``clk`` period (13.2 ns unless
given), and ``bx_clk`` runs at 24.95 ns from an offset of 2.017 ns, so its
edges never share a time step with a ``clk`` event at any stepping.

Edges are counted from the first rising edge of ``clk`` (edge 0). In the
cycle before edge n the bench drives the inputs for edge n at 20 % of the
period, changes any reset at 30 %, and samples the outputs seen at edge n at
45 %. An accept listed at edge n is driven in the first ``bx_clk`` cycle
that starts after edge n and is held for one ``bx_clk`` cycle.

The AXI4-Lite master acts only on edges after a cycle in which
``s_axi_phase`` was 1. It presents one transfer at a time (a write and a
read together where the case asks for it), raises ``wvalid``, ``bready``
and ``rready`` after the lags that the case gives, and presents the first
transfer after a register reset once ``s_axi_aresetn`` has been seen at 1 on
two ``clk_axi`` edges.

A case can set ``scan_mode``, and ``scan_en`` is always 0. With
``scan_mode`` at 1 the bench follows section 8 of "Region request pruner:
interface". It runs ``clk`` at 40 ns whatever ``+period_ns`` gives,
and drives an accept listed at edge n from 40 % of the period before edge
n + 2 to 40 % after it, so that edge n + 2 samples it. ``bx_accept`` and
``bx_number`` are 0 at every other time, and ``bx_clk`` keeps running. The
AXI4-Lite master then acts on every edge, and its lags count edges.

The checks below run on every edge of a run. A run ends with ``BENCH PASS``
only when none failed, every transfer completed and at least one request
word or response was compared. Otherwise it prints up to twelve mismatches,
each with its edge, expected and seen value, and ends with ``BENCH FAIL``.
It stops at the twelfth mismatch.

=====================================  ===================================================
Check                                  Rule
=====================================  ===================================================
request outputs                        ``req_valid``, ``req_first``, ``req_last`` and
                                       ``req_data`` equal the case on every edge from
                                       edge 2, and are 0 where the case has no word
write and read responses               ``bresp``, ``rresp`` and ``rdata`` equal the case's
                                       value for the edge of the address handshake
handshake window                       the handshake falls between the transfer's earliest
                                       edge and its deadline
ready rules                            ``awready`` equals ``wready``, and a ready is 1 only
                                       while its valid is 1
response rules                         no ``bvalid`` or ``rvalid`` without a transfer
                                       outstanding, and a response holds until its ready
order                                  a read is never handshaken at the edge of a write's
                                       handshake, nor before a write that was presented
                                       no later than it; a write counts as presented once
                                       ``awvalid`` and ``wvalid`` are both 1
register reset                         every ``s_axi`` ready and valid output is 0 from the
                                       fourth edge of a register reset to its end
``clk_axi`` phase                      ``s_axi_phase`` is 1 while ``rst_n`` and
                                       ``s_axi_aresetn`` are both low, and alternates on
                                       every edge from the first edge after the power-on
                                       resets that sees it at 0
time-outs                              a transfer answers within 100 edges of its deadline,
                                       and a watchdog ends a run 400 edges after its length
=====================================  ===================================================

The AXI checks start at the first edge at which a transfer may be presented,
so that the slave's outputs are judged only after its reset has acted.

In ``workload`` the bench also measures two figures at the ports. The
latency is the number of edges from a first candidate word to the
``req_first`` word that carries its number, where the n-th accept of the case
names the n-th first word. It must not vary, and its largest value is
printed as ``FIGURE latency_cycles``. ``FIGURE crossing_cycles`` is the mean
interval between the ``req_first`` words of consecutive crossings.

With ``+trace`` the bench also prints the edge, response and read data of
every handshake.

2 Reference model
=================

The model (``model/rrp_model.py``, Python standard library only) takes the
stimulus of a run, stamped with the edge that samples each input, and gives
each request word with its edge, the counters, ``STATUS``, the configuration
registers and the table as seen at every edge. It follows the interface
document section by section. The histogram, vertices and request words are
computed once per crossing from its stored hits, objects and copied
configuration, and the request words are placed at edges 120 to 151.

The interface leaves some latencies to the implementation. The model is
therefore run at two corners, and the generator keeps only what the two
agree on. Every request word must be equal at both corners, so no case that
relies on an open latency can be written. A register read is checked in the
bits that agree, and the others are masked. The corners are given in the
following table, as edges after the port edge of the event.

=========================================  ===========  ===========
Open latency                               Fast corner  Slow corner
=========================================  ===========  ===========
accept sampled after its listed edge       2            4
accept reaching the core after sampling    1            5
popped entry freed at the ``bx_clk`` side  2            8
overflow seen in ``STATUS`` and counter    3            10
event seen in a counter                    2            4
reset seen in registers of another domain  1            4
``bx_rst_n`` fall seen by first words      1            2
``STATUS.READY`` at 0 after ``bx_rst_n``   2            4
``bx_rst_n`` release seen by the core      2            6
=========================================  ===========  ===========

A first word at the port edge of the ``bx_rst_n`` fall or earlier is
handled at both corners, one at the next edge is dropped at the fast corner
only, and one two or more edges after the port edge is dropped at both. A read from four edges after that port edge sees
``STATUS.READY`` at 0 at both corners.

``STATUS.BUSY`` is seen at edges 2 to 152 of a processed crossing. The
corners move that rule two edges either way, so that every case keeps a
margin of two edges from it. The core is ready 193 edges after the last
discarded accept or dropped first word at both corners, so a case may place
a first word exactly on that edge.

The model has no capture mode. In a capture run the accepts are sampled two
edges after their listed edge and ``clk_axi`` rises on every edge, both
inside the corners above. The resets bypass their synchronizers there,
which the model does not follow, so the generator refuses a capture case
with any reset but the power-on resets.

A transfer's handshake edge is not known in advance. For every transfer the
case lists the expected response for each edge from its earliest possible
handshake to its deadline, and the bench uses the entry for the edge at which
the handshake happened. A write takes effect in the model at its earliest
handshake, and a read's expectation never includes a later transfer,
because the master presents them in order. The generator refuses a case in
which a configuration write could fall inside the window in which a crossing
copies the configuration, or a table write could straddle a change of the
table rules.

The model's other decisions are listed below with their basis in the
interface document.

.. list-table:: Model decisions
   :header-rows: 1
   :widths: 55 45

   * - Decision
     - Basis
   * - A later first word closes any open word frame, and the earlier
       crossing keeps the words it took.
     - section 4.1
   * - Every word of a dropped crossing with a valid lane counts in
       ``ERR_WORD``, also during the clear after a core reset, but not while
       ``rst_n`` is low.
     - section 4.1
   * - ``obj_first`` and ``obj_last`` count whatever ``obj_valid`` is.
     - section 4.4
   * - A first word at ``r + 259`` restarts the 192-edge count, and one at
       ``r + 260`` meets an empty queue.
     - sections 4.7 and 6.1
   * - An accept sampled while ``rst_n`` or ``bx_rst_n`` holds the accept
       capture in reset is lost and never paired.
     - section 6
   * - The n-th accept pairs with the n-th first word, also after an
       overflow, when queued accepts wait longer than 180 edges.
     - section 4.7
   * - ``THRESHOLD`` stores 1 for 0 after the byte strobes are merged.
     - section 5.2
   * - Address bits 1 and 0 are ignored, and a write to a read-only register
       answers ``SLVERR``.
     - section 5.1
   * - ``CLEARED`` and ``READY`` are registers set at the edge at which the
       core becomes cleared or ready, so a first word at ``r + 260`` is
       handled and a read sees them from ``r + 261``.
     - section 6.1
   * - The request words of a crossing in flight stop at the first edge that
       samples ``rst_n`` at 0.
     - section 6 (reset asserted asynchronously)
   * - A table word that a run reads or uses before writing it is refused by
       the generator.
     - section 4.5 (contents kept through every reset, so unknown at first)

``model/test_model.py`` checks the model against worked examples (field
packing, window ends, ties and masks, a request word worked by hand, row
clamping, a bin of 192 candidates at weight 127).

3 Cases
=======

``model/gen_cases.py`` builds every run, evaluates it at both corners and
writes ``tests/cases/NAME.txt``. Each file starts with a line saying that it
is generated. Its records are listed in the following table, and all
numbers after the tag are decimal edges or hexadecimal values.

======  ==================================================================
Record  Fields
======  ==================================================================
T       length in edges, 1 when the run measures the figures
M       ``scan_mode``, given only when it is 1
R       reset (0 ``rst_n``, 1 ``s_axi_aresetn``, 2 ``bx_rst_n``), first edge
        that samples it at 0, first edge that samples it at 1
A       edge, crossing number
W       edge, ``cand_valid``, ``cand_first``, ``cand_last``, ``cand_data``
O       edge, ``obj_valid``, ``obj_first``, ``obj_last``, ``obj_data``
X       transfer: scheduled edge, deadline, write, presented with the next
        read, address, write data, strobes, ``wvalid`` lag and response
        ready lag in ``clk_axi`` cycles, number of S records
S       first and last handshake edge, response, 1 when the response is
        checked, read data, read data mask
Q       edge, ``req_first``, ``req_last``, ``req_data``
E       end of the case
======  ==================================================================

``python3 model/gen_cases.py --check`` regenerates every case in a temporary
folder and fails when a committed case differs, which CI runs.
``--faults`` reruns the model with six deliberate faults (no fill
forwarding, forwarding that misses a hit three edges old, forwarding of the
written byte alone, no saturation, ties to the highest window, a mask of
three bins) and lists the runs whose request words change. Each fault is
caught by at least one run.

4 Runs
======

The twelve runs are listed below. Together they take about 1 s in Verilator
after a build of about 12 s. Every run starts with all three resets low for
four edges and ends with reads of ``STATUS``, every counter and the
configuration.

==============  =====  =================================================================  =========
Run             Edges  Checks                                                             Review
==============  =====  =================================================================  =========
normal          3851   twenty crossings of random candidates and objects against a
                       loaded table with random offsets, random accept leads from 14 to
                       170 edges, a threshold change between crossings, ``STATUS`` in
                       flight
workload        2778   sixteen crossings every 96 edges with 192 candidates and eight
                       objects each, the two figures, the activity for power
regs            3242   every register at reset, every byte strobe on the configuration
                       registers, reserved bits, ``THRESHOLD`` 0, unmapped and read-only
                       addresses, address bits 1 and 0, table words with strobes, a
                       write and a read together, a late ``wvalid`` and late response
                       readies, the table refused while enabled, while a crossing is in
                       flight and while the lane SRAMs clear, configuration kept through
                       a core reset
errors          4720   each error once and in runs with the counters read back: no        R3, R5,
                       accept, spacing, words after ``cand_last``, after edge 47,         R6
                       between crossings and of a dropped or disabled crossing, objects
                       before and after the frame, a ninth object, eight objects at
                       edges 48 to 55 and one at 56, a spacing error inside a word
                       frame, overflows of one and of three accepts with the numbers
                       that follow
hazards         8917   an empty crossing at the least threshold, a crossing cut by eta,   R1, R2,
                       one cluster, a threshold met and missed by one, ties between       R13,
                       clusters and windows, masks of four and five bins, the ends of     R17
                       the z range, every candidate in one bin at weight 127 (threshold
                       1020 and 1021), five full bins (5100 and 5101), ``THRESHOLD`` and
                       ``ETA_CUT`` written in the middle of a crossing, counts read back
                       from the SRAM with every count bit set in every lane and byte,
                       and eighteen fill patterns (hits of one lane on one SRAM word 1
                       to 4 edges apart, on one byte and on neighbouring bytes, early
                       and late in the frame), each with every lane as a pattern lane
                       against a reference lane
sums            8702   64 crossings of four single-bin clusters summing to a base and up  R1, R13
                       to eight more, with the threshold at the base, every bin a
                       cluster twice with complementary bit patterns, steps of single
                       bits between clusters and near ties inside a group of eight
                       windows, so that a change of one bit in a bin or window sum moves
                       or removes a vertex
objects         3332   frame flags without ``obj_valid``, a second ``obj_first`` in a
                       frame, narrowing against windows at both ends of the z range,
                       single-point and reversed object ranges, rows clamped at 0 and
                       31, unequal offsets, rows exactly at a multiple of 64 and one
                       below on every layer with odd and even ends, missing objects and
                       vertices
reset_core      10206  ``rst_n`` in mid-traffic with AXI transfers across it, accepts     R5, R8,
                       and first words through the clear, the numbers after the quiet     R14,
                       stretch, a spacing error and an overflow with the numbers that     R15
                       follow, then ``rst_n`` again with accepts leading by 150 edges.
                       Eight ``rst_n`` pulses of one ``clk`` period follow, 624 edges
                       apart, so that their phase against ``bx_clk`` steps through its
                       cycle with no gap over 4 ns at 13.2, 12.7 or 12.0 ns. At 12.0 ns
                       the first pulse leads a rise of ``bx_clk`` by 19.5 ns. Each pulse
                       comes after nine accepts in consecutive ``bx_clk`` cycles, the
                       ninth lost to the full queue, and nine first words two edges
                       apart. ``ERR_OVERFLOW`` and ``STATUS.OVERFLOW`` read 1 before
                       the pulse and 0 after it, both during the clear and once the
                       core is ready. A crossing after the last pulse takes the next
                       number
reset_edges     4011   four core resets with reads of ``STATUS`` and the table
                       handshaken at ``r + 259`` and ``r + 261``, first words at
                       ``r + 259`` and ``r + 260``, first words after 191 and 192 quiet
                       edges, accepts sampled while ``rst_n`` is low, each reset
                       followed by a crossing whose number is checked
reset_axi       1788   ``s_axi_aresetn`` in mid-traffic, reads in the first cycle after   R8
                       it, a crossing in flight with its copied configuration, a
                       disabled crossing that pops its accept, a write in the first
                       cycle after a second reset
reset_bx        5786   ``bx_rst_n`` with an accept queued, an accept in the first         R8, R14
                       ``bx_clk`` cycle after the release, crossings in flight, the
                       numbers after the quiet stretch, then ``bx_rst_n`` again with
                       accepts leading by 150 edges. Three scenarios follow, each after
                       a quiet stretch. A ``bx_rst_n`` pulse of one ``clk`` period with
                       no ``bx_clk`` edge inside it at 13.2, 12.7 or 12.0 ns, after
                       three crossings, leaves ``ERR_OVERFLOW`` and ``STATUS.OVERFLOW``
                       at 0, and a first word after it is dropped before the core is
                       ready. ``bx_rst_n`` falls between edges 0 and 1 of a crossing
                       whose accept was sampled 60 edges before, and the crossing is
                       processed with its number and counted in ``CROSSINGS``, not in
                       ``ERR_NO_ACCEPT``. Nine accepts in consecutive ``bx_clk`` cycles,
                       the ninth lost to the full queue, and nine first words two edges
                       apart are followed by a pulse of one ``clk`` period, after which
                       ``ERR_OVERFLOW`` and ``STATUS.OVERFLOW`` still read 1
capture         1710   ``scan_mode`` at 1 and ``scan_en`` at 0 throughout: the table,
                       the configuration and reads over AXI4-Lite on every edge, four
                       crossings with accept leads of 14 to 100 edges and the accepts
                       sampled on ``clk``, a first word with no accept, then a crossing
                       that takes the next accept, ``STATUS`` in flight
==============  =====  =================================================================  =========

``design.json`` lists all twelve runs, which is the limit of the sign-off
bench, so the sign-off bench and ``tb/run_verilator.sh`` (``make bench``) run
the same cases. A new scenario therefore joins an existing run after its last
crossing.

The reads of ``reset_edges`` fall on ``r + 259`` and ``r + 261`` only when the
slave handshakes a read four edges after it is scheduled and ``clk_axi``
rises on odd edges, as the RTL does now. With another latency the run still
checks every read against its own edge, but may miss the two edges, which
``+trace`` shows.

4.1 Stepping D
--------------

Stepping D's bench, model and generator are the released files with the
patches of ``eco/d`` applied to a copy in ``build/eco_d/src``
("Region request pruner: specification", section 9.2). The copy's generator
writes every case again from the patched model into ``build/eco_d/cases``,
and the patched bench reads its cases there. ``tests/cases`` keeps the
released cases, which CI compares with the released generator. The bench
holds twelve runs at most, so the crossings written for the change are
appended to the copy's ``objects`` run after its last crossing, where the
earlier words keep their edges. ``make eco-d-cases`` writes the cases, runs
the model's unit tests and counts the changed words.

Before the new crossings the run writes a new part of the table (eta codes
120 to 127) while ``CTRL.ENABLE`` is 0. Each object reads its own eta code,
whose offsets put the ends of one pair's range on the first z of a row on
some layers and one unit below it on the others, so that an end one unit off
moves a row. These ranges are the whole windows of vertex 62 for objects 0
and 1, of vertex 0 for objects 2 and 3 and of vertex 125 for objects 4 and
7, and the one-unit ranges at 500 and 0 for objects 5 and 6. The two
crossings are listed below, with the objects as (z_lo, z_hi).

.. list-table:: Crossings of stepping D in the objects run
   :header-rows: 1
   :widths: 6 18 30 46

   * - Crossing
     - Vertices
     - Objects
     - Checks
   * - 1
     - bins 62, 0 and 125, a fourth not found
     - (520,500), (500,499), (1023,0), (1,0), (1023,1022), (500,500),
       (0,0), (24,23), and a ninth (600,599)
     - whole windows in the middle and at both ends of the z range, z_lo one
       above z_hi, z_lo 1023 with z_hi 0, equal ends as ranges of one unit
       that are narrowed, empty pairs of the vertex not found, and a ninth
       object without z that is not stored and is read back in
       ``ERR_OBJECT``
   * - 2
     - bin 100 (window 784 to 823)
     - (520,500), (1023,0), (784,783)
     - an object without z whose z_lo is the window low, and empty pairs of
       the three vertices not found and the five objects not stored after a
       crossing that filled every object and three vertices

The generator gives one random object in ten z_lo above z_hi, and the
``objects`` run holds reversed ranges, so expected words of the released
crossings change on purpose. ``scripts/count_changed_words.py`` compares the
copy's cases with the released ones and gives the counts below.

===========  ==============
Run          Changed words
===========  ==============
normal       18
workload     36
objects      3
capture      12
other runs   0
total        69
===========  ==============

The ``objects`` run also gains the 64 request words of the two crossings and
35 response rows (the table part, two writes of ``CTRL`` and the read of
``ERR_OBJECT``), and 10 rows of its final reads change because those reads
come later.

The patched ``model/test_model.py`` adds seven unit tests of the rule
(class ``ObjectsWithoutZ``): windows at the low and the high end, z_lo one
above z_hi, z_lo 1023 with z_hi 0, equal ends as a range of one unit, a
vertex not found and an object not stored. Its test of empty pairs takes an
ordinary range that misses the window in place of a reversed one.

The patched bench passes all twelve runs on the patched RTL, and on stepping
D's netlist in the sign-off of run 14. On the released RTL the ``objects``,
``normal``, ``workload`` and ``capture`` runs fail.

4.2 Stepping F
--------------

Stepping F's bench, model, model tests and generator are stepping D's with
the patches of ``eco/f`` applied on top, in ``build/eco_f/src``
("Region request pruner: specification", section 11.1). The copy's
generator writes every case again into ``build/eco_f/cases``, where the
patched bench reads them. ``make eco-f-cases`` writes the cases, lists the
faults that each run catches, runs the model's unit tests and counts the
changed words against stepping D's cases.

Under the new rule a window sum equal to the threshold is no vertex, so a
crossing written with its threshold at a window sum would lose its vertex,
and with it the request words through which it catches a fill or sum
fault. The generator therefore lowers the threshold by one in these
crossings, which keep their vertices and their words:

* in ``hazards``, the four crossings in which one lane hits one bin every
  eight words, the crossings in which one lane hits the four bytes of a
  word against a reference of single hits in the other lanes, and the
  crossings of the eighteen fill patterns,
* in ``sums``, the 64 crossings, whose threshold is written one below the
  base.

The crossings at 400 and 401, 1020 and 1021, and 5100 and 5101 keep their
thresholds, so the first of each pair now checks that a window equal to
the threshold finds no vertex. The eight crossings below are appended to
``hazards`` after its last crossing, because the bench holds twelve runs
at most.

.. list-table:: Crossings of stepping F in the hazards run
   :header-rows: 1
   :widths: 40 18 42

   * - Crossing
     - ``THRESHOLD``
     - Result
   * - the cluster of window sum 400
     - 399
     - one vertex
   * - every candidate in one bin at weight 127 (window 1020)
     - 1019
     - one vertex
   * - five full bins (window 5100)
     - 5099
     - one vertex
   * - five full bins (window 5100)
     - 8191
     - no vertex, since 8191 is held and does not wrap to 0
   * - one hit of weight 1
     - 1
     - no vertex
   * - one hit of weight 2
     - 1 (kept)
     - one vertex
   * - one hit of weight 1
     - 0, stored as 1
     - no vertex
   * - two hits of weight 1 in neighbouring bins
     - 0 (kept)
     - one vertex

``scripts/count_changed_words.py`` compares the copy's cases with stepping
D's and gives the counts below. The changed words are those of the
crossings whose window sum equals the threshold, and the added words are
the 32 words of each new crossing.

===========  ==============  ============  ====================
Run          Changed words   Added words   Changed or added rows
===========  ==============  ============  ====================
hazards      24              256           16 responses
sums         0               0             1 response
other runs   0               0             0
total        24              256           17
===========  ==============  ============  ====================

The responses added to ``hazards`` are its six new writes of
``THRESHOLD``, and the others are reads that come later or, in ``sums``,
the read of ``THRESHOLD`` at its end. With ``--faults`` the patched
generator adds a seventh model fault, ``threshold_met``, which applies
stepping D's rule. It is caught by ``hazards`` alone, and the other six
faults are still caught. The patched ``model/test_model.py`` moves the
thresholds of its worked examples by one and adds tests of a window of 1
and of 2 at ``THRESHOLD`` 1, of five full bins at 5099, 5100 and 8191, of
``THRESHOLD`` 0 stored as 1, and of a full bin whose window equals the
threshold.

``make bench-f`` runs the patched bench on the copy's RTL at 12.7 ns. All
twelve runs pass, and ``workload`` gives a latency of 120 cycles and one
crossing every 96 cycles. ``make bench-f-case`` shows that the cases tell
the rules apart. The ``hazards`` run must fail, with mismatches, on
stepping D's RTL and on stepping F's RTL with the hold at 8191 taken out.
The results are given below.

=================================  ============  ===================================
RTL                                ``hazards``   First mismatch
=================================  ============  ===================================
stepping F                         passes
stepping D                         fails         edge 1525, the window equal to 400
stepping F without the saturation  fails         edge 8895, the threshold of 8191
=================================  ============  ===================================

The negative proofs (``make negative-proofs-f``) compare derivative E's
routed netlist with stepping F's RTL and stepping F's routed netlist with
stepping D's RTL. Both netlists hold derivative E's 109 spare flops, which
the check replaces, after checking their ties and their single scan load,
by their tie-low value in its copy of the netlist. Each proof passes with
13 points that differ, bits 0 to 12 of ``u_peak.search_threshold``, and
none undecided. ``make negative-proof-cases-f`` must see the check fail on
stepping F's synthesized netlist against its own RTL (a proof), on
derivative E's netlist with the allowed bits cut to 0 to 11 (bit 12
outside), and on that netlist with the D input of
``spare_c000_sdfrtp_1_0`` tied high. Stepping D's negative proofs still end
with 46 points each.

4.3 Spare cells
---------------

Derivative E's spare cells and stepping F's use of them are checked by the
project's equivalence, floorplan, mask and negative-proof scripts
("Region request pruner: specification", sections 10.9, 11.2 and 11.3).
Each of these checks passes on the real layout and must be seen to fail on
the cases below, which the listed targets build from the real layout or
netlist. Every case failed as listed, in the integrated build.

=================================  =============================================  ==========================================
Target                             Case                                           Expected failure
=================================  =============================================  ==========================================
``make equiv-e-spare-cases``       a real register's D on a spare flop's Q        refused, the spare reaches a register
                                   ``req_valid`` driven from a spare flop's Q     refused, the spare drives ``req_valid``
                                   a spare flop's D on the high tie               refused, D not on the low tie net
``make floorplan-e-cases``         a spare cell removed from cluster c017         ``spare_mix``
                                   a spare cell of c017 renamed                   ``spare_names``
                                   ``spare_c017_buf_4_0`` moved into a halo       ``spare_keepouts``
                                   a tie input of ``spare_c017_nand2_2_0`` moved  ``spare_kept``
                                   to the high tie
``make floorplan-f-case``          stepping F with the first used spare left      ``spare_kept`` alone, on that spare's new
                                   out of the ECO's list                          nets
``make masks-case``                two equal windows of derivative E's GDS        passes, 0 layers differ
                                   new mcon and met2 shapes                       passes, 2 layers differ
                                   new poly, li1 and met4 shapes                  FAIL, naming those three layers
``make negative-proof-cases-f``    stepping F's synthesized netlist against its   the change is missing (a proof)
                                   own RTL
                                   derivative E's netlist with the allowed bits   bit 12 lies outside the allowed bits
                                   cut to 0 to 11
                                   derivative E's netlist with the D input of     the spare flop is not tied off
                                   ``spare_c000_sdfrtp_1_0`` tied high
=================================  =============================================  ==========================================

The floorplan cases of derivative E run in CI and with the own checks of
``make signoff``, which also runs ``make equiv-e-spare-cases``, the cases of
stepping F and the mask cases.

4.4 Stepping G
--------------

Stepping G has stepping F's function, so stepping F's testbench, model and
cases run unchanged on its patched copy (``make bench-g``, and the bench
check of ``make lock-g`` in CI), and its coverage and mutants come from its
own design description (``designs/rrp_g.json``). Its SRAM port gates, its
layout and its power tables are checked by the project's scripts
("Region request pruner: specification", section 12.6), each of which must
be seen to fail on the cases below.

=================================  =============================================  ==========================================
Target                             Case                                           Expected failure
=================================  =============================================  ==========================================
``make negative-proof-cases-g``    stepping G's synthesized netlist against its   the change is missing (a proof)
                                   own RTL
                                   stepping G's netlist with the table's          1 of 15 points outside the 14 SRAM clock
                                   ``csb0`` inverter made a buffer                pins
                                   stepping G's netlist with lane 3's ``clk1``    1 of 14 points outside the 13 pins allowed
                                   left out of the allowed pins
``make reset-sim-g-case``          stepping G's netlist with the lane 0 port 0    unknown SRAM clock pin
                                   gate enabled by a register that reset does     ``g_lane[0].u_fill.u_sram.u_macro/clk0``
                                   not clear                                      from edge 32, RESET FAIL
``make floorplan-g-case``          a port gate moved 100 um from its pin          ``sram_gate_reach`` alone
                                   a port gate no longer fixed                    ``sram_gate_fixed`` alone
                                   spare cluster c000 moved 4.6 um                ``dropin_spares`` (and ``spare_kept``)
                                   pin ``bx_accept`` moved one site               ``dropin_pins`` alone
``make equiv-g-gate-case``         stepping G's routed netlist with the aligner   no proof: the reference's gate latch has
                                   high macro's port 0 gate written as an AND of  no partner
                                   its enable and clock
                                   that gate on the port 1 enable                 no proof, the gate's latch input the one
                                                                                  point that differs
``make clock-power-case``          stepping G's netlist read with stepping F's    a traced cell of another type
                                   power table
                                   stepping G's power table with its clock group  the traced cells miss the group by
                                   raised by 0.01 mW                              0.010 mW
``make duty-activity-case``        stepping G's duty table with lane 2's port 1   clocked on 1155 edges in the netlist, 1154
                                   one edge off                                   in the RTL run
                                   stepping F's table against stepping G's        clocked on 1536 edges in the netlist, 2777
                                   activity                                       in the RTL run
                                   an activity without the table's ``csb1``       no activity for the pin
``make power-duty-case``           a waveform without the table's ``csb1``        the signal is missing
                                   an edge window past the end of the run         the window lies outside the run
                                   a power window off the edges                   not edges 866 to 2306
                                   the whole-run report given as the sustained    its workload time is not the window's
                                   one
=================================  =============================================  ==========================================

``make signoff`` runs every case of the table, those of ``make
equiv-g-gate-case``, ``make clock-power-case`` and ``make
duty-activity-case`` (runs 31 to 33) since release 1.7.

The negative proof reads each port gate, in the netlist copy and in the
reference, as its logic with the latch open, so that the registers pair. A
fault in a gate's latch, enable or SCE then shows only at its clock pin,
which may differ, so the negative proof does not see it. Only the proof of
stepping G's netlists against its own RTL (``make equiv-g``) covers the
gates. It names the latch input of a gate on the wrong enable as the one
point that differs, and gives no proof for a gate replaced by a plain AND
(``make equiv-g-gate-case``, run 32), but the latter because eqcheck finds
the gate's latch without a partner, not through a trace that shows the
clocks parting.
With ``control_rule`` off, neither proof checks glitches on the gated
clocks. The duty count reads the RTL's waveform; ``make duty-activity``
holds it to the routed netlists' activity in the power checks' simulation
(run 33).

5 Running
=========

``tb/run_verilator.sh`` builds the bench with Verilator in
``build/bench/verilator`` and runs every case, or those named, with
``+period_ns`` from ``BENCH_PERIOD_NS`` (13.2 unless set). It uses the
behavioural cell models in ``tb/cells`` and copies of the kit's SRAM models
from ``$PDK_ROOT`` with their access printing turned off. It also reports
any same-address read and write that the SRAM models warn of. The runs in
the simulator in four states are in ``tools/sim.mk``.

A bench of its own, ``tb/rrp_core_pulse_tb.sv``, gives ``rst_n`` pulses
shorter than one ``clk`` period, which the case rows cannot. In each of 25
trials one accept is lost to the full queue (``ERR_OVERFLOW`` 1,
``STATUS`` 0xD), and ``rst_n`` is then low for 2.4 ns from 0.3 of a period
after an edge, with the time from the pulse to the next ``bx_clk`` edge in
the trial's own 1 ns window. From edge r + 261 ``ERR_OVERFLOW`` must read 0,
``STATUS`` 0x9 and ``CTRL`` 1. ``make core-pulse`` runs it in four states at
13.2, 12.7 and 12.0 ns, and ``make core-pulse-case`` must fail with the
accept queue's echo cleared by the core reset.

6 Limits
========

The following are not checked by these runs.

* Counter saturation at 65535, which no short run reaches.
* Short ``rst_n`` pulses at the phases of ``bx_clk`` between those of the
  eight pulses of ``reset_core``, which lie up to 4 ns apart, and between
  the 1 ns windows of the core pulse bench. That bench starts every pulse at
  0.3 of a ``clk`` period and runs the RTL without delays.
* The exact edges of ``STATUS.BUSY``, and readiness after a discarded
  accept, which keep margins because the accept's crossing into ``clk``
  takes an open number of edges.
* The edge at which a counter shows an event, within four edges.
* A request word stream cut by ``rst_n``, since every core reset falls
  between the word bursts of two crossings.
* Configuration writes at the edge of a first word.
* An object frame of a crossing when a later first word arrives inside its
  object window.
* ``bresp``, ``rresp`` and ``rdata`` while their valid is 0, which the
  interface leaves open.
* Scan shift, which the scan shift simulation covers.
* In capture mode, a reset after power-on and the release edges of the
  resets, which the interface leaves open there.
* Capture mode at another clock than 40 ns. The capture run keeps the test
  clock whatever period the bench is given, so its runs at 13.2, 12.7 and
  12.0 ns are the same run.
* The setup of ``bx_accept`` and ``bx_number`` in capture mode over the
  whole window of the interface. The window opens 40 % of the period before
  the sampling edge, while the shift constraints time these inputs from
  50 % before it, so the last 10 % of the period (4 ns) is not timed.
* The edges of ``clk_axi`` in a joint reset, which the phase check does not
  see, and the fall of ``s_axi_phase`` four or five edges after the first
  release of a joint reset after power-on, which no case holds.
* A reset that reaches a register's data or enable input between two edges,
  which zero-delay simulation cannot show. The reset reach check
  (``scripts/check_reset_reach.tcl``) covers it on every layout.
* Independence of the capture run from the RTL. Section 8 of the interface,
  from which the run was written, was written after the RTL and from it.

7 Mutants
=========

The sign-off command's mutant check passes, with 27 of 30 drawn mutants
caught and 18 of 20 in control logic (runs 40 and 42). The ``capture``
run catches ``clk`` inverted at pin A1 of ``rrp_clock_mux``, because its
accepts are 0 at every falling edge of ``clk``. Five drawn mutants survive every run. They are
listed below with the reason that no run at the ports shows them, or the
test that is missing.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Reason it survives
   * - ``rrp_sync``: ``stage2`` of the synchronizer of ``read_gray`` bit 2
       into ``bx_clk`` never reset
     - It differs from the design's stage only while ``bx_rst_n`` is low,
       because its first stage is reset and feeds it at the first edge
       after the release. The same reset holds the accept capture at 0, so
       the full flag that it feeds is not used. The check's proof of this
       did not finish in its time.
   * - ``rrp_fill``: synchronous reset of ``access_valid`` lost
     - ``access_valid`` still loads ``lookup_valid``, which is reset, on
       every edge. Hits stop when the core reset is asserted, so it is 0
       from the second edge of the reset. In the first, no hit arrives to
       match it, and ``add_valid``, which takes it, is held in reset.
   * - ``rrp_fill``: bit 5 of the byte offset of ``base_word`` inverted
     - The offset then lies 32 bits outside the word. Verilator keeps only
       its low five bits and selects the design's byte, so no run shows it
       there. A simulator in four states gives X and catches it. A count
       stuck at 0 in its place is caught by the ``hazards`` and ``sums``
       runs.
   * - ``rrp_regs``: ``s_axi_wvalid`` stuck at 1 in the write test of the
       read ready
     - It differs only when a read waits while ``awvalid`` is 1 and
       ``wvalid`` is 0. The mutant then serves the write first, while the
       design serves the read first and returns the value held before the
       write, as section 5.1 of the interface sets: a write counts as
       presented once ``awvalid`` and ``wvalid`` are both 1. The bench's
       order check agrees with that section. A write and read presented
       together in the cases never have a ``wvalid`` lag, so no case
       presents the read that tells them apart (run 42).
   * - ``rrp_regs``: table read data loaded in every cycle, not only at
       ``table_done``
     - Port 0 of the table SRAM is read only by table accesses and by the
       lookups of a processed crossing. A table access is served only while
       no crossing is in flight, one transfer at a time, so its read data
       does not change before the response and the loaded value is the one
       returned.
