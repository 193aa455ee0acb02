.. =============================================================================
.. 40_core_echo.rst : the core reset's echo mended, every stepping again
.. =============================================================================

==========================================================
Run 40: the core reset's echo mended, every stepping again
==========================================================

1 Cause
=======

The accept queue's read side runs only once the bx side's running state,
synchronized back to ``clk`` by ``u_core_echo_sync``, shows that the bx
side has cleared its pointers and overflow toggle after a reset (run 36).
That synchronizer was cleared by the core's clocked reset, which is the
reset it acknowledges. After an ``rst_n`` pulse with at most one ``clk``
edge in it, the clocked reset lasts two or three ``clk`` periods, while the
bx side drops its running state only two ``bx_clk`` edges after the
clocked reset asserts. When the reset ended first, the echo sampled the
running state of before the reset again, and the read side ran while the
bx side still held its old write pointer and overflow toggle. The
restarted overflow synchronizer then took the toggle of an accept lost
before the reset as a change, and ``ERR_OVERFLOW`` and ``STATUS.OVERFLOW``
read 1 after the reset.

The queue's synchronizers are listed below with the reset that clears
each. Only the echo acknowledges the reset that clears it. The pointer and
overflow synchronizers carry data, which the read side uses only while it
runs.

=========================  ========  ==================  =========================================
Synchronizer               Clock     Cleared by          Carries
=========================  ========  ==================  =========================================
``u_core_reset_sync``      bx_clk    core reset          the core reset into the bx side
``u_core_running_sync``    bx_clk    bx reset            the core's running state, on a bx_clk edge
``u_bx_reset_sync``        clk       bx reset, at once   the bx reset into the core
``u_bx_running_sync``      clk       core reset          the bx side's running state, on a clk edge
``u_core_echo_sync``       clk       core reset (was)    the bx side's running state, back to clk
``u_write_sync``, 4 bits   clk       core reset          the write pointer in Gray code
``u_read_sync``, 4 bits    bx_clk    bx reset            the read pointer in Gray code
``u_overflow_sync``        clk       core reset          the overflow toggle
=========================  ========  ==================  =========================================

2 Fix
=====

The echo synchronizer is no longer cleared, and a flag set by the core
reset and cleared once the echo is seen at 0 holds the read side until
the echo rises again (83a3c71, spec 2.2). The read side thus runs again
only after the bx side has shown that it saw this reset, whatever the
width of the pulse.

Two tests fail on the RTL of a2bf2d8 and pass on 83a3c71:

* The ``reset_core`` case gives eight ``rst_n`` pulses of one ``clk``
  period, each after nine accepts in consecutive ``bx_clk`` cycles, the
  ninth lost, and reads ``ERR_OVERFLOW`` and ``STATUS`` before and after
  each pulse (41ca729). A reset row of one period keeps the clocked reset
  for three edges, and at 13.2 and 12.7 ns the bx side has always dropped
  its running state by then, so the case fails at 12.0 ns alone, on its
  first pulse, which leads a ``bx_clk`` edge by 19.5 ns.
* The core pulse bench (``tb/rrp_core_pulse_tb.sv``, fae607f) pulls
  ``rst_n`` low for 2.4 ns, with no ``clk`` edge in the pulse, in 25
  trials that step the pulse through the ``bx_clk`` cycle in 1 ns windows.
  In four states it fails at 13.2, 12.7 and 12.0 ns in 10, 12 and 14
  trials on the RTL of a2bf2d8. ``make core-pulse`` and ``make
  core-pulse-case`` (the echo cleared by the core reset again, which must
  fail) are in make ci and make signoff.

3 Layouts
=========

Every stepping was laid out again from its new netlist. Two stops came
first, each mended in the flow:

* Stepping A's routed stage kept 10 antenna violations after three diode
  rounds. The nets run from their drivers east of lanes 0 and 2 to the
  ``addr0`` pins of those SRAMs, which stand on the macro's left edge and
  face the die's west edge (spec 5.2). The router had taken them over the
  macro on met5, and a single via4 at the pin gives a gate-area ratio of
  10.67 against 6. Diodes cannot mend a net into a block pin. The routed
  stage now lists such nets, and the final stage routes them again with
  the nets of OpenROAD's reading (5615aa6).
* Run 39, ``make -j15 signoff SIGNOFF_FLAGS=--record`` on 4c2574a, failed
  stepping A's slew check on four of those nets, rerouted on met1 and met2
  round the macro:

  .. code-block:: text

     fail slew/func/ss_100C_1v60: 4 pins over; worst g_lane[0].u_fill.u_sram.u_macro/addr0[6] 0.6688 ns (at most 0.5)

  The run was stopped after derivative E had passed. A net routed again
  now stays below the lowest layer on which either check finds it
  breaking a rule (met1 to met4 here, met1 to met3 for run 37's net4223),
  and its driver takes the strongest size of its cell (1766563). With
  met1 to met4 alone the worst slew was 0.532 ns, and with ``inv_16`` and
  ``bufinv_16`` drivers stepping A's electrical check passed.

4 Results
=========

``make -j15 signoff SIGNOFF_FLAGS=--record`` ran on commit 1766563 from
03:51 and ended after 4,184 s. Every configuration gave SIGNOFF PASS and
recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   FAILED clock-power-case
   signoff steps failed: 1 of 86
   verdict rrp: SIGNOFF PASS rrp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   verdict rrp_b: SIGNOFF PASS rrp_b: 30 passed; not applicable: rebuilt, levels, faults, record
   verdict rrp_c: SIGNOFF PASS rrp_c: 30 passed; not applicable: rebuilt, levels, faults, record
   verdict rrp_d: SIGNOFF PASS rrp_d: 30 passed; not applicable: rebuilt, levels, faults, record
   verdict rrp_e: SIGNOFF PASS rrp_e: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   verdict rrp_f: SIGNOFF PASS rrp_f: 30 passed; not applicable: rebuilt, levels, faults, record
   verdict rrp_g: SIGNOFF PASS rrp_g: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff wall time: 4184 s

The clock power case failed its swapped table as it must, on
``clkbuf_2_2_0_clk`` (``clkbuf_16`` in stepping G's netlist, ``clkbuf_4``
in stepping F's table), but its expected message named
``clkbuf_2_0_0_clk`` of the layouts of run 37. The message is now matched
by its form (e045424), and the step passed alone on run 40's reports. The
core pulse bench passed at the three periods (177 reads, no mismatch) and
its case failed as it must (10 of 25 trials). The reset reach check found
no violation on any layout (8,445 registers, clock gates and SRAMs on A, B
and D, 8,554 on E, F and G). The main figures against run 37 are given
below.

==========================  ================================  ================================
Figure                      Run 37                            Run 40
==========================  ================================  ================================
Synthesized cells, A        28,153                            27,077
Routed cells, A to G        40,610, 40,610, 42,066, 42,170,   38,834, 38,834, 40,638, 45,738,
(B and C share a layout)    41,838, 42,374                    42,245, 42,907
Setup, A, B, C              +0.990, +0.947, +0.247 ns         +0.880, +0.732, +0.032 ns
Setup, D, E, F, G           +0.725, +0.645, +0.779, +0.568    +1.012, +0.806, +0.793, +0.710
Hold, A and B               +0.075 ns                         +0.049, +0.050 ns
Clock skew, A, D, E, F, G   0.395, 0.379, 0.201, 0.297,       0.288, 0.345, 0.277, 0.381,
                            0.376 ns                          0.242 ns
Power, G, whole run         89.6 mW                           89.9 mW
Changed by B's ECO          280 of a bound of 1,624           436 of a bound of 1,553
==========================  ================================  ================================

Run 41 ran ``make -k -j15 views-check``, ``make views-check-case`` and
``make views-fix-case`` on run 40's build, and ``make integration-tables``
rewrote ``doc/integration_tables.rst`` from it. The views of D, E, F and G
passed at both corners, and both cases failed their faulty copies as they
must. The views of A and B, at 12.7 and at 12.0 ns, failed at both corners
on three figures each:

.. code-block:: text

   scan_in[2] in_setup clk->bx_clk: view 2.623 ns, flat 1.371 ns (flat path scan_in[2] to u_accept_queue.entry[3][0]$_DFFE_PP_/SCD)
   scan_in[3] in_setup clk->bx_clk: view 2.594 ns, flat 1.341 ns (flat path scan_in[3] to u_accept_queue.entry[3][1]$_DFFE_PP_/SCD)

The functional constraints bound clk-to-bx_clk paths with
``set_max_delay -ignore_clock_latency``. A view's setup arc holds the
block's own ``bx_clk`` insertion delay, which that bound leaves out at the
top, so the view gives about that delay more slack (1.25 ns slow, 0.47 ns
fast). In A's new scan stitching two chains start at accept queue
entries, so two scan inputs are captured on ``bx_clk``. These paths carry
no data in functional mode, where ``scan_en`` is 0.

5 Not done or not checked
=========================

* The view check misses of A and B (section 4) were not mended. Neither a
  scan stitching that starts no chain on a ``bx_clk`` register nor views
  without the insertion delay on those arcs was tried.
* The left-edge pins of the lane SRAMs face the die's west edge (spec
  5.2), so their nets run round the macros. Mirroring the lane SRAMs would
  change stepping B's frozen floorplan, and was not tried.
* The ``reset_core`` case shows the fault at 12.0 ns alone. The core pulse
  bench starts every pulse at 0.3 of a ``clk`` period and steps the
  ``bx_clk`` phase in 1 ns windows, in RTL without delays.
* A case for drawn mutant 90 was tried and not kept. The locked bench's
  order check expects a read presented beside a write address without its
  data to wait for the write, as the mutant does, and the design serves
  the read first, so the case failed the design (spec 13.3).
* Setup slack fell on B at 12.0 ns to +0.032 ns, and hold slack on A and B
  to +0.049 ns. Both pass, and neither was traced.
* Derivative E's routed cell count rose by 3,568 with its new placement.
  It has no limit, and the cause was not traced.
* Stepping G's per-port SRAM clock lags were not measured again.
* The other items of run 36, section 5, and of run 37, section 4, stand,
  as the specification's section 13.3 lists them.
