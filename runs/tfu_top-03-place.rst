.. ===========================================================================
.. tfu_top-03-place.rst : placed top, repair with the dont-use list
.. ===========================================================================

=======================================
tfu_top run 03: placement
=======================================

1. Run
======

Run 03 placed the top again from the synthesis and floorplan of run 02, on
the same slice views, with one change to the hook after detailed placement
(``post_detail_place.tcl``). It is the placement that ``make top-early``
was run on.

2. Cause
========

The hook runs in a session that does not set the flow's dont-use list.
Its setup repair in run 02 left 27 ``x1p5`` gates, which the list
excludes. The worst path of run 02 started at an ``SDFHx1`` result register
whose output pin drives both its scan successor and the long wire to
``res_data``.

3. Fix
======

The hook sets the dont-use list again before repair. ``SDFHx2`` to
``SDFHx4`` are released from it, because the list keeps every scan flop
out of synthesis and repair must still be able to size the result
registers.
The placed database then holds no excluded gate:

.. code-block:: text

   ICGx1_ASAP7_75t_R    117
   SDFHx1_ASAP7_75t_R   6586
   SDFHx2_ASAP7_75t_R   10
   SDFHx4_ASAP7_75t_SL  73

4. Results
==========

The figures of run 02 and run 03 are compared below, at SS on placement
parasitics with ideal clocks.

.. table:: Placed top at SS, run 02 and run 03

   ================================  ============  ============
   figure                            run 02        run 03
   ================================  ============  ============
   WNS, func and mbist (ps)          -27.5         -32.9
   TNS, func and mbist (ns)          -0.051        -0.069
   worst hold slack (ps)             1.1           3.3
   global-route overflow             0             0
   top cell area (um2)               4,765         4,765
   ``res_ready`` in (ps)             -1.4          -1.4
   to ``res_`` (ps)                  -27.5         -32.9
   register to register (ps)         4.1           1.0
   ================================  ============  ============

Both runs meet the target of -47 ps. Repair did not reach the worst flop,
which stayed ``SDFHx1``. The hook repairs against the flow's SDC, in which
``test_mode`` is free, and there the worst paths (-140.8 ps) run from
``rst_n`` through the scan bypass of the reset synchronisers into the APB
read data. Repair stopped on them with ``RSZ-0062`` before it reached the
``res_data`` outputs:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |  7 | 420 | 65 | 0 | 3 | +0.0% | -140.769 | -13417.4 | -8417.4 | 73

With the layers that global routing chose, in the flow's SDC, run 03 gave
-56.4 ps from ``res_ready``, -3.8 ps to ``res_`` and -10.8 ps between
registers. The path from ``res_ready`` varies with the route over the
south slice row, so its placed slack of -1.4 ps leaves no margin for the
clock tree.

5. Open
=======

Repair after placement should be run against the functional SDC, or the
scan bypass paths given their shift-mode budget in the flow's SDC, so that
it works on the paths that sign-off times in ``func`` and ``mbist``. This
was not run.
