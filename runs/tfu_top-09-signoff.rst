.. ===========================================================================
.. tfu_top-09-signoff.rst : top run 09, L1 return runs in one channel
.. ===========================================================================

===========================================================
tfu_top run 09: L1 return runs in one channel, hold margins
===========================================================

1. Run
======

Run 09 rebuilds the top from placement in a build folder of its own, with
synthesis and floorplan taken from run 08 (same keys). The slice and its
views are run 07's. Each change answers a miss of run 08's sign-off
(``runs/tfu_top-08-signoff.rst``).

.. table:: Changes against run 08

   ======================  ===========================================================
   miss of run 08          change
   ======================  ===========================================================
   setup -169.9 ps at SS,  each L1 return data bit gets a repeater under its pin in
   slew 10 pins (718 ps),  the north edge strip and one halfway down the channel
   block return inputs     between slices 1 and 2, beside the return registers;
                           cells and runs are do-not-touch and locked
                           (``lrb_place.tcl``); the repair stage adds a third
                           repeater where a run turns into the channel when its
                           edge at SS is over 256 ps (``eco_repair.tcl``)
   clock pin slew 61.4 ps  clock-leaf limit 50 ps at SS at global route and 55 ps in
   at TT on 5 pins         the repair stage (70 and 75 ps before): a leaf's edge is
                           set by its wire (64.6, 61.4 and 60.6 ps at SS, TT, FF on
                           run 08's worst pin) against 60 ps at TT
   hold -1.9 ps at FF,     hold margin of 20 ps on paths from input ports in the
   ``lrb_in`` paths        repair stage (10 ps before)
   boundary hold 9.2 ps    where no delay cell at an endpoint keeps setup, delay cells
   (flat, DR-7's 30 ps)    are tried at up to three input pins on the worst hold
                           path's data part (``eco_hold.tcl``)
   ======================  ===========================================================

2. Causes read on run 08
========================

Hold at FF. Run 08's record gave the six ``lrb_in`` misses as endpoints
that the hold repair had left. The stage's log shows otherwise: the six it
left were five result FIFO registers and ``u_address.line_base[23]``, each
with positive hold under its margin. All 32 endpoints under 5 ps of hold
at FF in run 08's sign-off are ``lrb_in`` to the first load-return stage;
the six under zero keep 145 to 157 ps of setup at SS. The whole-top route
after the repair took at least 11.9 ps from ``lrb_in[130]``. The record
and the pending row were corrected.

Boundary hold. Flat timing at FF on run 08's sign-off data, with the
worst three paths through the slice pins reported, gives slice 7's
``u_filter.result_data[23]`` into ``u_result.g_lane[7].u_fifo/result[23]``
at 9.2 ps; the top's sign-off reads the same path at 9.7 ps. The result
FIFO registers' clock is late by design (useful skew for ``result_valid``),
and the same D pin has 42 ps of setup at SS on the path from slice 5's
``result_valid``, so a delay cell at D that keeps setup could not be found
(the stage left these endpoints at 25 to 28 ps, under the 30 ps margin,
before the route took the rest). A cell at the FIFO's own input gate on
the ``result_data`` branch delays only that path.

Clock pin slew. The five pins over 60 ps at TT read 64.6 ps at SS and
60.6 ps at FF: the edge is set by the leaf's wire, hardly by the corner, so
a limit at SS of 70 or 75 ps lets them through.

3. Placement, tree and global route
===================================

A first try, on an uncommitted version of the placement script, placed the second
repeater in the spine under each pin, for a straight M7 run over slice 2.
The global router took those runs down the channels instead (bit 119: M7
at x = 340.3 um in the channel between slices 2 and 3, 297 um, 45 fF), and
its estimate read the block return input side down to -12.6 ps with 552 ps of
slew at the second repeater, which the do-not-touch mark kept the repairs
from mending. The try also showed that a global connection skips
do-not-touch cells (ODB-0383), which left their supply pins unconnected.
It was stopped 25 minutes into its detailed route; the placement now
connects the supply pins before the mark and keeps every run in the
channel between slices 1 and 2.

.. table:: Functional-mode setup at SS through global route, runs 08 and 09

   ===================================  ==================  ==================
   step                                 run 08              run 09
   ===================================  ==================  ==================
   placement                            -144.4 (-8,357)     -144.3 (-8,328)
   tree, placement estimate             -155.7              -157.8
   global route, before repair          -107.9              -10.1
   setup repair, 20 ps margin           +20.0               +21.2
   hold repair, regions                 +4.6 (0)            +6.1 (0)
   ===================================  ==================  ==================

Figures are WNS in ps, with TNS in ps in brackets where it was read; the
row before repair is the setup repair's first read in the functional mode
(252 endpoints under 0 in run 09, 364 in run 08). Commit ``c047e96``'s
message gives -67.1 ps for run 08 there, which is the read of the flow's
own SDC with ``test_mode`` free. The hold repair at the tree added 6,937 buffers (run 08: 7,830) and the one at
global route 824 (run 08: 643). The clock-leaf repair at 50 ps buffered
three leaves (128.9, 105.3 and 50.5 ps before). The global route had no
overflow (926,825 um).

On the global routes, the 128 block return inputs had +19.3 ps (bit 118)
to +157.2 ps of setup at SS, but the runs from the strip into the channel
reached 262 to 444 ps of slew at the channel repeater for the bits whose
pins lie farthest east (about 95 um along the strip and 110 um down the
channel), over the 320 ps limit on 25 of them. Split at the turn into the
channel on the same global routes, none was over the limit and the inputs
read +93 to +101 ps on the placement estimate; this split is the repair
stage's first step (section 5).

4. Detailed route
=================

The detailed route ran on 12 threads for 1 h 19 min and ended with 0
violations and 865,039 um of wire. Read by the repair stage on the routed
base layout, the functional mode had -39.9 ps of setup at SS on 20
endpoints (run 08: -62.0 ps on 25) and -13.6 ps of hold at SS.

The routed runs from the strip into the channel were as slow as the global
route's estimate had read them: up to 514.7 ps of slew at the channel
repeater (bit 122), over the 320 ps limit on 41 runs.

5. Repair stage
===============

The stage ran as one round on 12 threads (``make top-eco``). Its first
step split 71 of the 128 L1 return runs at the turn into the channel
(edge over 256 ps at SS on the routed wires, up to 514.7 ps), then
repaired slew (250 buffers on
263 nets), the clock leaves (one leaf, 68.4 ps, two buffers) and setup
(25 cells resized, no buffer added), which left one endpoint at -1.9 ps on
its own estimate (``u_return.return_valid[0]``, from ``l1_ret_valid``
through logic, which has no do-not-touch mark).

A first pass of the stage's hold repair left nine block return registers
under the 20 ps port margin at FF (``return_data[109]`` at -6.2 ps read
alone at FF), since their runs are do-not-touch; the stage was stopped
before its route, the hold repair now lifts the mark for a delay cell at
the register's own pin (commit ``8a75901``), and the stage was started
again. In the second pass the hold repair in the functional mode put 4,065
delay cells in front of the pins under their margins (21 of them at an
input pin on a branch of the path, nine at the block return registers),
and left 32 endpoints under their margins where no cell kept setup; the
20 that the log lists are result FIFO registers with hold from the
slices' ``result_data`` (16.7 to 29.8 ps against the 30 ps slice margin). Shift
added 47.

The route of the whole top took 1 h 30 min (5,388 s) and ended with 0
violations. The stage's final reads, one mode and corner a session:

.. code-block:: text

   ECO final          func  fast setup    43.5 ps (0)  hold   -10.1 ps (10)
   ECO final          func  slow setup  -128.0 ps (16)  hold    16.8 ps (0)
   ECO final          shift fast setup   871.2 ps (0)  hold   -10.1 ps (10)
   ECO final          shift slow setup   812.8 ps (0)  hold    16.8 ps (0)

6. Cause of the setup miss
==========================

Eight of the sixteen endpoints that miss at SS are block return
registers that got a delay cell at their own pin (the ninth with a cell,
``return_data[92]``, meets setup), and they are eight of the nine worst
(``return_data[85]`` -128.0 ps to ``return_data[40]`` -30.1 ps). Read alone
at SS on the final layout:

.. code-block:: text

   l1_ret_data[85] (in)                        19.8 slew    8.2   1123.1
   l1_ret_edge_buffer_85/Y (BUFx16f)  10.8 fF  12.5 slew   27.0   1150.1
   l1_ret_turn_buffer_85/A                     39.1 slew   12.1   1162.2
   l1_ret_turn_buffer_85/Y (BUFx16f)  23.0 fF  12.3 slew   31.8   1194.0
   l1_ret_channel_buffer_85/A                 149.5 slew   49.2   1243.2
   l1_ret_channel_buffer_85/Y (BUFx16f) 29.6 fF 19.6 slew  51.1   1294.3
   hold_6_eco_1_func_520232484/A              277.7 slew   91.6   1385.9
   hold_6_eco_1_func_520232484/Y (HB4xp67)     40.3 slew  192.7   1578.6
   u_return.return_data[85]$_DFF_P_/D                        0.0   1578.7
   library setup time                                       -29.9
   slack (VIOLATED)                                                 -128.0

The three repeaters and their runs take 171 ps from the pin to the channel
repeater's output, and on this path and on ``return_data[76]``'s the
repeaters' input edges stay under 150 ps after the split at the turn. The
run from the channel repeater to the register, about 130 um, ends with a
278 ps edge, and the delay cell that the hold repair put at the
register's pin turns that edge into 193 ps of delay at SS. The repair
judged the cell on the placement estimate of the changed net, which reads
such an edge far faster. Without the cell the data would reach the pin at
about 1,386 ps, some 55 to 65 ps before the required time.

The hold that the cell was to mend was taken here at first for the
registers' clock, read in the repair stage's session with both corners
loaded (79 ps before the ports' reference at SS, 62 ps after it at FF).
That reading was wrong. Read one corner a session on the final layout,
the block return registers are clocked within 15 ps of the reference
pin at both corners (643.9 to 659.9 against 644.9 ps at SS, 410.3 to 419.0
against 409.2 ps at FF), and those without a delay cell keep 58.4 ps of
hold at FF and more. The repair stage's hold session read the runs that
its first step had split as bare pins, without wire, since they had lost
their extraction and only the nets that a session changes itself get
the placement estimate; that made the data 65 ps early at FF
(``return_data[109]`` at -6.2 ps against +60.1 ps once the split runs are
estimated). The repair of that reading is recorded with run 10
(``runs/tfu_top-10-signoff.rst``).

The other eight endpoints are ``u_request.sample_data[35]`` from
``req_data[35]`` (-43.1 ps), five ``lrb_in`` first-stage registers (-21.0
to -0.2 ps) and two block return registers without a delay cell (-28.8
and -1.4 ps). Their paths were not read one by one; all start at input
ports, to which the 20 ps port margin applies, so delay cells are a
likely cause.

7. Sign-off
===========

``signoff run signoff/tfu_top.toml -j 12 --record`` ran on the repair
stage's layout from 09:25 to 10:05 (40 minutes), on commit ``8a75901``
with the pending rows of run 08.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 16 pins over; worst place15314/A 0.3987 ns (at most 0.32)
   OPEN  slack        56 of 63 items passed
         fail setup/func/SS: -0.12801 ns (at least 0), l1_ret_data[85] to
              u_return.return_data[85]$_DFF_P_/D; 16 of 17022 endpoints miss, by 0.6905 ns in all
         fail setup/func/TT: -0.027196 ns, 2 of 17022 endpoints
         fail hold/func/FF: -0.010065 ns (at least 0), u_engine.g_map[2].base[17]$_SDFFE_PN0N_/QN
              to u_address.line_base[17]$_DFF_P_/D; 10 of 16941 endpoints miss
   FAIL  clocks       24 of 25 items passed
         fail pending/slew/*/TT: nothing fails under the pending row tfu_top:clocks:slew/*/TT
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.9137 % (at most 1.9), 13.4 mV at clkbuf_4_10__f_clkbuf_region_16_net (224.856, 243.81)
         fail drop/VSS: 1.946 % (at most 1.9), 13.6 mV at clkbuf_4_11__f_clkbuf_region_16_net (223.074, 247.32)
   SIGNOFF FAIL tfu_top (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical

Clock pin slew now passes (44.1 ps at TT), so its row failed only because
nothing failed under it; it was removed from ``signoff/pending`` after the
run. IR drop fails for the first time since run 05, by 0.01% and 0.05%,
at the spine's centre beside the channel between slices 1 and 2, where
the L1 return repeaters and the block return registers' delay cells
stand. Routing, the deck's DRC (0 markers), LVS, port register skew,
gate-level MBIST and scan, equivalence, crossings and the mutants pass.
The remaining rows were brought to this run's figures and an IR row was
added. A sign-off of the timing, electrical, clock and IR checks alone
(``--only slack,electrical,clocks,ir``, output folder of its own) then
read clocks as passed and each remaining miss as open under its row:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
   OPEN  slack        56 of 63 items passed
   OPEN  ir           0 of 2 items passed
   PASS  clocks       24 of 24 items passed

.. table:: Sign-off misses, runs 08 and 09

   ========================  ==========================  ==========================
   item                      run 08                      run 09
   ========================  ==========================  ==========================
   setup at SS               -169.9 ps (25), return in   -128.0 ps (16), return in
   setup at TT, FF           -92.9, -49.5 ps             -27.2 ps, met
   hold at FF                -1.9 ps (6), lrb_in         -10.1 ps (10), line_base
   slew at SS                10 pins, 718.2 ps           16 pins, 398.7 ps
   clock pin slew at TT      5 pins, 61.4 ps             met, 44.1 ps
   IR drop VDD / VSS         1.84% / 1.88%               1.91% / 1.95%
   routing, deck DRC         0, 0                        0, 0
   ========================  ==========================  ==========================

8. Own checks
=============

Scan shift through every chain of the top's final netlist (``make
scan-shift LEVEL=tfu_top``) passed 78 of 78 (37 chains), the four-state
check (``make check-x``) 7 of 7, and ``make check-targets`` 18 of 18, with
the IR sum at 2.18% (VDD) and 2.21% (VSS) against 2.4%:

.. code-block:: text

   PASS tfu_top SLVT share: 3898 of 44761 cells (8.7%, at most 35%) in 6_final.odb
   PASS IR sum VDD: slice 0.27% + top 1.91% = 2.18% at the workload's power, at most 2.4% (2.73% of 3% at 1.25 times)
   PASS IR sum VSS: slice 0.26% + top 1.95% = 2.21% at the workload's power, at most 2.4% (2.76% of 3% at 1.25 times)

The drop maps (``make ir-maps``) were drawn again from this run.

Flat timing (``make flat-timing``) on the sign-off's netlists and
parasitics fails on the same setup miss (-146.8 ps at SS) and hold
(-10.1 ps at FF), and boundary hold through the slice pins fell to 19.1
ps at SS and 6.4 ps at FF (run 08: 34.5 and 9.2 ps) against DR-7's 30 ps.
The 21 delay cells that the hold repair put on branches of paths did not
lift it; which paths set it now was not read. The script ended with 1
passed and 11 failed (run 08: 2 passed, 7 failed):

.. code-block:: text

   FAIL func  SS setup WNS   -146.8 ps TNS    -1275.4 ps, hold WNS    16.2 ps TNS       0.0 ps, boundary hold 19.1 ps
   FAIL func  FF setup WNS     33.5 ps TNS        0.0 ps, hold WNS   -10.1 ps TNS     -30.9 ps, boundary hold 6.4 ps

9. Open and next
================

- Setup on the block return inputs. The runs in one channel meet setup
  with margin on the global routes and once routed; the miss comes from
  the delay cells that the hold repair put at the registers' pins behind
  the 278 ps edge of the last run. Next: repair their hold at the start of
  the chain (a delay cell between the pin and the edge repeater, where the
  edge is 20 ps), or move the block return registers' clock to the ports'
  reference; and judge a delay cell on a routed net with the net's
  extracted wire kept, not the placement estimate.
- Hold at FF on ten ``u_address.line_base`` endpoints (-10.1 ps), not read
  path by path; run 07 missed hold on the same registers behind clock
  leaf buffers.
- Slew on 16 pins (398.7 ps), on placement buffers' nets and three of the
  L1 return runs' last parts.
- IR drop 1.91% and 1.95% against 1.9%, at the spine's centre by the
  channel between slices 1 and 2.
- Boundary hold through the slice pins (6.4 ps at FF flat) and the 32
  endpoints that the hold repair left under their margins, most of them
  result FIFO registers.
- Setup on ``u_request.sample_data[35]`` and five ``lrb_in`` first-stage
  registers (-43.1 to -0.2 ps), from input ports under the 20 ps port
  margin; not read path by path.
