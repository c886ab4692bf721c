.. ===========================================================================
.. tfu_slice-02-route.rst : global and detailed routing, runs grt-57e1d24f, route-48d5e40c
.. ===========================================================================

===========================================
tfu_slice run 02: global and detailed route
===========================================

1. Run
======

Run ``grt-57e1d24fccaccf68`` routed the tree of run 01 globally on M2 to M6,
and run ``route-48d5e40cbd44bbb1`` routed it in detail on eight threads. The
global route was judged first, on its own parasitics, before the detailed
route was started.

2. Global route
===============

The global route left no overflow on any layer. Its repair found setup
misses that the placement estimate had hidden, and left ten of them:

.. code-block:: text

   [INFO RSZ-0094] Found 261 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 125 buffers.
   [INFO RSZ-0032] Inserted 144 hold buffers.
   M4   411348   64842   15.76%   0 / 0 / 0
   M5   464420   45850    9.87%   0 / 0 / 0
   Total wirelength: 334911 um

A miss of 6 ps at global route was taken as good enough to go on, because
extracted setup on this kit usually comes out better than the global route
estimate.

3. Detailed route
=================

The router came down from 13,367 markers in its first pass to 2 by the
seventh and kept those 2 through all 64 iterations. It ran 38 minutes and
peaked at 20.6 GB, three times the memory allowed for one task on this
machine.

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_cache.u_sram_2.u_ram net:u_cache.u_sram_0.read_data\[0\]
     bbox = (33.7540, 161.5920) - (33.7900, 161.6400) on Layer M4
   violation type: Metal Spacing
     srcs: inst:u_cache.u_sram_3.u_ram net:u_cache.u_sram_1.read_data\[0\]
     bbox = (71.0240, 161.5920) - (71.0600, 161.6400) on Layer M4

Both markers sit where a lower SRAM abuts the upper SRAM of its column.
The read data pin ``rd_out[0]`` of the lower macro lies at that shared edge,
and any M4 wire that leaves it runs within the spacing of the upper
macro's obstruction. Rerouting the net cannot clear this. The fix is a gap
of at least one M4 pitch between the two SRAMs of a column in
``macro_place.tcl``, which needs a new floorplan and was not run in this
session.

4. Results
==========

Setup is at SS and hold at FF. Global-route figures are on the router's
estimate, final figures on the extracted layout (stage ``final``).

.. table:: Route figures

   ===============================  ==============  ==============
   figure                           global route    detailed route
   ===============================  ==============  ==============
   setup WNS, TNS                   -6.2, -21.0 ps  0.1, 0.0 ps
   failing setup endpoints          10              0
   hold WNS                         8.1 ps          -7.3 ps
   failing hold endpoints           0               2
   overflow                         0               n/a
   router markers                   n/a             2
   cell area                        n/a             5,775.0 um2
   vias                             n/a             469,524
   ===============================  ==============  ==============

The two hold misses after extraction are the input ports ``bist_addr[3]``
and ``bist_addr[4]`` into their registers in the cache (-7.3 and -5.7 ps).
They are the subject of the ECO in run 03.

5. Unchecked
============

The router's markers were not checked against the KLayout deck here. That
is left to the sign-off ``drc`` and ``routing`` checks of run 04.
