.. =============================================================================
.. 38_handoff_views.rst : hand-off view check of the layouts of run 37
.. =============================================================================

====================================================
Run 38: hand-off view check of the layouts of run 37
====================================================

1 What ran
==========

``make -k -j15 views-check``, ``make views-check-case`` and ``make
views-fix-case`` ran on commit 533abfc in the build of run 37, whose
hand-off views ``make signoff`` had written. The view check had not run on
any layout since the reset mend (run 36).

2 Results
=========

The views of steppings A, B (at 12.7 ns and at 12.0 ns), D and derivative
E passed at both corners, with 665 port figures each. Steppings F and G
passed at the fast corner and failed at the slow one on one figure each:

.. code-block:: text

   F: s_axi_araddr[2] in_hold clk_axi->clk_axi: view 1.151 ns, flat 1.180 ns (flat path s_axi_araddr[2] to u_regs.table_address[0]$_DFFE_PP_/D)
   G: s_axi_araddr[2] in_hold clk_axi->clk_axi: view 1.202 ns, flat 1.230 ns (flat path s_axi_araddr[2] to u_regs.table_address[0]$_DFFE_PP_/D)

Each view gives a smaller hold slack than the flat block, so it is
pessimistic there, by 29 and 28 ps against the check's 25 ps. Every other
group figure of F and G lies within 9.2 ps. ``views-check-case`` failed its
slowed copy on ``req_valid`` output setup alone, and ``views-fix-case``
rewrote both views to themselves and failed each faulty copy with its own
message, as they must.

``make integration-tables`` (``scripts/integration_tables.py``, written
for this run) wrote ``doc/integration_tables.rst`` from these reports, the
reset shares beside the views and the functional clock reports, and the
integration notes now cite it. The script stopped with a message on a build
with one view check report removed.

3 Not done or not checked
=========================

* The cause of the two slow-view misses was not traced, and the views were
  not changed.
* The typical corner and the scan shift mode are not checked.
