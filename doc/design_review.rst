.. =============================================================================
.. design_review.rst : findings of the plan review and their cover
.. =============================================================================

=================================
Region request pruner: review
=================================

1 Findings
==========

The plan was read before any design work in three parts (ordinary
operation, limits with errors and mode changes, and budgets), which gave
R1 to R13. A second reading of the plan and the requirements gave R14 to
R17, a reading of the stepping A repository gave R18 to R22, the release
1.0 review with the stepping C plan review gave R23 to R31, and the release
1.1 review gave R32 to R34. The stepping D plan review read the plan's
section on stepping D with the requirements and the released project. It
found no fault in the change itself and gave E1 to E3, which concern how
stepping D is verified and signed off. The derivative E plan review read
the plan's section on derivative E with the requirements and the released
project. It recomputed the outline (489 rows, a die of 3,122,973 um2),
worked the channels, strips and pin sections through, found them sound,
and gave F1 to F5. The stepping F plan review read the plan's section on
derivative E's spare cells and stepping F with the requirements, the
released project and the sign-off command's documentation. It worked the
strict threshold through the peak finder at thresholds 0, 1, 2, 5100 and
8191, found that exactly the 13 search-threshold bits differ between the
functions, and gave G1 to G3. The stepping G plan review read the plan's
section on stepping G with the requirements, the released RTL, the workload
case and the SRAM and clock-gate Liberty. It found every port enable to be
a register or an OR of registers with about 10 ns of setup margin, no
capture register that reads data from a cycle without a read, and the
half-cycle read within its budget against a gate delay of 0.15 to 0.3 ns,
and gave H1 to H3.
Each finding below gives the failing case, its severity, the fix
and the test or run that covers it. Run names are testbench runs
(``+test=NAME``) or flow and check scripts.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Threshold 0 and an empty crossing: window 0 wins four times, giving
       four identical vertices.
     - medium
     - A masked window is not eligible, the threshold's least value is 1,
       and the search ends when no eligible window reaches it.
     - ``hazards``: empty crossing, one cluster, ties, threshold 0 written
   * - R2
     - Lane words at cycles 45 and 47 on one SRAM word: the second read meets
       the first write. Forwarding a single byte gives a neighbouring bin
       both weights.
     - medium
     - Writes carry the whole word. A read whose word is written in that
       cycle or still in flight takes the youngest in-flight word.
     - ``hazards``: back-to-back and one-apart hits on one word, one byte and
       neighbouring bytes, every lane
   * - R3
     - Eight objects at cycles 40 to 47 with one lookup a cycle finish at 106,
       after pair 7 needs object 7 at cycle 99.
     - medium
     - Objects arrive by cycle 55. Lookups use both table ports, two a
       cycle, ready by cycle 91.
     - ``objects``: eight objects at the end of the window and one after it
   * - R4
     - Port-1 pins of the kit's SRAM lie on three edges, so facing port 1 to
       the channel routes half the read address round each macro.
     - medium
     - The bottom edge faces the channel, and a strip of rows along the dout1
       edge holds the capture registers.
     - floorplan check in CI, placed timing of the read paths
   * - R5
     - Accepts queue up during the SRAM clear after a core reset while first
       words are dropped without a pop, so later requests carry old numbers.
     - high
     - Dropped first words pop their accept, accepts lead by 8 cycles at
       least, an overflow is sticky, and the pairing is rebuilt after a
       reset (R14).
     - ``reset_core``, ``reset_edges``, ``errors``
   * - R6
     - Counters on clk_axi see every second clk edge and miss one-cycle
       events. The overflow reached clk_axi unsynchronized.
     - medium
     - Count on clk, read over synchronous clk to clk_axi paths, and carry
       the overflow through a synchronizer into clk.
     - ``errors``: each error once and in runs, counters read back
   * - R7
     - Shifting 0101 through the core reset synchronizer clears most flops
       every second cycle.
     - high
     - In scan_mode each reset comes straight from its pin through a mux in
       the synchronizer wrapper.
     - scan shift simulation through every chain
   * - R8
     - s_axi_aresetn falls 0.1 ns before the edge at which the core copies the
       configuration, which is caught half cleared.
     - medium
     - Registers that another domain reads are reset on their own clock
       edge, at assertion and release.
     - ``reset_axi``, ``reset_core``, ``reset_bx``: next crossing checked
   * - R9
     - met4 is obstructed over 97 % of each SRAM, and a macro turned by 90
       degrees meets the met5 straps only by chance.
     - high
     - met4 straps stop at the macro halos, no macro is turned by 90
       degrees, met5 lands on the vertical ring sides.
     - grid and IR checks of the sign-off run, floorplan check
   * - R10
     - 300 um of routed met2 on an SRAM dout pin is past its 27.6 fF limit.
     - medium
     - Capture registers stand within 150 um of the dout1 pins.
     - electrical check, placed timing of the read paths
   * - R11
     - A flow that stops at zero slack at 13.2 ns leaves every path short at
       12.7 ns inside the 4 % ECO cap.
     - medium
     - Synthesis and every repair of stepping A carry a 0.5 ns setup
       margin.
     - slack at 12.7 ns reported beside 13.2 ns in each run record
   * - R12
     - The core formula left out taps while the definition counted them.
     - medium
     - Starting utilization is cells and macros over the core at
       initialisation, and the placed figure with taps is reported beside
       it.
     - floorplan check in CI
   * - R13
     - Bit 10 of every 11-bit bin sum never toggles.
     - medium
     - The field stays 11 bits, bit 10 is zero by construction and synthesis
       removes it.
     - ``hazards``: every candidate in one bin at weight 127
   * - R14
     - A reset of either domain in mid-traffic, with accepts leading first
       words by 150 cycles, empties the queue of two numbers, so every later
       crossing takes the number of the next one.
     - high
     - An accept leads its first word by at most 180 cycles. After a reset
       the core discards accepts and first words until 192 edges pass with
       neither, then pairs again.
     - ``reset_bx`` (accepts leading by 150 cycles), ``reset_core``: later
       numbers checked
   * - R15
     - A core reset alone, asserted just before a clk edge during an AXI
       write, changes the clock-gate enable as the latch closes and cuts or
       drops a clk_axi pulse.
     - high
     - The divider's toggle register is set only while both rst_n and
       s_axi_aresetn are low, so clk_axi then runs with clk and the register
       interface takes its synchronous reset.
     - ``reset_core``: s_axi_phase checked at every edge through rst_n alone,
       AXI transfers across the reset
   * - R16
     - An asynchronous reset just before a clk edge clears some table
       address bits while the write strobe is still active, and overwrites
       another table word.
     - medium
     - Every register that drives an SRAM input is reset on a clock edge or
       not at all, by a reset that is asserted and released on the clock.
     - ``make sram-inputs`` in CI: no asynchronously reset register or reset
       port reaches an SRAM input of the placed layout
   * - R17
     - An accepted crossing without candidates sends a first word with no
       valid lane. If the flag were qualified by cand_valid, its number would
       pass to the next crossing.
     - medium
     - cand_first and cand_last count whatever cand_valid is, and every
       accepted crossing sends a first word.
     - ``hazards``: crossing without candidates
   * - R18
     - The testbench runs only in Verilator, which is two-state, so an
       unknown request word that the four-state simulator would show passes
       every run.
     - medium
     - The bench's cases also run in the four-state simulator at 13.2 and
       12.7 ns in CI.
     - ``make bench-four-state`` in CI, seen to fail on an aligner flag that
       is not reset (request seen as X)
   * - R19
     - The tool check of CI and the names of the equivalence targets name
       the tools outside the tools folder, so a change of tool reaches CI
       and the README.
     - low
     - The tool check is a make target of the tools folder, and the targets
       are named by the step (``equiv``, ``equiv-placed``, ``equiv-final``).
     - ``make check-tools`` in CI
   * - R20
     - No run drives traffic with ``scan_mode`` at 1, so the bunch-crossing
       registers taking an inverted ``clk`` through the clock mux pass every
       run.
     - medium
     - A capture-mode run holds the accepts only around the rising edge of
       clk and pairs four crossings.
     - ``capture``, which kills the clock mux mutant
   * - R21
     - The specification gives no planned size beside the size bar, which
       reads as twice the requirements' estimate.
     - low
     - The specification gives the synthesized and routed counts of run 06
       and calls the bar a ceiling.
     - sign-off size check, runs 06 and later
   * - R22
     - The integration notes give no clock insertion delay or skew, which
       the chip needs to balance its tree to the block.
     - medium
     - The clock report gives the insertion delay to the registers, the SRAM
       clock pins and the port registers, and the integration notes list it
       for each stepping and corner.
     - clock reports of the final run, integration notes section 2
   * - R23
     - The ECO stage records and writes views but has no edits,
       legalization, rerouting or fill, and make builds round 0 alone.
     - high
     - A round runs its edit script, then legalizes, reroutes, repairs
       antennas, refills and checks the router's DRC, and make has a rule
       for every round of each stepping.
     - stepping C round 1 (run 10)
   * - R24
     - The hand-off timing views were read back, but no path was timed on
       them, so a view that is wrong at a port passes.
     - medium
     - Each view is timed at a small top level against the flat block at the
       same budgets, per port, at the slow and fast corners.
     - ``make views-check`` for each stepping, integration notes section 7
   * - R25
     - ``make signoff`` exits 0 while stepping B is OPEN, because the
       command returns 0 for OPEN, so the log does not say which stepping
       is signed off.
     - low
     - The target ends with one verdict line for each configuration and
       fails unless each is SIGNOFF PASS.
     - ``make signoff`` (run 11)
   * - R26
     - A gate sized up in place overlaps fill or a neighbour, and an added
       buffer finds no free site.
     - high
     - A round removes the fill, legalizes every cell whose master or place
       changed with all others locked and the clock tree held, counts the
       neighbours that the repair pushed aside, repairs antennas, refills
       and takes its cell list after the refill.
     - placement check and router DRC of each round (run 10), sign-off
       placement and DRC checks
   * - R27
     - A round that times its edits on the start's parasitics misses the
       capacitance of the nets that the edits made or moved.
     - high
     - Each round is extracted at both corners after routing, its
       after-figures come from that extraction, and the next round reads it.
     - round timing table beside the sign-off figures (run 10)
   * - R28
     - A round that times only the functional mode at the slow corner misses
       the worst hold, which is in shift mode at the fast corner.
     - medium
     - Each round is timed in four one-corner sessions, functional and
       shift, slow and fast, at the stepping's period.
     - four-session table of each round (run 10)
   * - R29
     - A shared ECO stage reruns stepping B's round 0 with stepping C's
       steps after a change of the script, so stepping B's DEF no longer
       equals stepping A's.
     - medium
     - A round without an edit script copies its start, edits are kept per
       stepping, and each stepping's hand-off holds its own scripts.
     - ``make eco-unchanged`` and stepping B's sign-off as at release 1.0
       (run 11). Since R32, round 0 alone has no edit script, and its copy
       of stepping A's database starts the rounds (run 12).
   * - R30
     - The cap counted as a net difference lets an instance changed and then
       changed back escape the count.
     - medium
     - One list of every stepping A instance touched in any round, and of
       every added instance, is held to 1,542 and recorded beside each
       round's counts.
     - round record, and ``make eco-cap-case``, which must stop on a list
       one name over the cap
   * - R31
     - A capture register that a round moves can end far from its SRAM dout
       pin, which drives only 27.6 fF. The ECO stage's own extraction reads
       about 0.1 ns worse than the sign-off's, so fixing to it spends cap on
       margin.
     - low
     - A round stops if a capture register lies over 150 um from its pin.
       Round 1 aims at the ECO stage's own slack and is judged by the
       sign-off.
     - round record (capture distance), run 10
   * - R32
     - Stepping B, on which the requirements close the job, is not signed
       off: its ECO changed nothing, so its layout equals stepping A's and
       the frozen check refuses it, while the 12.0 ns rounds are a second
       ECO database on that same layout.
     - high
     - Stepping B carries the rounds that close 12.0 ns, timed at 12.0 ns,
       in one ECO database that is signed off at 12.7 ns (``rrp_b``) and at
       12.0 ns (``rrp_c``), both with the frozen start at stepping A's
       routed DEF. The tool row and ``make eco-unchanged`` are removed.
     - stepping B's sign-off with frozen passing, 3 added, 320 resized and
       86 moved (runs 12 and 13)
   * - R33
     - The README names release tags that the repository as landed does not
       carry.
     - low
     - Each release is named by its commit in the README and in its run
       record, and no tag is claimed.
     - README status, run records 09, 11 and 13
   * - R34
     - The frozen check counts 86 moved cells where the round record counts
       88 against the same start, and the cause was not looked into.
     - low
     - The two are the antenna diodes ANTENNA_1 and ANTENNA_3, which round 1
       moved. The round record counts them, as the bound counts every
       standard cell but taps and fill, and the frozen figure does not. The
       record now gives the moved diodes apart.
     - round record beside the frozen figures (run 12)
   * - E1
     - The released cases keep the released expected words. Object 6 of the
       ``objects`` crossing at edge 2420 (z_lo 800, z_hi 700) meets vertices
       at bins 0, 125 and 62. Its word at edge 2546 is expected empty, and
       stepping D gives rows 8 to 9 on every layer with phi 7. One random
       object in ten has z_lo above z_hi, so words of the ``normal``,
       ``workload`` and ``capture`` runs change too.
     - high
     - The patched generator writes every case of the copy again from the
       patched model into ``build/eco_d/cases``, and the patched testbench
       reads them there. ``tests/cases`` keeps the released cases, which CI
       compares.
     - ``make eco-d-cases`` with the count of changed words (69 changed and
       64 added), and the patched bench on the patched RTL and on stepping
       D's netlist (``rrp_d`` bench and gate-level simulation, run 14)
   * - E2
     - The bench holds twelve runs at most, and the released bench has
       twelve. A thirteenth run for the change fails the bench item of the
       design check, so ``rrp_d`` could never pass.
     - high
     - The crossings of the change join the copy's ``objects`` run, after
       its last crossing.
     - ``rrp_d`` design and bench checks with twelve runs (run 14), and the
       two crossings appended to the copy's ``objects`` run
   * - E3
     - The proof script exits non-zero when a patch does not apply, when the
       reference is not written, when the tool does not start and on a
       time-out. A proof that must fail, judged by its exit status, then
       passes with nothing compared.
     - medium
     - A negative proof passes only when points differ, none is left
       undecided, and every one that differs lies in the empty, phi and row
       fields of the narrowing unit's result register. Any other outcome
       fails.
     - ``make negative-proofs`` (46 points in each of the two proofs) and
       ``make negative-proof-cases``, which must fail on a proof, on a point
       outside the result register and on a missing netlist (run 14)
   * - F1
     - With a 60 um channel between lane 1 and the table, the met4 pair at
       1085.09 um, lined up on the lane channel, straddles the table's halo
       edge in front of its addr0, csb0 and web0 pins. A narrow slot between
       a pair and the table's west edge overflowed in stepping A's first
       global route.
     - high
     - A gap of 90 um between lane 1 and the table, which leaves the pair
       15.07 um clear of the halo. The floorplan stage stops on a pair that
       straddles a halo or stands within 10 um of one, and writes the pair
       places and gaps into its record. The floorplan check's
       ``strap_clearance`` item reads the layout's met4 straps.
     - the floorplan record's strap lines and the global route of run 16,
       with no overflow on any layer, and ``make floorplan-e-cases``, in
       which the table moved about 30 um west fails ``strap_clearance``
   * - F2
     - The floorplan check in CI after global placement reads scan chains
       that are stitched in the next stage, so its chain items fail on every
       landing.
     - high
     - CI runs the derivative through detailed placement and then its
       floorplan check, as for stepping A.
     - ``make pnr-e-place`` and then ``make pnr-e-check`` in CI
       (``.ci/run``)
   * - F3
     - The plan said the IR drop would fall. Seven met5 straps a net keep
       the met5 drop about level, and the logic current per unit of core
       rises by about 30 %, which raises the met4 and rail drops.
     - low
     - The plan expects the drop to stay level or rise, inside 3 %.
     - the sign-off of run 17, with 0.745 % on VDD and 0.782 % on VSS
       against 3 %. VSS rose from stepping B's 0.647 %, and VDD fell from
       0.883 %, because no SRAM of the derivative stands as far from a fed
       edge as stepping B's table (``make ir-worst-nodes``, specification
       section 10.4). The final layout gives 0.751 % and 0.789 % (run 23).
   * - F4
     - The released check wants flush macros at four corners. Nothing stands
       at the derivative's north-east corner, so the check fails on a
       correct floorplan.
     - low
     - The derivative's targets (``scripts/floorplan_targets_e.tcl``)
       expect the north-west, south-west and south-east corners.
     - ``make pnr-e-check``, and the case ``stepping_a_flush`` of ``make
       floorplan-e-cases``, in which stepping A's placement fails
       ``macros_flush``
   * - F5
     - The released check allowed 0.005 around its target, 59.5 % to 60.5 %
       at 0.60, while the plan and the die-area goal allow 59.4 % to 60.6 %.
       At 491 rows the utilization is 59.46 % and the die 3,148,027 um2,
       which meets the goal and fails the check.
     - low
     - One band, 0.594 to 0.606, in the plan and in the derivative's
       check. The check takes a band from its targets, and the released
       targets give 0.455 to 0.465 for stepping A.
     - the derivative's floorplan check, with a starting utilization of
       0.5994 (run 16), and the case ``stepping_a`` of ``make
       floorplan-e-cases``, which fails ``starting_utilization``
   * - G1
     - The copy plus one, saturating, needs about 44 cells, 12 of them
       XOR-type. With one xor2 and one xnor2 a cluster on a 150 um grid, the
       patch spreads over five or six clusters, the farthest 150 to 240 um
       from the flops. That wire is 26 to 42 fF, where an xor2_1 or a21oi_1
       reaches the 0.5 ns slew limit at 13.5 fF at the slow corner, and no
       cell may be added or resized.
     - high
     - A 100 um grid (109 clusters) with two xor2_1, two xnor2_1 and two
       buf_4 a cluster and drive-2 nand2, nor2, a21oi and o21ai. Long patch
       nets are driven through a spare buf_4. The spare plan is judged by a
       trial mapping of stepping F's patch before derivative E's spares are
       fixed. The first mapping failed, so each bit slice is now mapped
       beside its hold mux and joins the copy's net there. A mix of four
       buf_4 and three nand2_2 was tried and taken back, because the layout
       did not stand it.
     - the trial mapping and its slew and timing (``make eco-f-trial`` and
       ``make eco-f-timing``, runs 20 and 21), and the electrical and slack
       items of ``rrp_f``. The first mapping gave 1.005 ns on 7 of 105 nets
       routed, and the second 0.637 ns on 1 of 78, so the electrical item
       of ``rrp_f`` still failed on that net. The final mapping on
       derivative E's final layout (run 21) routes every patch net within
       0.391 ns, and the electrical and slack items of ``rrp_f`` passed in
       runs 21 and 24.
   * - G2
     - The released load wires bits 12 to 1 of the copy straight into the
       hold muxes. The patch detaches them there, and rerouting a whole net
       whose route has a met4 segment changes met4, so the held layers item
       and the mask list both fail.
     - medium
     - A net that only loses a sink keeps its wiring and is cut at the pin
       end on met1 to met3, back to a held met4 jumper where it meets one.
       The met4 and met5 shapes of every touched net are listed from E's
       DEF before the mapping, and a layer that must change leaves the held
       list only with a written reason.
     - the frozen item of ``rrp_f`` with met4, via4 and met5 held (9 of 9
       passed in run 21), and the mask list of ``make masks-f``, in which
       only mcon, met1, via, met2, via2 and met3 differ. ``make masks-case``
       must fail on new poly, li1 and met4 shapes.
   * - G3
     - Spare flops kept off the chains would put an unscanned register into
       the design as soon as a later change used one, and the scan checks,
       which count only scan cells, would still pass.
     - low
     - The spare flops are sdfrtp_1 scan flops with asynchronous reset,
       placed before scan stitching and stitched into the eight chains like
       every other flop.
     - the scan shift simulation through every chain of derivative E (``make
       scan-shift-final-e``, eight chains of 1,056 flops, SCAN PASS in run
       23) and of stepping F (``make scan-shift-final-f``, on the same
       chains, SCAN PASS in runs 21 and 24)
   * - H1
     - The sign-off averages power over the whole workload run, 2,777 edges,
       of which about 1,186 are reset, configuration and drain. A gate held
       open from a crossing's first word to its last request saves the idle
       edges alone and meets a goal of 98.0 mW, so such a goal does not show
       whether gating by port works. Duties over the whole run also cannot be
       compared with duties per 96 cycles.
     - high
     - The goal stays on the whole-run figure, as for every released power
       figure, and is set at 93.0 mW, which only gating by port meets
       (about 95 mW for the coarse gate). Steppings F and G are also
       measured over whole sustained periods, edges 866 to 2,305, and both
       figures and every port's duty are reported.
     - the power goal of ``rrp_g`` (90.3 mW against 93.0 mW, run 26) and
       the power and duty tables of ``make power-duty-g`` (run 27), whose
       case target ``make power-duty-case`` fails on a missing signal, a
       window past the run and a whole-run report given as a sustained one
   * - H2
     - The 2 kB table charges 13.81 pJ on each clock edge, not 9.59 pJ, so
       the seven macros take 22.5 mW of clock-pin power, not 21.1 mW. A
       lane's port 1 also reads less than its port 0 writes, since a hit on
       a word in flight reads nothing.
     - low
     - Section 12.2 of the specification gives the corrected figures and
       the measured duties.
     - the duty and power tables of run 27: 22.58 mW of SRAM Liberty power
       in stepping F against 22.47 mW from the clock-pin energies, and lane
       port 1 duties of 1,108 to 1,155 edges against 1,536 on port 0
   * - H3
     - A tied scan enable on the SRAM gates is held by a constant cell, and
       the released clock-tree stage counts every clock gate whose SCE has a
       net and stops when the ``scan_en`` tree reaches fewer of them.
       Section 2.3 also drives every gate's SCE from ``scan_en``.
     - low
     - The SRAM gates take ``scan_en``, so in shift the macros are clocked
       on every cycle as before, and with ``scan_en`` at 0 the function is
       unchanged.
     - stepping G's clock-tree stage, whose ``scan_en`` tree reached all
       8,554 SCE pins (run 26), and the scan shift simulation of its routed
       netlist (``make scan-shift-final-g``, eight chains of 1,056 flops,
       SCAN PASS)
