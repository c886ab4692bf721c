.. ===========================================================================
.. tfu_top-11-signoff.rst : top run 11, port hold margin and return tails
.. ===========================================================================

==============================================================
tfu_top run 11: 50 ps of hold margin at the input ports
==============================================================

1. Run
======

Run 11 repeats the repair stage once more on run 09's routed base layout
(``make top-eco``, commit ``856e33f``), in a build folder of its own, with
two changes against run 10 (``runs/tfu_top-10-signoff.rst``), each from a
miss of run 10's sign-off:

.. table:: Changes against run 10

   =============================  ==============================================
   miss of run 10                 change
   =============================  ==============================================
   hold -19.4 ps at FF on         hold margin on paths from input ports 50 ps
   ``lrb_in[201]``                (20 ps before): the route of the whole top
                                  took up to 42.3 ps from ``lrb_in`` first-stage
                                  paths
   setup -17.9 ps at SS on        an L1 return run gets a repeater halfway down
   ``return_data[112]``           when its register's edge at SS is over 200 ps
                                  (256 ps before): that register had 216.0 ps
                                  and 52.4 ps of setup time
   =============================  ==============================================

2. Repair stage
===============

``make top-eco`` ran from 14:08 to 15:54 (1 h 46 min; its route of the
whole top 1 h 24 min on 12 threads, beside a CI run pinned to three cores),
and its route ended with 0 violations and 870,060 um of wire.

.. code-block:: text

   setup session   L1 return runs split at the turn: 71 of 128, halfway down: 64
                   (run 10: 22)
   func hold       delay cells at loads: 4,671 (93 on a branch; run 10: 4,088)
                   trials refused for the estimate's error and allowance: 349
                   left under their margin: 57 (50 result FIFO registers, seven
                   lrb_in first-stage registers at 46.5 to 50.0 ps)
   shift hold      delay cells at loads: 77
   hold buffers    12,509 in the top (run 10: 11,896)

   ECO final          func  slow setup   -19.3 ps (22)  hold    14.7 ps (0)
   ECO final          shift slow setup   713.7 ps (0)  hold    14.7 ps (0)
   ECO final          func  fast setup   105.4 ps (0)  hold    -3.2 ps (1)
   ECO final          shift fast setup   825.7 ps (0)  hold    -3.2 ps (1)

The block return inputs meet setup now, and ``lrb_in[201]`` meets hold.
The larger port margin moved the setup miss to the ``lrb_in`` first-stage
registers: 22 endpoints at SS, down to -19.3 ps (``first_stage[100]``).
There the hold session stacked two delay cells (HB3 and HB2) behind the
port buffer ``input82``, a BUFx2 whose 22.5 fF net reaches the first cell
with a 193.4 ps edge once routed. The allowance of section 3 of run 10's
record applies to the cell at the end of the long net only; the second
cell, judged behind the first on a short net, added its delay without it.
The one hold miss left at FF is ``u_result.g_lane[6].u_fifo/result[25]``
(-3.2 ps; run 10: -2.5 ps), one of the result FIFO registers that the hold
session leaves under its margin.

3. Sign-off
===========

``signoff run signoff/tfu_top.toml -j 12 --record`` ran on the repair
stage's layout from 15:54 to 16:24 (30 minutes), on commit ``309fddb``
with the pending rows of run 10, under which every miss fell:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 13 pins over; worst place15314/A 0.3856 ns (at most 0.32)
   OPEN  slack        58 of 63 items passed
         fail setup/func/SS: -0.019315 ns (at least 0), lrb_in[100] to
              u_load_return.first_stage[100]$_DFF_P_/D; 22 of 17022 endpoints miss, by 0.1743 ns in all
         fail hold/func/FF: -0.003153 ns (at least 0), u_result.g_lane[6].u_fifo/g_entry[0].value[25]$_DFF_P_/QN
              to u_result.g_lane[6].u_fifo/result[25]$_DFFE_PP_/D; 1 of 16941 endpoints miss
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.0896 % (at most 1.9); drop/VSS: 1.1969 % (at most 1.9)
   PASS  clocks       24 of 24 items passed
         port_skew/func/SS/core_clk: 0.044084 ns (at most 0.04715); slew/func/TT: 45.318 ps (at most 60)
   SIGNOFF OPEN tfu_top (not signed off): 27 passed; open: slack, electrical

This is the top's first sign-off that ends OPEN: every check that fails
falls under a row of ``signoff/pending``. Hold at SS and TT passes now,
and setup at TT and FF. Routing, the deck's DRC, LVS, the grid, IR drop,
port register skew, clock pin slew, gate-level MBIST and scan,
equivalence, crossings and the mutants pass. The rows were brought to
this run's figures afterwards, and a sign-off of the timing and
electrical checks alone (``--only slack,electrical``, output folder of its
own) then read both open under them:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
   OPEN  slack        58 of 63 items passed

4. Own checks
=============

Scan shift (``make scan-shift LEVEL=tfu_top``) passed 78 of 78 (37 chains). The four-state
check (``make check-x``) passed 7 of 7 and ``make check-targets`` 18 of
18, with the IR sum at 1.36% (VDD) and 1.46% (VSS) against 2.4%. Flat
timing, started beside the sign-off once its extraction was written,
ended with 1 passed and 11 failed: setup -33.6 ps at SS (TNS -807.0 ps),
hold -3.2 ps at FF, boundary hold through the slice pins 17.3 ps at SS
and 5.6 ps at FF (run 10: 20.5 and 8.1 ps) against DR-7's 30 ps; the
ports' reference there is about 21 ps later than at the top's sign-off
(run 10's record, section 6). The routed picture and the drop maps were
drawn from this run.

.. code-block:: text

   FAIL func  SS setup WNS    -33.6 ps TNS     -807.0 ps, hold WNS    14.7 ps TNS       0.0 ps, boundary hold 17.3 ps
   FAIL func  FF setup WNS     93.8 ps TNS        0.0 ps, hold WNS    -3.2 ps TNS      -3.2 ps, boundary hold 5.6 ps

5. Open and next
================

- Setup at SS on 22 ``lrb_in`` first-stage registers (-19.3 ps) behind
  stacked delay cells at the end of the port buffers' long nets. Next:
  put the delay cells at the port buffer's input (a short net, a sharp
  edge) or size the port buffer up, and carry the allowance to every cell
  of a stack.
- Hold at FF on one result FIFO register (-3.2 ps) that the hold session
  leaves at +0.8 ps, where no delay cell keeps the FIFO's enable path's
  setup.
- Slew and the flat-timing items stand as in run 10.
