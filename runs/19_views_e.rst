.. =============================================================================
.. 19_views_e.rst : derivative E's reset arcs in the slow view
.. =============================================================================

================================================
Run 19: derivative E's reset arcs in the slow view
================================================

1 Failure
=========

Derivative E's slow view failed the hand-off view check (``make
views-check-e``, 2 threads) on one figure, the reset bound of
``s_axi_aresetn``. The layout, its extractions and the flat figures were
those of runs 16 to 18.

.. code-block:: text

   s_axi  bound_setup -       -           1    11.101    11.101    11.065    -35.2     35.2  FAIL
     s_axi_aresetn bound_setup -->-: view 11.065 ns, flat 11.101 ns (flat path s_axi_aresetn to _40279_/A1)

2 Cause
=======

The flat path starts with the falling edge of the port. The pin stands about
100 um from its first buffer (rebuffer252, a clkbuf_4), so the port net
holds 11.8 fF of wire and 2.2 fF of pin, which the view gives as the pin
capacitance (14.0 fF, against 4.8 fF in stepping D). The falling edge then
passes the or2_1 of the scan-mode reset bypass (0.603 ns) to the mux input
``_40279_/A1``. The rising edge reaches no end as late.

The view's arc had a rise table alone. Its value at zero transition was the
worst share over both edges (1.480 ns, set by the falling edge), and its slew
cost was the model's own, taken from the rising recovery arcs. The top
therefore timed the rising edge, with the rise delay and slew of the buf_2
driver into the lumped 14 fF, against the falling edge's share. The figures
in ns at the slow corner are given below.

=======================================  ===============  ===============
Part                                     Flat (fall)      View (rise)
=======================================  ===============  ===============
driver buf_2 into the port net           0.0764           0.0942
share at zero input transition           1.4804           1.4804
slew cost, wire and first buffer         0.0426           0.0600
arrival against the 12.7 ns bound        1.5995           1.6347
slack                                    11.1005          11.0653
=======================================  ===============  ===============

The view's slew cost is its table at 0.1272 ns, 1.51715 + (0.1272 - 0.07937)
/ (0.223607 - 0.07937) x (1.58739 - 1.51715) = 1.54044 ns, less 1.48038 ns.
The two rows differ by 17.8 ps in the driver and 17.4 ps in the slew cost,
35.2 ps in all.

3 Fix
=====

Derivative E's settings list the table's input transitions
(``RESET_ARC_SLEWS``). The hand-off session then times each reset pin's
share on each edge at each of them, without a driver, into
``rrp_CORNER_reset_tables.txt``, and the arc gets a rise and a fall table
from those shares. Steppings A, B and D set no list, and their hand-off
files, rebuilt with the changed scripts, are byte-equal to release 1.4
(45 files, compared with cmp). Derivative E's layout is unchanged.

The check figures of the reset bounds before and after are given below.
The fast corner's figures before are those of release 1.4 (run 18), since
this run's check stopped at the slow view.

=====================  ======  ========  ===========  ==========
Figure                 Flat    Before    After        Corner
=====================  ======  ========  ===========  ==========
s_axi reset bound      11.101  11.065    11.099       slow
other reset bounds     11.487  11.478    11.486       slow
s_axi reset bound      12.180  12.168    12.180       fast
other reset bounds     12.297  12.297    12.296       fast
=====================  ======  ========  ===========  ==========

Both of derivative E's views pass every figure, and steppings A and D pass
as before. ``make views-fix-case`` rewrites E's slow view from its own
tables to an identical file and refuses a table without the falling edge of
``s_axi_aresetn``.

4 Not checked
=============

The typical view and the scan shift mode were not checked. Derivative E's
layout was not rebuilt: the layout stages depend on its settings file, so
the next build of E remakes its layout, which is expected to come out the
same. The sign-off command was not run again, since it does not read the
timing views.
