.. ===========================================================================
.. tfu_top-02-place.rst : placed top on the slice views, lanes kept whole
.. ===========================================================================

=======================================
tfu_top run 02: placement
=======================================

1. Run
======

The top was synthesized, floorplanned, placed and reported as in run 01,
now on the slice's own views (``tfu_slice.lef`` and the slow and fast
Liberty from the slice flow). The slice is 104.814 x 208.98 um, so the die
grew from 450.694 x 479.530 um to 468.190 x 497.890 um. The channels are
9.666 um wide, and the bump file was generated again from this floorplan
(81 bumps, 328 VDD and 320 VSS feed points).

2. Cause
========

In run 01 every remaining miss of ``func`` ended on a result FIFO pointer.
The select by ``res_ready`` had been written last, but synthesis flattened
the lane into the top and ABC folded ``res_ready`` into the AND of the eight
lane readies, four gates deep, ahead of a six-buffer fanout:

.. code-block:: text

   140.5  613.4 v _24359_/Y (NOR2x2_ASAP7_75t_SL)
    35.9  649.3 v _24360_/Y (AO21x1_ASAP7_75t_SL)
    53.6  702.9 v _24365_/Y (OR3x2_ASAP7_75t_SL)
    24.8  727.7 ^ _24367_/Y (NOR2x2_ASAP7_75t_SL)
                -110.3   slack (VIOLATED)

3. Fix
======

The result register of each lane moved into its FIFO module
(``tfu_result_fifo``), which forms its own copy of the load from
``res_ready``, the AND of the lane readies and ``res_valid``. The eight
lane modules are kept whole in synthesis (``SYNTH_KEEP_MODULES``), so ABC
maps each of them apart and ``res_ready`` reaches a lane as a module input.
Only ``res_valid`` and the result credit are formed in the flat top. The
testbench passed all 16 runs with ``hit_footprints_per_cycle`` at 8.0 and
``hit_latency_cycles`` at 11.

The path from ``res_ready`` now crosses the south slice row, three buffers
and the lane's own gates:

.. code-block:: text

    24.5  450.6 v input1043/Y (BUFx6f_ASAP7_75t_SL)
    62.7  513.3 v place17304/Y (BUFx12f_ASAP7_75t_SL)
    73.8  587.1 v place17303/Y (BUFx12f_ASAP7_75t_SL)
    40.8  627.8 v place17302/Y (BUFx6f_ASAP7_75t_SL)
    30.2  658.1 ^ u_result.g_lane[3].u_fifo/_1795_/Y (INVx1_ASAP7_75t_SL)
    27.2  685.3 v u_result.g_lane[3].u_fifo/_1797_/Y (AOI21x1_ASAP7_75t_SL)
    ...
                  -1.4   slack (VIOLATED)

4. Results
==========

The figures of run 01 and run 02 are compared below. Timing is at SS on
placement parasitics with ideal clocks and the 5% derates.

.. table:: Placed top at SS, run 01 and run 02

   ================================  ============  ============
   figure                            run 01        run 02
   ================================  ============  ============
   slice views                       stand-in      slice flow
   WNS, func (ps)                    -110.3        -27.5
   TNS, func (ns)                    -5.0          -0.051
   WNS, mbist (ps)                   -110.3        -27.5
   TNS, mbist (ns)                   -5.0          -0.051
   worst hold slack (ps)             3.1           1.1
   global-route overflow             0             0
   design area, slices in (um2)      164,894       179,997
   top cell area (um2)               4,610         4,765
   ``res_ready`` in (ps)             -110.3        -1.4
   ``req_`` in (ps)                  19.7          10.1
   register to register (ps)         20.3          4.1
   to ``res_`` (ps)                  1.0           -27.5
   ``l1_`` in (ps)                   13.2          2.2
   to ``l1_`` (ps)                   -2.9          12.9
   ================================  ============  ============

The top cell area is the design area less the eight slices. The target of
-47 ps (5% of the 943 ps period) is met in ``func``. The worst path now
runs from a result register to ``res_data``, where the scan flop drives
its scan successor and the 200 um wire over the slice row:

.. code-block:: text

   128.2  128.2 v u_result.g_lane[3].u_fifo/result[32]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   108.9  336.2 v u_result.g_lane[3].u_fifo/wire17895/Y (BUFx12f_ASAP7_75t_R)
   141.5  477.7 ^ u_result.g_lane[3].u_fifo/_1848_/Y (INVx1_ASAP7_75t_R)
                 -27.5   slack (VIOLATED)

The floorplan check passed on the placed database (outline, channels,
keep-outs, pins, layers and 37 scan chains). ``make top-early`` on the
placed database gave SIGNOFF PARTIAL with lock, placement, exceptions,
constrained and sdc passed.

5. Open
=======

- Twelve nets exceed the 320 ps slew limit by up to 14 ps at placement.
- The hook after detailed placement repairs in a session without the
  flow's dont-use list. It sized 72 result flops up to ``SDFHx4`` but also
  left 27 ``x1p5`` gates that the list excludes.
- Hold is read on ideal clocks only. The clock tree was not built, so the
  enables of the 117 clock gates, which now include the eight result
  gates, were not timed against their gated trees.
- The placement estimate times every wire at the kit's average layer RC.
  With the layers that global routing chose, in the flow's SDC, the worst
  slacks were -19.3 ps from ``res_ready``, -14.9 ps to ``res_``, -3.4 ps
  from ``l1_`` and 6.0 ps between registers. The long runs are therefore
  not pessimistic in the estimate, and ``res_ready`` keeps little margin
  for the clock tree.
- The congestion map is saturated over the whole spine and in stretches
  of the channels between the columns, where the placer stacked flops.
  Global routing still ended without overflow.
