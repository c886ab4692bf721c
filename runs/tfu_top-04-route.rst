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

Detailed routing ran on 8 threads for 2 h 41 min (15.0 GB). The first
pass ended with 12,302 violations, the optimization passes brought them
down fast and then held between 120 and 200 from the 15th pass on, and
the router stopped after its last pass with 123:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12302.     (pass 0)
   [INFO DRT-0199]   Number of violations = 2251.      (pass 1)
   [INFO DRT-0199]   Number of violations = 326.       (pass 9)
   [INFO DRT-0199]   Number of violations = 123.       (last pass)
   Total wire length = 868692 um.

The final report, SPEF and GDS (with the slice's GDS merged in) were
written.

5. Sign-off
===========

The whole sign-off of the top was run once on this layout. Its failing
items are below, each with its row in ``signoff/pending``.

.. table:: Failing sign-off items of the top

   ============  ====================================================================
   check         item and figure
   ============  ====================================================================
   structure     ``l1_req_addr[3:0]`` constant, ``apb_paddr[1:0]`` unread (both by
                 the interface; not yet under ``[[allow]]``)
   electrical    225 pins over the 320 ps slew limit at SS, worst 660 ps
   slack         setup -281.3 ps at SS (``return_data`` into the slices, 598
                 endpoints), output setup -87.0 ps (``res_data``), hold -142.4 ps
                 (``lrb_in``, 709 endpoints), removal -39.3 ps (one pin)
   crossings     148 crossings without a ``[[crossing]]`` entry
   ir            58% on both rails, at clock-tap repeaters shorted to the grid
   lvs           2,984 n-wells without a tap; one VDD to VSS short through two
                 clock-tap nets
   clocks        port register skew 223.9 ps at SS (limit 47.2 ps), 584 of 2,017
   constrained   32 register inputs unconstrained in every mode
   routing       222 M6 shorts and one V6 spacing on the six slice crossings
   gatesim       ``test=mbist`` with a planted fault reports status 1 instead of
                 5 on both netlists (RTL passes)
   drc           3 markers of ``M6.AUX.3`` (M6 may not bend) on the slice
                 crossings, in 451 of 2,254 windows
   levels        the slice's PASS report predates the top-only RTL change, so
                 the slice must be signed off again on the frozen RTL
   ============  ====================================================================

The run ended ``SIGNOFF FAIL tfu_top (not signed off): 17 passed`` and took
about 45 minutes on 8 cores, 41 of them in DRC.

Lock, size, placement, design, equivalence, grid, parasitics, bench,
corners, macros, coverage, power, exceptions, SDC, RTL, mutants and goals
pass.

6. Cause and next run
=====================

Most of the misses come from three things this run did. The clock taps'
repeaters were placed on the straight line to their leaves, so four tap
lines cross slices, short to the M6 power bands there and spoil the LVS,
IR and routing checks. The repair after global routing was skipped, so
the slews and the hold misses found on global-route parasitics stand. The
port taps were measured before the last legalisation, and the sign-off
reads 224 ps of port register skew. The next run drops the tap repeaters,
moves the two placement buffers whose nets cross a slice, runs the hold and
slew repair after global routing, and lists the interface's constant and
unread pins and the reset crossings. The result interface's setup misses
(-87 to -116 ps) need a change on that interface, and the MBIST failure on
the netlists is not diagnosed yet.
