.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

===============================
DIKDIK-TFU integration notes
===============================

1. Hand-off views
=================

DIKDIK-TFU is delivered as the hardened top ``tfu_top``, which contains eight
copies of the hardened slice ``tfu_slice``. The views below are built by
``make handoff`` into ``build/handoff/``.

.. table:: Hand-off views

   ==========================  ==================================================
   view                        contents
   ==========================  ==================================================
   tfu_top.gds                 full layout, slices and SRAMs included
   tfu_top.lef                 abstract of the top, pins and obstructions
   tfu_top_<corner>.lib        timing model, one per corner (SS, FF)
   tfu_top.v                   final netlist, with ``tfu_slice`` as a macro
   tfu_slice.v                 final netlist of the slice
   tfu_top.spef                parasitics of the top
   tfu_slice.spef              parasitics of the slice
   tfu_top_<mode>.sdc          constraints of each mode (func, shift, mbist)
   ==========================  ==================================================

2. Placement and supplies
=========================

The top is a near-square block. The shader core's request and result pins are
on the south edge, the texture L1, APB and test pins on the north edge, and
the load-return bus enters on the west edge and leaves on the east edge.
Signals use M1 to M7. M8 and M9 carry only the supplies VDD and VSS, which
must be fed by bumps at a 50 um pitch over the outline, VDD and VSS
alternating.

3. Clocks and resets
====================

``clk`` (943 ps) and ``pclk`` (5 ns) are asynchronous to each other. The
block has no timing path between them other than its own synchronisers,
whose bounds are given in the constraints. ``rst_n`` and ``presetn`` may be
asserted at any time and must each stay low for at least 20 ns. The texture
L1 must keep the credit rules of the interface document (section 3.2) after a
core reset: no credit in the first four ``clk`` edges after ``rst_n`` rises,
and none until every return of earlier requests has been delivered.

4. Load-return bus
==================

``lrb_out`` is ``lrb_in`` delayed by exactly two ``clk`` cycles, in every mode
and through both resets. The bus spends 500 ps outside the block at each end.
