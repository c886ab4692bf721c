.. ===========================================================================
.. tfu_top-04-route.rst : clock trunk, routing and sign-off of the top
.. ===========================================================================

=============================================
tfu_top run 04: clock trunk, route, sign-off
=============================================

1. Run
======

The top was synthesised, placed and taken through its clock tree, global
and detailed routing and the final report on the views of the 16-entry
slice after its ECO (``runs/tfu_slice-06``). The die follows the smaller
slice:

.. code-block:: text

   [INFO FLW-0902] die 457.822 x 487.090 um from a slice of 102.222 x 203.58 um

Placement ended at -140.8 ps at SS in the functional mode (-188.5 ps with
``test_mode`` free, on scan bypass paths that never carry data).

2. Clock tree
=============

The stock tree of the earlier runs put the slices on its macro tree and
balanced the top's registers against their 255 ps of inner insertion with
delay chains, and about 8,500 endpoints then missed hold at FF. This run
builds the top's clock in four parts, all in ``pre_cts.tcl`` and
``post_cts.tcl``:

- The slices' clock pins are taken off the clock net before the tree is
  built, and the tree builder clocks only the top's registers and gates.
  With LVT buffers, 100 um between trunk buffers and gate clusters of at
  most 60 um, its mean insertion at SS came to about 570 ps. The stock
  settings gave 355 to 930 ps.
- The slices get a trunk of their own: a buffer at the clock port, three
  repeaters up the middle channel, a buffer at the spine's centre, and an
  arm, a side buffer and two column buffers each way, so every slice pin
  sees the same path (362 ps at SS, 218 ps at FF).
- The balance puts delay buffers ahead of the side that comes early, here
  two ahead of the tree's root: the slices' registers (pin plus the
  views' 242.1 ps at SS and 155.4 ps at FF) then come 14.0 ps before the
  top's registers at SS and 26.7 ps after them at FF.
- Port registers more than 20 ps early get delay buffers beside their
  leaf driver; late ones are fed from taps at the clock port and then
  delayed to the mean. This took the worst port register from 184 ps to
  about 85 ps of the mean at SS, with 644 delay buffers.

Two attempts that moved leaves onto other tree nets were dropped. Their
trials were timed on the old wire estimates, and once the wires were
estimated again the port registers ended up to 560 ps off the mean.

After the tree, setup was repaired with the functional case analysis and
hold with ``test_mode`` free:

.. code-block:: text

   [INFO RSZ-0094] Found 722 endpoints with setup violations.
   [INFO RSZ-0046] Found 1707 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5563 hold buffers.
   worst slack max -116.1   (func, SS)
   worst slack min -0.7     (FF)

The remaining setup misses are all on the result interface: the slices'
``result_valid`` and ``res_ready`` into the lanes' load decision, and the
result registers to ``res_data``. The result register's clock gate, whose
enable missed by 162 ps before, was replaced in the RTL by an enable.

3. Global route
===============

Six nets cross a slice between a channel and an edge strip. The slices
block M2 to M6, M7 runs vertically and M8 carries power, so no horizontal
layer is free over a slice, and the global router left their straight
runs in overflow instead of detouring:

.. code-block:: text

   M2   ...   355        M6   ...   1242        Total overflow 1597
   178 srcs: net:net17600          177 srcs: net:net17655
   178 srcs: net:clkbuf_port_tap_58_repeater_2_net (and three more tap lines)

Two of them are repair buffers from placement, and four are the lines
from the clock port taps, whose repeaters were placed on the straight line
to the leaf. The stock step refuses any overflow in its last incremental
route (GRT-0116), so the top now has its own global route step that allows
it and leaves the detours to the detailed router. The stock repair after
global routing, which reroutes with the congestion rounds each time, is
not run. At global route the design stood at -101.0 ps (setup, SS) and
-70.6 ps (hold, FF), the hold misses on the load-return inputs, the result
FIFO entries into the result registers and scan links.

4. Detailed route
=================

Detailed routing ran on 8 threads. The first pass ended with 12,302
violations, and the optimization passes brought them down fast and then
held at about 200 from the 15th pass on:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12302.     (pass 0)
   [INFO DRT-0199]   Number of violations = 2251.      (pass 1)
   [INFO DRT-0199]   Number of violations = 1233.      (pass 2)
   [INFO DRT-0199]   Number of violations = 326.       (pass 9)
   [INFO DRT-0199]   Number of violations = 210.       (pass 22)

The six slice crossings of section 3 are the likely cause of the plateau,
since the router's guides for them run over the slices' obstructions. At
the time of this record the router was still running its later passes, so
the routed figures and the top's sign-off are not in it.

5. Results
==========

.. table:: Top run 04 by stage

   ==========================  ===========  ===========  ==========  =========
   stage                       setup (SS)   TNS (SS)     hold (FF)   overflow
   ==========================  ===========  ===========  ==========  =========
   placement (func)            -140.8 ps    -            -           -
   after the tree (func)       -116.1 ps    -            -0.7 ps     -
   global route (func)         -101.0 ps    -19,840 ps   -70.6 ps    1,597
   ==========================  ===========  ===========  ==========  =========

6. Unchecked
============

The top's routed timing, DRC, LVS, IR drop and the whole sign-off run were
not reached in this run. The repair after global routing was skipped, so
the hold misses of -70.6 ps at global route stand uncorrected. The port
registers' spread was measured before the last legalisation and balance
(85.4 ps at SS, 50.1 ps at FF), not on the routed layout. The tap lines'
repeaters should follow the channels instead of the straight line, and the
two placement buffers that cross a slice should be moved, before the next
run.
