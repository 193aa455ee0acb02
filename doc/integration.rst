.. =============================================================================
.. integration.rst : notes for placing rrp in the chip
.. =============================================================================

==================================
Region request pruner: integration
==================================

1 Placement in the chip
=======================

``rrp`` is one flat hard block. The candidate and trigger-object link
receivers sit to its west and the request transmitters to its east, so the
pins are grouped by edge accordingly. The AXI4-Lite port, the clocks, the
resets and the crossing signals are on the north edge and the scan pins on
the south edge. Routing inside the block uses met1 to met5, and the chip
grid joins the block's met5 straps at their ends on the west and east edges.

2 Clocks and resets
===================

The chip provides the following clocks and resets.

===============  ============================================================
Signal           Requirement at the block boundary
===============  ============================================================
clk              13.2 ns (stepping A) or 12.7 ns (stepping B), 25 MHz in scan
bx_clk           40.08 MHz, asynchronous to clk
rst_n            asynchronous, active low, released at any time
bx_rst_n         asynchronous, active low
s_axi_aresetn    asynchronous, active low
===============  ============================================================

The register interface runs on ``clk_axi``, which the block makes from
``clk`` by a clock gate on every second rising edge. The chip's register bus
must be clocked by a clock in phase with it, which the chip derives from
``clk`` and ``s_axi_phase``. ``s_axi_phase`` is 1 in every ``clk`` cycle
that ends on a rising edge of ``clk_axi``, and it keeps toggling through a
core reset alone.

The chip balances its clock tree to the block's insertion delay, which is
the late arrival of ``clk`` at the block's sinks, counted from the ``clk``
pin. The table below gives it for the registers clocked by ``clk``, for the
14 SRAM clock pins and for the 214 port registers on ``clk``, with the
spread (skew) within each group, in ns. It comes from the clock reports of
the final layout of each stepping in the functional mode (run 09). Stepping
B's ECO changed no instance, so its figures equal stepping A's. The figures
through the SRAM clock pins rest on the SRAMs' typical-only views, and are
estimates.

==========  ========  ===============  =====  =====  =====  =====
Stepping    Corner    Sinks            Min    Mean   Max    Skew
==========  ========  ===============  =====  =====  =====  =====
A and B     slow      8,088 registers  3.294  3.362  3.455  0.161
A and B     slow      14 SRAM pins     3.297  3.349  3.456  0.158
A and B     slow      214 port regs    3.295  3.345  3.419  0.125
A and B     typical   8,088 registers  1.822  1.857  1.914  0.092
A and B     typical   14 SRAM pins     1.821  1.865  1.922  0.101
A and B     typical   214 port regs    1.832  1.861  1.913  0.081
A and B     fast      8,088 registers  1.217  1.244  1.289  0.072
A and B     fast      14 SRAM pins     1.219  1.250  1.279  0.060
A and B     fast      214 port regs    1.228  1.250  1.285  0.057
==========  ========  ===============  =====  =====  =====  =====

An accept on ``bx_clk`` must precede the first candidate word of its
crossing by 8 to 180 cycles of ``clk``. After a reset of the core or of the
bunch-crossing domain the block pairs accepts with crossings again only after
192 cycles with neither, so the chip should leave such a gap in the traffic
after a reset.

3 Port timing
=============

Each port goes straight to or from a register beside its pin. The chip may
use the share of the period given below, counted from the mean clock
arrival at the block's registers.

=================  ==================
Interface          Outside budget
=================  ==================
candidates         45 % of clk
trigger objects    50 % of clk
requests           40 % of clk
AXI4-Lite          50 % of clk_axi
scan               50 % of clk
=================  ==================

4 Power
=======

The supplies are VDD and VSS at 1.8 V. The block's grid has met4 and met5
straps, and the chip grid feeds it at both ends of each horizontal met5
strap, on the west and east edges (16 pin shapes for each supply). The
block's share of the static IR-drop limit is 3 % of the supply on each rail,
counted inside the block from those feed points, with 9 mW for each of the
seven SRAM macros. The drops of run 09 are given below.

=========  ===========  ========  ========
Stepping   Workload     VDD       VSS
=========  ===========  ========  ========
A          101.7 mW     0.87 %    0.64 %
B          103.2 mW     0.88 %    0.65 %
=========  ===========  ========  ========

The chip grid's own drop to the feed points adds to the block's and must
be budgeted at the chip level. Power and IR drop
rest on the SRAMs' typical-only views and are estimates.

5 Test
======

Full scan uses eight chains of 1,042 or 1,043 flops (8,339 in all).
``scan_mode`` is held at 1 for all of test, and ``scan_en`` selects shift.
In ``scan_mode`` every flop is clocked by ``clk`` and every reset comes
straight from its pin.

6 Hand-off views
================

``make handoff`` builds the views of each stepping into a folder of its own,
``build/handoff/a`` (13.2 ns) and ``build/handoff/b`` (12.7 ns), as listed
below.

===========================  ===================================================================================
File                         Contents
===========================  ===================================================================================
rrp.odb                      routed database
rrp.gds                      layout, with the pin shapes on datatype 20 as well
rrp.lef                      abstract of the block
rrp_slow.lib and so on       timing view of each corner (slow, typical, fast), each written in a session with
                             that corner alone, from the functional constraints without port drivers
rrp_slow.spef and so on      parasitics of each corner
rrp.v                        routed netlist, without fill
rrp_func.sdc, rrp_shift.sdc  constraints of the two modes at the stepping's period, as read by the timer
eco/                         stepping B only: the ECO scripts that made it from stepping A's database
===========================  ===================================================================================

Stepping A's views come from the layout that ``make`` builds from the
committed files. Stepping B's come from the ECO stage (``eco/eco.tcl``,
``tools/eco.mk``), which starts from that layout. Every timing figure
through the SRAMs, in the views as in this document, rests on their
typical-only views and is an estimate.
