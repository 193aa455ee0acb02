.. =============================================================================
.. interface.rst : ports, registers and transfer rules of rrp
.. =============================================================================

==================================
Region request pruner: interface
==================================

1 Conventions
=============

Every port except ``bx_accept``, ``bx_number`` and the resets is sampled or
driven on the rising edge of ``clk``. Times in this document count rising
edges of ``clk``. Edge 0 of a crossing is the edge that samples its first
candidate word (``cand_first`` at 1). A signal "at edge n" is sampled by its
receiver at that edge. All multi-bit fields are unsigned unless stated.

The core stands for everything clocked by ``clk`` after ``rst_n``. The
register interface is clocked by ``clk_axi``, which rises on every second
rising edge of ``clk``. The accept capture is clocked by ``bx_clk``.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface.

======================  ===  =====  =========  ===============================================
Port                    Dir  Width  Clock      Function
======================  ===  =====  =========  ===============================================
clk                     in   1                 core clock, 75.8 MHz (13.2 ns)
rst_n                   in   1      async      core reset, active low
cand_valid              in   4      clk        one bit per lane
cand_first              in   1      clk        first word of a crossing
cand_last               in   1      clk        last word of a crossing
cand_data               in   96     clk        four lane fields, section 3.1
obj_valid               in   1      clk        one trigger object in this cycle
obj_first               in   1      clk        first object word of a crossing
obj_last                in   1      clk        last object word of a crossing
obj_data                in   39     clk        object fields, section 3.2
req_valid               out  1      clk        request word present
req_first               out  1      clk        word 0 of a crossing
req_last                out  1      clk        word 31 of a crossing
req_data                out  64     clk        request word, section 3.3
bx_clk                  in   1                 bunch-crossing clock, 40.08 MHz, asynchronous
bx_rst_n                in   1      async      bunch-crossing reset, active low
bx_accept               in   1      bx_clk     one accepted crossing in this bx_clk cycle
bx_number               in   12     bx_clk     crossing number of that accept
s_axi_aresetn           in   1      async      register interface reset, active low
s_axi_aw*, w*, b*       --   54     clk_axi    AXI4-Lite write channels, no AWPROT
s_axi_ar*, r*           --   52     clk_axi    AXI4-Lite read channels, no ARPROT
s_axi_phase             out  1      clk        1 in each clk cycle that ends on a clk_axi edge
scan_mode               in   1      static     test mode
scan_en                 in   1      clk        scan shift enable
scan_in                 in   8      clk        chain inputs
scan_out                out  8      clk        chain outputs
======================  ===  =====  =========  ===============================================

The AXI4-Lite ports carry a 12-bit address and 32-bit data with byte
strobes (``s_axi_awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``,
``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``,
``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid``, ``rready``).
``s_axi_phase`` comes from a register and is set to 1 at once when
``rst_n`` and ``s_axi_aresetn`` are both low. The chip derives its
register-bus clock from ``clk`` and ``s_axi_phase``, so the bus master drives
the AXI inputs in step with ``clk_axi``.

2.2 Edges and timing budgets
----------------------------

The port budgets below are the share of the period that the outside world
takes. Every port goes straight to or from a register beside its pin.
The request flags, the ``s_axi`` ready, valid and response outputs and
``s_axi_phase`` also pass one gate, which forces them as soon as their reset
pin falls.

==================  ==========  ===============
Interface           Edge        Outside budget
==================  ==========  ===============
candidates          west        45 % of clk
objects             west        50 % of clk
requests            east        40 % of clk
AXI4-Lite           north       50 % of clk_axi
bx_accept, number   north       asynchronous
scan                south       50 % of clk
==================  ==========  ===============

3 Data formats
==============

3.1 Candidate word
------------------

Lane i (0 to 3) occupies ``cand_data[24*i+23 : 24*i]`` and is present when
``cand_valid[i]`` is 1. Its fields are given in the following table.

=======  ======  ==================================================
Bits     Field   Meaning
=======  ======  ==================================================
23:14    z0      track z at the beam line, 0 to 1023
13:7     weight  track weight, added to the bin count
6:0      eta     pseudorapidity code, compared with the eta cut
=======  ======  ==================================================

3.2 Object word
---------------

The fields of ``obj_data`` are given below.

=======  ======  ==================================================
Bits     Field   Meaning
=======  ======  ==================================================
38:32    eta_lo  lower pseudorapidity code of the object
31:25    eta_hi  upper pseudorapidity code of the object
24:20    phi     phi sector, copied into the request
19:10    z_lo    lower end of the object z-range
9:0      z_hi    upper end of the object z-range
=======  ======  ==================================================

3.3 Request word
----------------

Every processed crossing gives exactly 32 request words. Word k carries
vertex v = k / 8 and object o = k % 8 (vertex-major order). The fields of
``req_data`` are given below.

=======  ==========  ===============================================
Bits     Field       Meaning
=======  ==========  ===============================================
63:52    number      crossing number, from the accept queue
51:49    object      object index o, in arrival order
48:47    vertex      vertex index v, in the order found
46       empty       1 when the pair has no region, section 4.6
45:41    phi         object phi sector
40       narrowed    1 when the object z-range cut the vertex window
39:30    layer 3     row_hi[4:0], row_lo[4:0]
29:20    layer 2     row_hi[4:0], row_lo[4:0]
19:10    layer 1     row_hi[4:0], row_lo[4:0]
9:0      layer 0     row_hi[4:0], row_lo[4:0]
=======  ==========  ===============================================

In an empty word, bits 45:0 are 0.

4 Operation
===========

4.1 Crossing framing
--------------------

A crossing is framed by ``cand_first`` and ``cand_last``. Both flags count
whatever ``cand_valid`` is, and both are 0 between crossings. Every accepted
crossing sends a first word, even when it has no candidates (one word with
``cand_first`` and ``cand_last`` at 1 and ``cand_valid`` at 0). A crossing
carries at most 48 words (192 candidates). The word frame of a crossing runs
from its first word (edge 0) up to and including the word with ``cand_last``
or the word at edge 47, whichever comes first. A later first word closes any
open frame, and the earlier crossing completes with the words that it took.

A first word is handled at edge 0 by the first rule that applies:

1. The core is not ready (section 4.7). The crossing is dropped and no
   accept is popped.
2. The accept queue is empty. The crossing is dropped and counted in
   ``ERR_NO_ACCEPT``.
3. One accept is popped. If fewer than 96 edges have passed since the first
   word of the last processed crossing, the crossing is dropped and counted
   in ``ERR_SPACING``. It closes the earlier crossing's word frame, and the
   earlier crossing completes with the words that it took.
4. If ``CTRL.ENABLE`` is 0 between edges 0 and 1, the crossing is dropped
   without a count.
5. Otherwise the crossing is processed and counted in ``CROSSINGS``. It
   takes the popped crossing number and a copy of ``THRESHOLD`` and
   ``ETA_CUT`` as they stand between edges 0 and 1.

Lane candidates in the frame of a processed crossing are filled. Every
candidate word that has a valid lane and is not taken into a processed
crossing counts once in ``ERR_WORD`` (words after ``cand_last``, after edge
47, between crossings, and the words of a dropped crossing).

4.2 Histogram
-------------

NUM_BINS is 128. A candidate of lane i is filled when
``ETA_MIN <= eta <= ETA_MAX``. Its bin is ``b = (z0 * NUM_BINS) >> 10``, so a
bin is 8 z0 units wide. Each lane keeps its own 8-bit count per bin, which
adds the weight and saturates at 255. Hits of one lane on one bin in
consecutive cycles all count. The bin sum is the sum of the four lane counts
(at most 1020). The window sum of bin b is the sum of the bin sums of bins
b-2 to b+2 that exist, so the windows at either end have fewer terms.

4.3 Vertices
------------

Up to four vertices are found in turn. In each turn the window with the
largest sum among the eligible windows wins, and a tie goes to the lowest
bin. A window is eligible until it is masked. The winner is a vertex when
its sum is at least the crossing's threshold, and the search ends at the
first turn without a vertex. Each vertex masks the windows of bins b-4 to
b+4. The vertex window of vertex b covers bins b-2 to b+2 that exist, and
its z range runs from ``zlo(max(b-2, 0))`` to ``zlo(min(b+3, NUM_BINS)) - 1``,
where ``zlo(i) = ceil(i * 1024 / NUM_BINS)`` (so ``zlo(i) = 8 * i``).

In steppings A, B and D, a ``THRESHOLD`` of 5101 or more finds no vertex,
because the largest window sum is 5100 (five bins of 1020). In stepping F,
the winner is a vertex when its sum is greater than the crossing's
threshold, so ``THRESHOLD`` is the greatest window sum that does not make a
vertex. Because ``THRESHOLD`` stores 1 for 0 (section 5.2), a ``THRESHOLD``
of 0 or 1 needs a window sum of at least 2, and a ``THRESHOLD`` of 5100 or
more finds no vertex. Ties, masks and vertex windows are those of the other
steppings. Stepping F differs from stepping D in this rule alone.

4.4 Objects
-----------

Objects of a processed crossing are taken from the object words sampled at
edges 0 to 55 of that crossing. The word with ``obj_first`` at 1 opens the
object frame. Valid words while the frame is open are stored in arrival
order as objects 0 to 7. The frame closes after the word with ``obj_last``
at 1 or after edge 55. Both flags count whatever ``obj_valid`` is.
``obj_first`` inside an open frame has no effect, and a second frame in one
crossing is not opened. Every valid object word that
is not stored counts once in ``ERR_OBJECT``: a ninth and later object,
an object outside a frame, and every object while no crossing is processed.

4.5 Layer-offset table
----------------------

The table holds 512 words. Word ``{layer[1:0], eta[6:0]}`` gives two signed
16-bit offsets in z0 units for the tracks of that eta code on that barrel
layer: bits 15:0 the least offset and bits 31:16 the greatest. The table is
written and read over AXI4-Lite (section 5.3) and keeps its contents through
every reset.

4.6 Requests
------------

Pair (v, o) is empty when vertex v was not found, object o was not stored,
or ``lo > hi``. Window low and window high are the ends of the z range of
vertex v (section 4.3). In steppings A and B, ``lo = max(z_lo, window low)``
and ``hi = min(z_hi, window high)`` for every object, so a pair whose object
has ``z_lo > z_hi`` is always empty.

The trigger-object link marks an object without a z measurement (a
calorimeter object) with ``z_lo > z_hi``. In stepping D, ``lo`` is window
low and ``hi`` is window high for every pair of such an object, so the pair
is empty only when vertex v was not found or object o was not stored. For
an object with ``z_lo <= z_hi``, stepping D forms ``lo`` and ``hi`` as
steppings A and B do. An object with ``z_lo = z_hi`` is a range of one unit
in every stepping. Stepping D differs from steppings A and B in this rule
alone.

In every stepping, a pair that is not empty gives, for each layer l,

* ``low = lo + least(l, eta_lo) + 512`` and
  ``high = hi + greatest(l, eta_hi) + 512``, in signed arithmetic,
* ``row_lo = clamp(floor(low / 64), 0, 31)`` and
  ``row_hi = clamp(floor(high / 64), 0, 31)``,

where ``least`` and ``greatest`` are the two offsets of table word
``{l, eta}``. ``narrowed`` is 1 when ``[lo, hi]`` differs from the vertex
window's z range, so it is 0 for an object without a z measurement in
stepping D.

Word k of a processed crossing is at the outputs at edge 120 + k
(``req_valid`` at 1, ``req_first`` at 1 for k = 0, ``req_last`` at 1 for
k = 31). The latency L = 120 is fixed. The outputs are 0 in every other
cycle. In the three edges after ``rst_n`` falls, ``req_data`` can still
carry a word while the flags are 0. A new crossing can start every 96
edges, so the words of two crossings never overlap.

4.7 Readiness and pairing
-------------------------

The n-th accept that the core takes pairs with the n-th first word handled
under rules 3 to 5 of section 4.1. An accept must precede its first word by
8 to 180 edges of ``clk``, counted from the ``bx_clk`` edge that samples it.
The accept queue holds 8 numbers. An accept that
finds it full is lost and counted in ``ERR_OVERFLOW``, and ``STATUS.OVERFLOW``
stays 1 until the next core reset. A first word pops its accept at its
edge 1. An accept sampled at the third ``bx_clk`` edge after a pop, or later,
finds the popped entry free, and one sampled earlier may find the queue still
full.

The core is ready (``STATUS.READY`` at 1) when its lane SRAMs are clear and
the pairing is in step. After a reset of the core or of the bunch-crossing
domain, the core discards every accept that reaches it and drops every
first word (rule 1) until 192 consecutive edges have passed with neither.
Only then does it take accepts and first words again. After a reset of the
bunch-crossing domain, the 192 edges count from the release as seen through
the core's synchronizer. A first word sampled before ``bx_rst_n`` falls, or at
the first ``clk`` edge after the fall, is handled by the rules of section 4.1,
and one sampled at the third ``clk`` edge after the fall or later is dropped
by rule 1. A read whose handshake is at the fifth ``clk`` edge after the fall
or later returns ``STATUS.READY`` at 0. The first crossing after a reset
therefore needs an accept that reaches the core after ``STATUS.READY`` is 1.
A reset in mid-traffic therefore loses the crossings up to the next gap of
192 edges in the traffic, and never shifts the numbers of later crossings.

5 Registers
===========

5.1 Access
----------

The slave takes one transfer at a time. It raises ``awready`` and ``wready``
together, for one ``clk_axi`` cycle, when both ``awvalid`` and ``wvalid`` are
1. A write and a read that are presented together are served write first.
A write counts as presented once ``awvalid`` and ``wvalid`` are both 1.
A register read returns the value held just before the ``clk_axi`` edge at
which ``arvalid`` and ``arready`` are both 1. A register write takes effect
at the edge of its ``awready`` and ``wready`` handshake. ``wstrb`` selects the
bytes written, and address bits 1:0 are ignored. An address that is not
listed, and a write to a read-only register, answer ``SLVERR``, with read
data 0 and no effect. Reserved bits read 0.

5.2 Register map
----------------

The registers are listed below. Counters are 16 bits wide, saturate at
65535 and are cleared only by the core reset.

=======  ==============  ====  ==========  ==================================================
Offset   Name            Type  Reset       Fields
=======  ==============  ====  ==========  ==================================================
0x000    CTRL            RW    0x00000000  [0] ENABLE: 1 processes crossings
0x004    THRESHOLD       RW    0x00000001  [12:0] least window sum of a vertex, 0 stored as 1
0x004    THRESHOLD (F)   RW    0x00000001  [12:0] greatest window sum that makes no vertex, 0 stored as 1
0x008    ETA_CUT         RW    0x00007F00  [6:0] ETA_MIN, [14:8] ETA_MAX
0x00C    STATUS          RO    0x00000000  [0] READY, [1] BUSY, [2] OVERFLOW, [3] CLEARED
0x010    CROSSINGS       RO    0x00000000  [15:0] processed crossings
0x014    ERR_NO_ACCEPT   RO    0x00000000  [15:0] first words with an empty queue
0x018    ERR_SPACING     RO    0x00000000  [15:0] first words under 96 edges apart
0x01C    ERR_WORD        RO    0x00000000  [15:0] candidate words not taken
0x020    ERR_OBJECT      RO    0x00000000  [15:0] object words not stored
0x024    ERR_OVERFLOW    RO    0x00000000  [15:0] accepts lost to a full queue
0x800    TABLE           RW    kept        512 words, 0x800 + 4 * index
=======  ==============  ====  ==========  ==================================================

The row ``THRESHOLD (F)`` gives the field in stepping F, whose vertex rule
is given in section 4.3. Its offset, width, reset value and write rule are
those of the other steppings.

``STATUS.BUSY`` is set at edge 1 and cleared at edge 152 of a processed
crossing, so a read whose handshake is at edge 2 to 152 sees it at 1. A
counter or status bit shows an event to a read whose handshake is 4 or more
edges after the port edge of the event, and 10 or more for ``ERR_OVERFLOW``
and ``STATUS.OVERFLOW``, whose event crosses from ``bx_clk``. ``STATUS.CLEARED`` is 1 once the
lane SRAMs have been cleared after the core reset.

5.3 Table access
----------------

A table read or write is done only while ``CTRL.ENABLE`` is 0,
``STATUS.BUSY`` is 0 and ``STATUS.CLEARED`` is 1, all three as seen at the
address handshake. It then answers ``OKAY``. Otherwise it answers
``SLVERR``, a read returns 0 and the table is not changed. ``wstrb`` selects
the bytes written. A first word while ``CTRL.ENABLE`` is 0 is dropped by rule
4, so a table access never meets a lookup.

6 Resets
========

Each reset pin is taken at once by a synchronizer of its own domain, so a
pulse of any width is seen. The registers of the domain take the reset at
the second or third edge of the domain's clock after the pin falls, and
leave it on an edge as well. ``req_valid``, ``req_first``, ``req_last`` and
every ``s_axi`` ready and valid output fall as soon as their reset pin does.
A reset of one domain alone has the following effect.

===============  ===========================================================================
Reset            Effect
===============  ===========================================================================
rst_n            Clears the core, the accept queue and every counter. The lane SRAMs are
                 cleared next (section 6.1). The table keeps its contents, and the
                 configuration registers, ``clk_axi`` and ``s_axi_phase`` run on.
s_axi_aresetn    Returns the slave and the configuration registers to their reset values.
                 Every ``s_axi`` ready and valid output is 0 while in reset. A crossing in
                 flight completes with the configuration that it copied.
bx_rst_n         Clears the accept capture and the queue. The core sees the reset and drops
                 first words until the pairing is in step again (section 4.7).
===============  ===========================================================================

6.1 Core reset
--------------

Let edge r be the first edge at which ``rst_n`` is sampled at 1. The core
leaves reset at edge r + 3 and then writes zero to the 256 words of every
lane SRAM. ``STATUS.CLEARED`` and, without traffic, ``STATUS.READY`` are set at
edge r + 260. A first word at edge r + 260 or later is handled by the rules
of section 4.1, and a read or table access whose handshake is at edge r + 261
or later sees both bits at 1. While the core is in reset or clearing, table
accesses answer ``SLVERR`` and ``req_valid`` stays 0.

6.2 Register interface reset
----------------------------

While ``rst_n`` and ``s_axi_aresetn`` are both 0, ``s_axi_phase`` is 1, and
from the second or third ``clk`` edge of that time ``clk_axi`` runs at the
rate of ``clk``, so that every register of the interface takes its
synchronous reset. Four or five ``clk`` edges after the
first of the two resets is released, ``s_axi_phase`` falls and then
alternates, and ``clk_axi`` rises on every second edge of ``clk``. The first
transfer may be presented at the first ``clk_axi`` edge after
``s_axi_aresetn`` has been sampled at 1 on two ``clk_axi`` edges.

6.3 Registers read across domains
---------------------------------

The configuration registers, status and counters are reset on an edge of
their own clock, both when the reset is asserted and when it is released.
So a reset of one domain never changes them between two edges of the other.
Every register that drives an SRAM input is reset on a clock edge as well,
so that an asynchronous reset cannot corrupt a write in progress.

7 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given
below.

=================================================  ============================================
Case                                               Outcome
=================================================  ============================================
Two hits of one lane on one bin, 1 or 2 edges      Both weights count, saturating at 255
apart
Hits of one lane on neighbouring bins of one       Each bin counts its own weights only
SRAM word, 1 or 2 edges apart
Table access while a crossing is in flight         ``SLVERR``, the table is not changed
Table access while ``ENABLE`` is 1                 ``SLVERR``, the table is not changed
Counter read in the edge of an increment           Returns the value before the increment
Register write and read presented together         The write first, then the read (new value)
Configuration write during a crossing              The crossing keeps its copy from edge 0
First word while the previous crossing is under    Dropped, ``ERR_SPACING`` + 1, accept popped
96 edges old
Accept with a full queue                           Lost, ``ERR_OVERFLOW`` + 1, ``OVERFLOW`` = 1
rst_n in mid-traffic                               Crossings in flight lost, pairing rebuilt
                                                   after a gap of 192 edges
bx_rst_n in mid-traffic                            Queued accepts lost, crossings in flight
                                                   complete, pairing rebuilt after 192 edges
s_axi_aresetn in mid-traffic                       Crossings in flight complete, later first
                                                   words dropped until ``ENABLE`` is set again
=================================================  ============================================

8 Capture mode
==============

Capture is the test state with ``scan_mode`` at 1 and ``scan_en`` at 0.
``scan_mode`` is set before the resets are released and held for all of
test. The block then runs its function on ``clk`` alone, at the test clock
rate of 25 MHz (40 ns), and the ports behave as in sections 2 to 7 except
for the differences in the following table.

======================  ======================================================================
Port                    In capture mode
======================  ======================================================================
bx_accept, bx_number    Sampled on the rising edge of ``clk``. An accept counts at each edge
                        that samples ``bx_accept`` at 1, with the number sampled at that edge,
                        and the lead of section 4.7 counts from that edge.
bx_clk                  Not used.
s_axi_*                 ``clk_axi`` rises on every rising edge of ``clk``, so the master drives
                        the register interface on every edge. ``s_axi_phase`` falls at the
                        third ``clk`` edge after a joint reset ends, then alternates, and
                        does not mark the ``clk_axi`` edges.
resets                  Each reset acts from its pin on every register of its domain, with no
                        synchronizer. The release edges of section 6 do not apply. A reset
                        must be held low across a rising edge of ``clk``, at which the
                        synchronously reset registers take it.
======================  ======================================================================

``bx_accept`` and ``bx_number`` need to be stable only from 40 % of the
period before the rising edge that samples them to 40 % after it, and their
value at a falling edge of ``clk`` has no effect. This holds because in
capture mode the accept capture takes the rising edge of ``clk`` in place
of ``bx_clk`` ("Region request pruner: specification", section 2.3), and no
register samples these inputs on the falling edge.
