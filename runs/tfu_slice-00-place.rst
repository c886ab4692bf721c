.. ===========================================================================
.. tfu_slice-00-place.rst : first placement runs of the slice
.. ===========================================================================

=======================================
tfu_slice run 00: placement
=======================================

1. Runs
=======

Four placement runs of the slice set its synthesis and floorplan settings.
They were made with four threads, timed at SS with the derates and the
28 ps uncertainty, and compared on their placed setup slack in mode func.

2. Cause and fix
================

The stock flow missed by 140.6 ps on 862 endpoints. Its paths showed three
causes: carry chains of eight or more ``MAJ`` cells in the filter's blends
and the decoder's sums, a 24-stage tag-compare path, and no setup repair
between the floorplan and the clock tree. Booth multipliers and adder trees
in synthesis (``SYNTH_ARGS = -booth -arith_tree``, no adder map), and a
setup repair after detailed placement, took the miss to 9.9 ps. The filter
and tag logic also changed in the RTL between runs 1 and 2, so part of that
gain belongs to the RTL. The last run turned the SRAMs in y (R180 west, MX
east), which raised the worst slack into the SRAM address pins from 60 to
106 ps and lowered the read-data slack from 86 to 64 ps.

.. table:: Placed slice at SS, mode func

   =====  ===============================================  ===========  ===========  ==========  =====
   run    change                                           WNS (ps)     TNS (ps)     endpoints   SLVT
   =====  ===============================================  ===========  ===========  ==========  =====
   1      stock flow                                       -140.6       -47,035      862         11.2%
   2      Booth, adder trees, repair after placement       -9.9         -62          26          12.6%
   3      newer RTL, same flow                             -3.7         -16.2        12          15.9%
   4      SRAMs turned in y                                -5.7         -15.8        7           15.8%
   =====  ===============================================  ===========  ===========  ==========  =====

Run 4 gave a core of 103.356 x 206.820 um at 53.6%, 39,975 cells, four
chains of 944 to 945 flops and no global-route overflow (99th percentile of
the congestion estimate at 0.70 of the track supply, at the SRAM pin
edges). Its hold before the tree was -0.5 ps at FF.

3. Not checked
==============

Runs 1 to 3 were not kept, and their figures come from the run summaries.
