.. =============================================================================
.. 37_antenna_reading.rst : OpenROAD's antenna reading in the final stage
.. =============================================================================

=====================================================
Run 37: OpenROAD's antenna reading in the final stage
=====================================================

1 Cause
=======

In run 36 the sign-off command failed stepping F on one antenna rule:
net4223, from ``rebuffer4223`` (``inv_6``) to lane 3's SRAM pin
``addr1[4]``, had a 32.6 um met4 wire near its driver, and OpenROAD's check
gave a side-area ratio of 905.20 against 400 on met4. The flow's own
antenna check (the router's) reads the same net as 926.93 against 3134.60:
it credits the driver's 1.3365 um2 of diffusion, which the net joins on
met1 to met3 below the met4 wire, and OpenROAD does not.

OpenROAD's verbose reading of stepping F's layout shows the same on other
nets into SRAM pins: of 364 entries for met4 at an SRAM pin, 324 take a
limit with diffusion credit and 40 take the bare 400, on SRAMs of both
rows. Those 40 had short met4 wires and passed. A trial outside the flow
put a ``diode_2`` beside the pin and routed the net again: OpenROAD's limit
stayed at 400, and the net passed only because the new route left met4.
The rule that sets the credit was not traced further.

2 Fix
=====

The final stage of every layout is now made in three steps (``tools/pnr.mk``,
5767843 and d471c87):

* ``flow/10_detail_route.tcl`` routes, repairs antennas by the router's
  check and fills, as before, and saves ``10_detail_route``.
* ``flow/antenna_reading.tcl`` (openroad) reads that stage's DEF with
  OpenROAD's ``check_antennas`` and lists the nets that break a rule. It
  fails on a report whose net entries do not match the count that the
  check returns, and on a layout with no routed net.
* ``flow/10_antenna_reroute.tcl`` routes each listed net again on the
  layers below the lowest layer of its SRAM input pins (the router's layer
  bound is in ``tools/hooks/antenna_nets.tcl``), stops on a listed net with
  no SRAM input pin, refills and saves ``final``. OpenROAD's reading of
  ``final.def`` must then list no net, or the final views are removed.

Stepping B's final database gets the last reading as well. ``make
antenna-reading-case`` (in make signoff) reads stepping A's layout with
SRAM views whose input pins have a gate area of 0.0006 um2 instead of 0.06;
the reading must fail and name nets.

3 Results
=========

``make -j15 signoff`` ran on commit 2710f8c from 00:31 and ended after
4,420 s, with all 84 steps passed:

.. code-block:: text

   signoff steps failed: 0 of 84
   verdict rrp: SIGNOFF PASS rrp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_b: SIGNOFF PASS rrp_b: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_c: SIGNOFF PASS rrp_c: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_d: SIGNOFF PASS rrp_d: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_e: SIGNOFF PASS rrp_e: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verdict rrp_f: SIGNOFF PASS rrp_f: 31 passed; not applicable: rebuilt, levels, faults
   verdict rrp_g: SIGNOFF PASS rrp_g: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff wall time: 4420 s

The run did not record, so each configuration's record check compared its
figures with those that run 36 wrote to ``runs/signoff.csv``, and all seven
passed (17 of 17 figures each).

OpenROAD's reading listed net4223 on stepping F's routed stage and no net on
any other layout. The final DEFs of steppings A, B, D, E and G are
byte-equal to those of run 36. Stepping F's differs in net4223 alone, which
now runs on met1 to met3 from the driver to the pin's met4 stub; its setup
slack (+0.779 ns), hold slack (+0.100 ns), workload power (105.19 mW) and
sustained power (107.81 mW) are those of run 36. The antenna reading case
failed as it must, naming 349 nets.

4 Not done or not checked
=========================

* Why OpenROAD credits no diffusion on some nets into SRAM pins was not
  traced. The repair keeps such nets off the pin's layer, which holds only
  where the router can route them below it.
* A listed net without an SRAM input pin stops the build; no repair is
  written for it.
* The other items of run 36, section 5, stand, except stepping F's
  sign-off.
