.. ===========================================================================
.. tfu_top-01-place.rst : placed top, late handshakes selected last
.. ===========================================================================

=======================================
tfu_top run 01: placement
=======================================

1. Run
======

The top was synthesized, floorplanned and placed with ``make top-place``
and reported with ``make top-report``, on the stand-in slice views
(100.278 x 199.8 um), since the slice's own views were not yet written.
Timing is read at SS on placement parasitics with ideal clocks and the 5%
derates of the SDC. The reference is the previous placement of the same
flow, before the changes below.

2. Cause
========

The worst paths at the reference ran from the south handshake pins into
wide enables in the spine. ``res_ready`` met four gates of the load
decision and then seven buffers that carried the load to the enable muxes
of the 384 ``res_data`` flops and the 80 pointer and count flops of the
result FIFOs, spread over the whole spine:

.. code-block:: text

   420.0  420.0 ^ input external delay
    24.3  454.4 ^ input1043/Y (BUFx12f_ASAP7_75t_SL)
   113.4  567.7 v _21350_/Y (NOR2x1p5_ASAP7_75t_SL)
   ...
   106.0 1062.1 v place13444/Y (BUFx12f_ASAP7_75t_SL)
    36.6 1098.6 v _22061_/Y (AO221x1_ASAP7_75t_SL)
                -217.5   slack (VIOLATED)

The 113 ps on the first gate is the 200 um wire from the south edge, over
the slice row, that the placement estimate times at its average layer RC.
The logic and the fanout took the other 530 ps. ``req_valid`` met the
credit arithmetic of eight lanes (nine levels) before ``req_ready``, and
the fetch queue counts met the round robin and the one-hot select of 27-bit
queue heads in one cycle (15 levels across the spine).

3. Fix
======

- Result register. Each lane is loaded through its own clock gate, so the
  load drives eight gates instead of 384 enable muxes. The FIFO pointers
  are formed for both outcomes of the load, which only selects.
- Request credits. The credits and the next ``req_ready`` are formed for a
  taken and a refused request, and ``req_valid`` selects.
- Fetch arbiter. The grant is registered, and the queue head is selected
  and popped in the next cycle. A queue granted in the previous cycle needs
  two entries to be granted again. The round robin keeps its order and its
  start at slice 0. One more cycle of fetch latency is not seen at the
  ports.
- Floorplan. The column pitch is rounded down to the 0.432 um grid.
  Rounding each slice origin separately had left two channels of 10.31 um.

The testbench passed all 16 runs on the changed RTL, with
``hit_footprints_per_cycle`` at 8.0 and ``hit_latency_cycles`` at 11.

4. Results
==========

The figures before and after the run are given below for mode ``func``.
Mode ``mbist`` gave the same figures in both runs.

.. table:: Placed top at SS, before and after run 01

   ================================  ============  ============
   figure                            reference     run 01
   ================================  ============  ============
   WNS (ps)                          -217.5        -110.3
   TNS (ns)                          -79.1         -5.0
   worst hold slack (ps)             3.1           3.1
   global-route overflow             0             0
   design area, slices in (um2)      164,991       164,894
   ``res_ready`` in (ps)             -217.5        -110.3
   ``req_`` in (ps)                  -98.5         19.7
   register to register (ps)         -58.2         20.3
   to ``res_`` (ps)                  -31.8         1.0
   ``l1_`` in (ps)                   -22.1         13.2
   to ``l1_`` (ps)                   -8.6          -2.9
   ================================  ============  ============

The check of the floorplan passed on the placed database, and reports the
two channels at 10.31 um on the reference.

5. Open
=======

ABC flattened the new select into the load cone, so ``res_ready`` still
met four gates (NOR2, AO21, OR3, NOR2) and six buffers before the pointer
flops. Every remaining setup miss of ``func`` ends on a result FIFO
pointer. Two nets exceeded the 320 ps slew limit by up to 15 ps. Hold is
read with ideal clocks only, and the clock gates of the result register
were not timed against a built tree.
