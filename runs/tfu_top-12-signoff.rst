.. ===========================================================================
.. tfu_top-12-signoff.rst : top run 12, threshold-voltage swaps after repair
.. ===========================================================================

==============================================================
tfu_top run 12: threshold-voltage swaps on the repaired top
==============================================================

1. Run
======

Run 12 takes run 11's repaired layout (``runs/tfu_top-11-signoff.rst``)
through one new step at the end of the repair stage, ``eco_trim.tcl``
(commit ``c34924a``). It swaps cells between their R, L and SL flavours,
which share footprint and pin shapes, so that every wire stays where the
stage's route of the whole top drew it and the extraction stays the
layout's. Run 10 had shown that route to be the last thing that moves
slack: it took up to 42.3 ps of hold from a path that the stage had left
with margin. The step runs in one functional session with SS and FF
loaded:

1. setup at SS: on the worst path to each endpoint under 5 ps, the cell
   whose swap to the next faster flavour gains most at the endpoint, as
   long as every path through the cell keeps its hold margin at FF (10 ps,
   30 ps through a slice pin), up to eight swaps an endpoint;
2. hold at FF: the same with slower flavours, each swap keeping 5 ps of
   setup at SS through the cell;
3. slew: the driver of each pin over 310 ps is made faster while hold
   allows; where the pin stays over, the driver goes back;
4. setup at SS once more, since a faster cell loads its driver a little
   more.

Registers, clock cells and slice pins are not swapped. The stage's
reports then read each mode at one corner a session, as before.

2. Repair stage
===============

``make top-eco`` found the repair round up to date (run 11's key) and ran
the new step, the reports, the final report and the GDS (17:07 to 17:27,
the step itself 67 s):

.. code-block:: text

   ECO before         func  fast setup   104.7 ps (0)  hold    -3.2 ps (1)
   ECO before         func  slow setup   -19.7 ps (23)  hold    14.7 ps (0)
   ECO trim setup: 36 swaps, 0 endpoints left under 5 ps
   ECO trim hold: 51 swaps, 132 endpoints left under 10 ps
   ECO trim slew: 1 swaps, 17 of 18 pins left over 310 ps
   ECO trim setup: 0 swaps, 0 endpoints left under 5 ps

   ECO final          func  slow setup     5.9 ps (0)  hold    14.7 ps (0)
   ECO final          shift slow setup   713.7 ps (0)  hold    14.7 ps (0)
   ECO final          func  fast setup   105.4 ps (0)  hold     1.3 ps (0)
   ECO final          shift fast setup   825.7 ps (0)  hold     1.3 ps (0)

Of the 88 swaps, 37 made a cell faster (36 R to L, one R to SL) and 51
slower (27 L to R, 24 SL to L); 34 of them were delay cells. The 22
``lrb_in`` first-stage registers that missed setup sat behind two stacked
delay cells (section 2 of run 11's record) and had 69 to 101 ps of hold
at FF, so their delay cells went from R to L (``first_stage[100]``, the
worst, from -19.3 ps to above 5 ps at SS). The result FIFO register
``u_result.g_lane[6].u_fifo/result[25]`` went from -3.2 ps to +1.3 ps of
hold at FF with two OAI21 cells on its path from SL to R, each swap
keeping 5 ps of setup at SS through the cell, where a delay cell had cost
more setup than the FIFO's enable path had.

Two tries on a copy of the database came first. The first compared pin
slews, which OpenSTA gives in the session's unit (ps), with a limit in
seconds, so every pin of the top read as over the limit; it was stopped
in its slew pass. The second passed its margins to ``-slack_max`` in
seconds as well, so only failing endpoints were taken (setup +0.6 ps at
SS after it), and the stage's first run with that fault was stopped
during its reports. Neither database was used.

3. Slew
=======

The step mends no slew pin over 320 ps. The 13 pins (worst
``place15314/A``, 385.6 ps at SS) end nets with one load 130 to 190 um
long, mostly on M3, and the wire sets their edge: a faster driver
brought none of them under the limit. Read on run 09's routed layout,
which the repair stage's slew repair reads, the same net had 191.6 ps. Its
wires are the same in both layouts (134.2 um of M3 and 55.4 um of M4,
5.4 kOhm), but its capacitance rose from 25.9 fF to 35.9 fF: the route of
the whole top packed new neighbours beside it. Over the nets with one
load, by the distance from driver to load (bounding box), the edge at the
load after that route against before was:

.. table:: Edge at the load after the repair stage's route, over that on run 09's routed layout (SS)

   =================  =====  ======  ===============  ===============  =====
   driver to load     nets   median  90th percentile  99th percentile  worst
   =================  =====  ======  ===============  ===============  =====
   60 to 100 um       1,122  1.00    1.18             1.55             2.60
   100 to 140 um      1,951  1.00    1.22             1.62             2.12
   140 to 200 um        373  1.01    1.37             1.98             2.11
   =================  =====  ======  ===============  ===============  =====

The slew repair's 20% margin (256 ps) covers the median and not the
tail, so the misses move from run to run (13, 11 and 16 pins on runs 11,
10 and 09). The repair stage of run 13 cuts such nets with a repeater.

4. Sign-off
===========

``signoff run signoff/tfu_top.toml -j 12 --record`` ran on the stage's
layout from 17:27 to 18:14 (47 minutes, beside run 13's repair stage),
with the setup and hold rows taken out of ``signoff/pending`` and the slew
row brought to this run:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 13 pins over; worst place15314/A 0.3856 ns (at most 0.32)
   PASS  slack        63 of 63 items passed
         setup/func/SS: 0.005921 ns (at least 0), lrb_in[49] to u_load_return.first_stage[49]$_DFF_P_/D
         hold/func/FF: 0.001254 ns (at least 0), u_result.g_lane[6].u_fifo/g_entry[0].value[25]$_DFF_P_/QN
              to u_result.g_lane[6].u_fifo/result[25]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.0896 % (at most 1.9); drop/VSS: 1.1969 % (at most 1.9)
   PASS  clocks       24 of 24 items passed
         port_skew/func/SS/core_clk: 0.044084 ns (at most 0.04715); slew/func/TT: 45.318 ps (at most 60)
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN tfu_top (not signed off): 28 passed; open: electrical

Setup and hold are met in every mode at every corner for the first time
at the top: setup +5.9 ps at SS, +64.7 ps at TT and +105.4 ps at FF;
hold +14.7 ps at SS, +11.5 ps at TT and +1.3 ps at FF. Every check but
slew passes, routing, the deck's DRC, LVS, gate-level MBIST and scan,
equivalence and the mutants among them, with the same wires as run 11.
The only open item is slew (``signoff/pending``).

.. table:: Runs 11 and 12 at sign-off

   ================================  ===================  =================
   item                              run 11               run 12
   ================================  ===================  =================
   verdict                           OPEN, 27 passed      OPEN, 28 passed
   setup at SS (func, mbist)         -19.3 ps (22)        +5.9 ps
   hold at FF (every mode)           -3.2 ps (1)          +1.3 ps
   slew at SS                        13 pins, 385.6 ps    13 pins, 385.6 ps
   IR drop VDD, VSS                  1.09%, 1.20%         1.09%, 1.20%
   port register skew at SS          44.1 ps              44.1 ps
   clock pin slew at TT              45.3 ps              45.3 ps
   ================================  ===================  =================

5. Own checks
=============

The four-state check (``make check-x``) passed 7 of 7 and ``make
check-targets`` 18 of 18, with the IR sum at 1.36% (VDD) and 1.46% (VSS)
against 2.4% and the top's SLVT share at 8.5%. Scan shift (``make scan-shift LEVEL=tfu_top``)
passed 78 of 78 (37 chains).

Flat timing ran after the sign-off with commit ``3ebc41a``, by which each
session reads the constraints that the top's sign-off applied in its mode
and corner (its effective SDC). The mode SDC, read on the flat netlist,
had measured the ports' reference over the slices' registers too, 21.3
ps later at SS than the top's (run 10's record, section 6). On run 11's
layout the change took flat setup at SS from -33.6 ps to -19.3 ps (TNS
-174.3 ps), the top sign-off's own figures; with the inputs pointed at a
folder without those files the script failed on them (0 passed, 6
failed). On run 12 flat timing meets setup and hold in every mode at
both corners and fails only the 30 ps of hold through the slice pins
that DR-7 asks for:

.. code-block:: text

   PASS func  SS setup WNS      1.7 ps TNS        0.0 ps, hold WNS    14.7 ps TNS       0.0 ps, boundary hold 25.7 ps
   FAIL func  SS boundary hold 25.7 ps, under the 30 ps margin
   PASS func  FF setup WNS    105.4 ps TNS        0.0 ps, hold WNS     1.1 ps TNS       0.0 ps, boundary hold 9.2 ps
   FAIL func  FF boundary hold 9.2 ps, under the 30 ps margin
   6 passed, 6 failed

The paths under the margin end at the result FIFO's output registers
(``u_result.g_lane[N].u_fifo/result[M]``) and start in the slices, whose
``result_data`` reaches them through two gates. At the top, on the
slice's view, ``result[45]`` of lane 7 reads 12.1 ps of hold at FF (5.6
ps flat on run 11), and the FIFO's enable path through the same gates
keeps 60.4 ps of setup at SS, less than a delay cell costs there. The
routed picture and the drop maps of run 11 stand for this run, whose
wires are the same.

6. Open and next
================

- Slew at SS on 13 pins (section 3): run 13 cuts long nets with one load
  by a repeater in the repair stage, ahead of its route of the whole top.
- Hold through the slice pins in flat timing (9.2 ps at FF against DR-7's
  30 ps) on the result FIFO's output registers, where the swaps gain a
  few ps and a delay cell costs more setup than the enable path has.
- The step judges both corners in one session. Its setup and hold agree
  with the one-corner reports and the sign-off here (5.5 against 5.9 ps
  setup at SS, 1.3 ps hold at FF in both).
