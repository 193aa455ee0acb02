.. =============================================================================
.. 21_eco_f.rst : stepping F by metal-only ECO on derivative E
.. =============================================================================

====================================================
Run 21: stepping F by metal-only ECO on derivative E
====================================================

1 Run
=====

Stepping F's patch was mapped onto the spare clusters of derivative E (run
19), first on the placed database as a trial of the spare plan
(``make eco-f-trial``), then on the routed database as the ECO stage
(``make eco-f eco-f-timing PNR_THREADS=4``). The function that the 13
search-threshold flops must load was read from stepping F's synthesized copy
(``build/eco_f/syn/rrp.synth.v``). The stage takes about 45 s from derivative
E's routed database to GDS.

The mapping script finds, in each flop's cone, the one net of the threshold
copy that enters the hold mux, and checks the patched cone against the
reference for all 8,192 copy values and every control assignment before
anything is written. The patch is a saturating increment of 43 gates (12
XOR-type, 12 carries of alternating NAND and NOR, 13 saturation gates and 6
inverters), placed as pairs of bit slices in the clusters beside the copy
register, with 31 spare buf_4 cells on long nets. Copy bits 2 and 4 are taken
inverted from inverters beside the register, which saves their carry
inverters. Nine gates are substitutions (a NAND as a21oi_2 or o21ai_2 with its
third input low, a NOR or an inverter as another two-input gate), each named
in the record. The record of every gate,
its spare instance, type, place, estimated net length and load is
``build/eco_f/reports/plan.rpt``.

2 Nets
======

Nets were handled as follows.

=========================  =====  ====================================================
Kind                       Nets   Treatment
=========================  =====  ====================================================
New patch nets             74     routed on met1 to met3
Register outputs           13     routed again (none has met4 or met5 shapes)
Spare tie nets             18     routed again, as their trunks cover the freed pins
Copy nets losing a mux     8      kept, branch to the pin removed on met1 to met3
=========================  =====  ====================================================

The 8 copy nets hold 45 met4 wires and met3-to-met4 vias in derivative E,
listed in the plan's record. The cut stops at any met4 wire or met3-to-met4
via, so none of them changes. Held nets within 60 um of the patch (11,925) became special
wiring in a scratch layout read from the DEF, the changed nets were routed
there, and their wiring was spliced into the patched DEF.

3 Results
=========

Each figure comes from the command given beside it.

===========================================  ===================  ==================================
Figure                                       Value                Command
===========================================  ===================  ==================================
Trial: worst patch slew, placement           0.760 ns             ``make eco-f-trial``
Trial: slack into the threshold flops        +3.334 ns            ``make eco-f-trial``
Router violations on changed nets            0                    ``make eco-f`` (route.rpt)
Antenna violations                           0                    ``make eco-f``
Routed: worst patch slew, slow corner        1.005 ns             ``make eco-f-timing``
Routed: nets over 0.5 ns slew                7 of 105             ``make eco-f-timing``
Routed: slack into the threshold flops       +2.055 ns            ``make eco-f-timing``
Routed: worst setup slack (E: +0.527 ns)     +0.520 ns            ``make eco-f-timing``
Layers differing from derivative E           mcon, met1, via,     ``make masks-f``
                                             met2, via2, met3
Frozen items                                 9 of 9 pass          ``signoff run signoff/rrp_f.toml
                                                                  --only frozen``
Cells added, removed, resized, moved         0, 0, 0, 0           same
Nets rerouted                                113                  same
Equivalence with stepping F's RTL            equivalent           ``make equiv-f``
===========================================  ===================  ==================================

4 What fails
============

The electrical limit fails on the patch. At the routed slow corner the
saturation outputs of bits 9, 12, 2 and 0 (weak a21oi_2 and o21ai_2 cells
standing in for NAND gates, 0.68 to 1.00 ns), the outputs of copy register
bits 10 and 5 (sdfxtp_1, 0.91 and 0.54 ns) and one buffer exceed 0.5 ns. The
causes are in the spare plan: the copy register lies 300 to 450 um east of 9
of the 13 hold muxes, the clusters within 150 um of it hold 14 buf_4 against
about 23 needed, and the nearest cluster is 35 to 80 um from the register,
too far for its weak outputs. A request for four buf_4 and a third nand2_2 per
cluster, and a cluster beside the copy register, was passed to the spare plan.

The router's check of the whole spliced layout reports 165 dead ends, all on
the 8 cut copy nets, whose held met4 jumpers keep the branches beyond them.
Derivative E's layout gives 0 in the same check. They are not mask-rule
faults, but they remain until the cut may change met4. The proof of stepping
F's netlist against stepping D's RTL (``make negative-proof-f``) stopped
because the 109 spare flops do not pair one to one, and is not counted.
