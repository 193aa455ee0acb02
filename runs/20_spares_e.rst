.. =============================================================================
.. 20_spares_e.rst : spare clusters in derivative E
.. =============================================================================

=======================================
Run 20: spare clusters in derivative E
=======================================

1 Run
=====

Derivative E was built again from floorplan to GDS with spare clusters
(``make pnr-e-place``, then ``make pnr-e-route pnr-e-gds PNR_THREADS=4``).
The spare stage (``flow/spares.tcl``) runs at the start of the stitching
stage, only where the settings give a spare pitch, so the clusters stand
after global placement and their flops join the chains. It took about 1 s
inside a 16 s run to detailed placement, and the rest took 103 s to GDS.

Every grid point of a 100 um grid over the core is taken where a cluster,
with 5 um of clearance, lies clear of every macro halo, every dout1 strip
from its macro to the core edge, every capture region and every channel
under soft blockage. Each cluster is three rows of cells packed past the
taps, placed FIRM, so that the legalizer of later stages moves the other
cells round them. Gates, tie cells and tie nets are dont_touch. The spare
flop (``sdfrtp_1``) is not, because a dont_touch flop stops the tree
builder. It is clocked from the ``clk`` port's net, takes the scan enable
branch of the nearest scan flop, and has D tied low and RESET_B tied high.
The conb_1 of a cluster keeps a free site on both sides.

Stepping A's stitching stage, run again with the changed script, wrote a
database, DEF, netlist, chain list and record byte-equal to those of the
release build, and its rebuilt placement and detailed placement DEFs and
netlist were also byte-equal.

2 Spares
========

The spare stage's record (``build/pnr_e/reports/5_spares.rpt``) gives the
figures below.

.. code-block:: text

   spare_pitch_um          100.0
   spare_clusters          109
   spare_cells             2071
   spare_flops             109
   spare_area_um2          16502
   spare_core_share        0.0055
   starting_utilization    0.5994
   starting_with_spares    0.6048
   placed_before_spares    0.6193
   placed_with_spares      0.6248

A cluster holds 19 cells: two inv_2, two nand2_2, two nor2_2, two xor2_1,
two xnor2_1, one a21oi_2, one o21ai_2, one mux2_2, two buf_4, two diode_2,
one sdfrtp_1 and one conb_1. The spare area is 0.55 % of the core, against
the plan's estimate of about 0.45 %, because each cluster carries its own
tie cell and a whole scan flop. The floorplan check counts 85 clusters in
the central channel, 16 in the north row (the north-east corner) and 8 in
the south row (between lane 3 and the low aligner).

The chains hold 1,056 flops each (8,448 scan flops, 109 of them spares),
and the scan enable tree gained 103 repeaters for its 109 new loads.

3 Layout before and after
=========================

The flow's figures before (run 16) and after the spares are given below.
Setup is at the slow corner and 12.7 ns. The routed figures are the clock
reports', each with its own extraction. Routed hold is given for functional
and shift mode at the fast corner.

=====================  =====================  =====================
Figure                 Without spares         With spares
=====================  =====================  =====================
Setup, placement       +1.032 ns              +0.913 ns
Setup, clock tree      +0.660 ns              +0.517 ns
Setup, global route    +0.697 ns              +0.559 ns
Setup, routed          +0.491 ns              +0.527 ns
Hold, routed, func     +0.116 ns              +0.119 ns
Hold, routed, shift    +0.035 ns              +0.055 ns
Cells, placement       36,319                 38,380
Cells, routed          39,428                 41,469
Placed utilization     63.0 %                 63.5 %
Routed utilization     64.0 %                 64.5 %
Overflow               0                      0
Router violations      0                      0
clk skew, slow         0.293 ns               0.342 ns
clk sinks              8,102                  8,211
=====================  =====================  =====================

Setup at placement and global route loses about 0.12 to 0.14 ns to the
denser rows round the clusters, and stays above the 0.5 ns margin. The
routed slack rose by 0.036 ns, within the spread of one routing. Skew grew
by 0.049 ns and port-register deviation from 0.127 ns to 0.177 ns (limit
0.300 ns), with no slew, capacitance or fanout violation in the clock
report.

4 Checks
========

The floorplan check of derivative E now holds the spare grid to the targets
of ``scripts/floorplan_targets_e.tcl``. On the routed layout
(``make floorplan-final-e``) its spare items read as follows.

.. code-block:: text

   PASS spare_names 0 cells and 0 nets outside a cluster
   PASS spare_mix 109 clusters, 0 with another mix
   PASS spare_keepouts
   PASS spare_grid pitch 100 um, tolerance 10 um
   PASS spare_regions channel 85 of 93.3, north_row 16 of 23.4, south_row 8 of 10.4 grid points, 0 free sites beyond 140.0 um
   PASS spare_kept 2071 spares of the spare stage, 0 changed
   PASS spare_count 109 clusters, target 100 to 120
   PASS spare_area 2071 cells, 16502 um2, 0.0055 of the core beside a starting utilization of 0.5994, limit 0.0075
   floorplan check: 56 passed, 0 failed

``spare_kept`` compares every spare with the spare stage's DEF: master,
place, orientation and the net of every gate pin. The clock, scan input,
scan enable and output of a spare flop need only stay connected, since the
tree, hold repair and the scan enable tree may buffer them. A read of the
routed database found all 1,962 spare gates and 218 tie nets dont_touch,
all 2,071 spares FIRM, and no spare flop dont_touch.

``make floorplan-e-cases`` adds four wrong layouts, each of which fails at
its item.

.. code-block:: text

   case layout_spare_keepouts: FAIL spare_keepouts spare_c017_buf_4_0 in a halo
   case layout_spare_kept: FAIL spare_kept 2071 spares of the spare stage, 1 changed {spare_c017_nand2_2_0/A on spare_c017_hi}
   case layout_spare_mix: FAIL spare_mix 109 clusters, 1 with another mix c017
   case layout_spare_names: FAIL spare_names 1 cells and 0 nets outside a cluster spare_c017_inverter
   floorplan cases: 9 passed, 0 failed

The other own checks passed on the layout with spares.

.. code-block:: text

   prove.tcl: build/pnr_e/7_detail_place.v is equivalent to the RTL
   prove.tcl: build/pnr_e/final.v is equivalent to the RTL
   scan chains: 8448 flops in 8 chains, lengths 1056 1056 1056 1056 1056 1056 1056 1056
   rrp_scan_tb: SCAN PASS, exit 0, 11 s, log build/scan_e/scan_shift.log
   rrp_reset_tb: RESET PASS, exit 0, 1 s, log build/scan_e/reset_netlist.log
   sram inputs check: 7 passed, 0 failed
   floorplan check: 56 passed, 0 failed
   SIGNOFF PARTIAL rrp_e (not signed off): 5 passed; not run: ...

The last line is the early run on the placed DEF (``make early-e``), whose
five items all passed. The sign-off command's slack and electrical items on
the routed layout (``signoff run signoff/rrp_e.toml --only slack,electrical``)
passed too, with 45 and 19 items.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 76 s
   PASS  slack        45 of 45 items passed, 77 s
   figures: period_ns=12.7 setup_slack_ns=0.64138 hold_slack_ns=0.054603

Against run 17 (+0.792 ns setup, +0.030 ns hold) the sign-off setup slack
fell by 0.151 ns and the hold slack rose by 0.025 ns.

5 Equivalence
=============

Both proofs of ``make equiv-e`` hold scan enable at 0 and let registers
match freely. The proof of the routed netlist with spares is compared below
with the same proof of run 16's routed netlist. Both are equivalent.

=========================================  ==============  ==============
Figure of the proof's report               Without spares  With spares
=========================================  ==============  ==============
Registers, golden and netlist              8,455 / 8,431   8,455 / 8,540
Points on one side alone                   0               0
Compare points of the netlist              34,384          35,147
Cells that only load a net, let off        21              239
Instances dropped from the netlist         20,282          20,282
Golden compare points compared             786             786
=========================================  ==============  ==============

The 109 spare flops are read as registers of the netlist with no partner in
the golden design, and no point stands on one side alone, so none is left
unmatched. A free register with no partner that reached a compared point
would show as a difference, and none does: with scan enable at 0 a spare
flop's output reaches only the scan input of the next flop in its chain.
The 218 spare diodes are the new cells that only load a net. The spare
gates drive nothing and add no compare point. The proof prints these as
counts, not by instance.

6 Sign-off
==========

A whole sign-off run of ``rrp_e`` on the layout with spares (16 minutes,
without ``--record``) passed 29 items and failed the record item alone.

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 4.8679e+05, recorded as 4.7059e+05 (within 9.41e+03)
           fail wire_length_um: 1.9968e+06, recorded as 1.937e+06 (within 3.87e+04)
   SIGNOFF FAIL rrp_e (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The recorded figures are those of run 17, without spares. The spares and
the wiring to their flops and tie cells add 16,200 um2 of cells (3.4 %)
and 59,800 um of wire (3.1 %), both beyond the record's 2 % tolerance. The
record is to be written again with ``--record`` once the spare plan is
fixed by the trial mapping of stepping F's patch. The run gave 0.789 % of
IR drop and 104.5 mW of workload power (102.6 mW in run 17).

7 Not run and open
==================

- ``rrp_e`` is not signed off on the layout with spares until its record is
  written again (section 6).

- The patch of stepping F has not been mapped onto the spares here, and the
  spare plan is judged by that mapping.
- The spare stage and the floorplan check draw their keep-outs separately.
  The check also counts a channel's rows between two strips at the core
  edge as channel, which the spare stage leaves to the clearance.
- The grid starts half a pitch in from the west and south core edges, so
  the free sites near the east edge lie up to 132 um from a cluster, which
  the check's reach of 1.4 pitches allows.
- The flow times the spare flops' scan paths like any other, but nothing
  times the spare gates, which drive nothing.
