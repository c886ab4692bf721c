.. ===========================================================================
.. tfu_slice-06-signoff.rst : routed 16-entry slice, ECO and sign-off
.. ===========================================================================

=====================================================
tfu_slice run 06: routed 16-entry slice and sign-off
=====================================================

1. Run
======

The second build of run 05 (``grt-b50e83e0``, with the SRAM stack gap and
the split clock leaves) was routed, streamed and signed off. The CI
floorplan check now accepts a strip thinner than one row above a macro,
since no row fits there, so the SRAM gap stays in ``macro_place.tcl``.

Detailed routing took 34 minutes on 8 threads, peaked at 15.8 GB and ended
clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 34:38.06[h:]min:sec. Peak memory: 15830552KB.

2. Timing after routing
=======================

The flow's own report of the routed slice missed setup on four endpoints
and hold on one:

.. code-block:: text

   func   setup WNS   -15.4 ps  TNS   -33.2 ps  (SS)   failing endpoints 4   hold WNS  -3.6 ps (FF)  failing 1

The four paths run from ``u_cache.weight_x_complement`` to the filter's
``top_row`` and ``bottom_row`` registers. The launching registers sit on
the ``texel_clk`` branch, 312.5 ps after the clock port at SS, and the
capturing ones on the ``blend_clk`` branch at 256.1 ps. Nearly every cell
on the paths was SLVT already. The launching registers and two placement
buffers (``BUFx3`` and ``BUFx2``, 70 and 40 ps) were LVT.

3. ECO
======

A scripted stage (``make slice-eco``, ``flow/tfu_slice/eco.tcl``) now follows
the final report. It swaps each cell and launching register on a failing
setup path to its SLVT twin, which has the same footprint and pins, so no
wire moves. Swaps that break hold are taken back, and cells on the
remaining hold misses go to RVT where setup stays met. The stage writes a
flow variant (``results/asap7/tfu_slice/eco``) whose final report, GDS,
netlist, SPEF and timing views are made again from the changed database.

.. code-block:: text

   ECO before   setup WNS   -15.4 ps  TNS    -33.2 ps (SS)   hold WNS    -3.6 ps (FF)
   ECO: 31 cells swapped to SLVT, 0 taken back for hold
   ECO: 1 cells to RVT for hold
   ECO after    setup WNS     1.7 ps  TNS      0.0 ps (SS)   hold WNS     1.1 ps (FF)

A first version that swapped only combinational cells gained 3.1 ps, to
-12.3 ps, because the paths were already SLVT. The launching registers'
clock-to-output gave the rest.

4. Sign-off
===========

The first sign-off run of the ECO'd slice failed three checks. Two of them
failed only because their pending rows had nothing left to cover: the
SRAM gap removed both M4 spacing markers, and the split leaves brought
every clock pin under 60 ps at TT (32.5 ps worst). Both rows were taken
out of ``signoff/pending``. The third was ``structure``: ``fetch_slot[4]``
is constant, because the L1 tag keeps its 5-bit slot field while 16 tag
entries use slots 0 to 15. It is listed under ``[[allow]]`` with that
reason. The second run gave:

.. code-block:: text

   SIGNOFF PASS tfu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Sign-off figures of the 16-entry slice

   ======================================  ==================
   figure                                  value
   ======================================  ==================
   setup slack, SS, every mode             +1.7 ps
   hold slack, FF, every mode              +1.1 ps
   clock latency at SS (mean)              294.5 ps
   clock skew                              47.1 ps
   port register skew                      30.2 ps
   worst clock-pin slew                    32.5 ps
   IR drop                                 0.27% (1.85 mV)
   DRC violations beyond stock blocks      0
   router violations                       0
   logic cells                             32,932
   placed cells                            41,620
   utilization                             56.4%
   power (workload, TT)                    24.85 mW
   lines and branches covered              100% and 99.6%
   mutants killed                          96.7% (control 95%)
   ======================================  ==================

The sign-off run drew mutants that the earlier runs had not, and two
survived: number 23 (``rst_n`` of ``u_sram_0`` held at 1 in the reset of
``texel_valid``) and number 90 (``lookup_enable`` of the tag head held at
1). The check passes on its percentage, and both are listed for better
tests.

5. Before and after
===================

.. table:: Runs 03 and 06

   ==================================  ===================  ===================
   figure                              run 03 (32 entries)  run 06 (16 entries)
   ==================================  ===================  ===================
   verdict                             OPEN, 2 pending      PASS
   die                                 104.8 x 209.0 um     102.2 x 203.6 um
   setup slack at sign-off             +0.08 ps             +1.7 ps (after ECO)
   hold slack at sign-off              +0.66 ps             +1.1 ps (after ECO)
   M4 spacing markers                  2                    0
   clock pins over 60 ps at TT         5                    0
   IR drop                             0.31% / 0.34%        0.27%
   ==================================  ===================  ===================

6. Release bars
===============

The slice's layout of this run was judged again with the release bars
(``signoff run signoff/tfu_slice.toml --release -j 4``, on commit
``c89b789``, 32 minutes): every check passed and nothing is open.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The view step has since changed (derated slew tables, earliest
clock-to-output at FF), which rewrites the slice's timing views but not
its layout; the next build makes them anew.

7. Slice testbench
==================

The slice's sign-off ran again on commit ``9e55272``, whose new slice
testbench (``tb/tfu_slice_tb.sv``, ``test=short_reset``) drives the slice
alone with resets of one edge in mid-burst and checks that the SRAMs see
no access while the slice is idle. The layout and views are this run's.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants 23 and 90, which had survived every earlier run, are now caught,
both by the slice testbench. The design's own bench (``tfu_tb``), which
alone counts at a release, still misses both. By the tool's note it
catches 96.7% of all drawn mutants and 95.0% of those in control logic.

8. Unchecked
============

The ``u_sram_3`` clock hook still lands after its flops (221.0 ps against
about 135 ps for the other three SRAMs at FF), and the ``texel_clk`` branch
still clocks the ``weight_x`` registers late. Both were covered here by the
threshold swaps and by hold buffers, not fixed in the tree script.
