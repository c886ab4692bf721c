.. ===========================================================================
.. tfu_top-08-signoff.rst : top run 08, block return in the spine
.. ===========================================================================

=======================================================
tfu_top run 08: block return in the spine, clock leaves
=======================================================

1. Run
======

Run 08 rebuilds the top from placement on the flow of commit ``bb78add``,
in a build folder of its own, with synthesis and floorplan taken from run
07 (same keys). The slice and its views are run 07's. Each change answers
a miss of run 07's sign-off (``runs/tfu_top-07-signoff.rst``).

.. table:: Changes against run 07

   ======================  ===========================================================
   miss of run 07          change
   ======================  ===========================================================
   setup -77.9 ps, block   the 133 block return registers are placed in the spine,
   return into slices 4    halfway between the outermost slices' return pins
   and 0                   (``lrb_place.tcl``)
   hold -55.2 ps at FF,    the clock-leaf repair (a buffer by the loads of a leaf
   port register skew      with a slow edge, repeaters back to its driver) runs on
   62.1 ps, clock pin      the global routes ahead of the hold repair and the
   slew 84.3 ps            region correction (``global_route.tcl``), and counts
                           only register, gate and slice inputs
   slew 23 pins            the repair stage repairs slew after setup, whose buffer
                           removal had undone part of it
   ======================  ===========================================================

2. Cause of the setup miss
==========================

The block return registers are fed by the texture L1 pins on the north
edge and drive all eight slices, whose return pins face the spine. Left to
the placer, they stood by their input pins, so each return bit went about
250 um down a channel and then up to 270 um along the spine. Read on run
07's routed base layout at SS:

.. code-block:: text

   RET   0 at 237.1 482.5  in-slack 112.2 out-slack  32.0
   RET  40 at 269.6 485.2  in-slack  97.6 out-slack -51.6
   RET 111 at 313.2 481.9  in-slack 142.6 out-slack -61.6
   RET 125 at 325.4 481.4  in-slack 142.3 out-slack -126.5

The input side had slack to spare, and 190 ps of its path at SS were seven
buffers, six of them hold buffers, since a port register by its pin gets
no wire delay for the input's 0 ps minimum. For one of the failing bits
(``u_return.return_data[111]`` into slice 4) the global-route estimate
and the routed wires differed by 38 ps of data delay (715.1 against 753.3
ps) and 32 ps of slack (-29.9 against -61.6 ps). The estimate's error is
thus a part of the miss, and the path's length the larger part. The
comparison was made for three paths only.

3. Cause of the routing markers
===============================

Each of run 07's 1,437 routing markers was traced to its two nets, by
comparing every net's routing in the repair stage's databases:

.. table:: Routing markers of run 07 by the nets they lie between

   =====================================================  =======
   nets                                                   markers
   =====================================================  =======
   routed in round 1, held since the base layout          708
   routed in round 2, held since the base layout          569
   routed in round 2, held since round 1                  160
   both routed in one round, or both held                 0
   =====================================================  =======

The stage's route step copied each held net to special wires with the
path iterator, which leaves out the router's patches (53,496 of 65,758
patches were missing in round 2). About 470 markers sit at such a missing
patch. The other 967 are corner spacing, which the router does not check
against special wires at all. On one window of 8 x 8 um with 31 markers,
the router's own check found all 31 with the held nets as normal wires and
none with them as special copies. Routing that window's 118 changed nets
again as the stage does gave 53 markers that the router had not reported,
32 with the patches added to the copies, and 16 after one more pass over
the markers' nets.

The repair stage is therefore now one round, whose route step destroys
every wire and routes the whole top again from the new guides, as the
base layout was routed. Held copies, where they are still used, keep their
patches.

4. Placement, tree and global route
===================================

The 133 return registers were placed at x = 221.2 um in the spine, in two
columns of 68 rows, and locked through global placement with the
load-return and result port registers. The figures below are of the
functional mode at SS, as in run 07's record.

.. table:: Functional-mode setup at SS through global route, runs 07 and 08

   ===================================  ==================  ==================
   step                                 run 07              run 08
   ===================================  ==================  ==================
   placement                            -140.7 (-8,298)     -144.4 (-8,357)
   tree, placement estimate             -84.3               -155.7
   global route, before repair          -125.3              -107.9
   setup repair, 20 ps margin           +18.0               +20.0
   hold repair, regions                 -32.0 (-408.3)      +4.6 (0)
   ===================================  ==================  ==================

Figures are WNS in ps, with TNS in ps in brackets where it was read. After
the tree, the worst path was a scan input (``u_request.sample_data[12]``,
-155.7 ps), which the repair at global route met. Before that repair, the
worst endpoint was no longer the block return but ``l1_req_addr`` (364
endpoints under 0, worst -107.9 ps). The hold repair at the tree added
7,830 buffers (run 07: 10,574) and the one at global route 643 (run 07:
402). After it and the region correction every functional endpoint met
setup on the global routes. The global route had no overflow.

The clock-leaf repair on the global routes buffered three leaves, where
run 07's repair stage had buffered 23 once routed:

.. code-block:: text

   Clock leaf net21439                       79.8 ps,  16 loads  54.1 um from the driver: 2 buffers
   Clock leaf clknet_3_7_0_clk_regs          73.8 ps,  15 loads  98.4 um from the driver: 2 buffers
   Clock leaf clknet_3_3_0_clk_regs         144.9 ps,   2 loads 198.0 um from the driver: 4 buffers

The region correction then brought the worst port register region from
49.4 to 24.0 ps off the mean. Region 17 (``l1_req_addr``), 62 ps late in
run 07's sign-off, read -18.1 ps at SS and +1.9 ps at FF.

5. Detailed route
=================

The detailed route ran on 12 threads for 1 h 23 min and ended with 0
violations and 871,061 um of wire. Read by the repair stage on the routed
base layout, the functional mode had -62.0 ps of setup at SS on 25
endpoints (run 07: -126.5 ps on 128) and -20.1 ps of hold at SS.

The block return into the far slices now meets setup with margin
(``u_slice_0/return_data[75]``: +219.2 ps). The misses moved to the input
side of the return registers, whose worst path is one weak placement
buffer on the wire from the north edge:

.. code-block:: text

   l1_ret_data[81] (in)                 16.9 fF  143.0 slew   68.9   1175.1
   wire5486/Y (BUFx12f_ASAP7_75t_R)     31.5 fF   19.6 slew   57.0   1232.1
   place20298/Y (BUFx2_ASAP7_75t_L)     22.6 fF  160.4 slew  183.5   1415.6
   u_return.return_data[81]$_DFF_P_/D            216.4 slew   53.8   1469.4
   library setup time                                        -70.9
   slack (VIOLATED)                                                   -62.1

The other misses are single paths into ``res_data[1]``, the register
engine and ``l1_req_addr[17]`` (-16.6 ps or better).

6. Repair stage
===============

The stage ran as one round on 12 threads (``make top-eco``). Its first
try stopped at once: the setup repair, now the first repair of its
session, crashed in its buffer removal (signal 11 in
``GlobalRouter::getPinGridPositions``). The slew repair was put back ahead
of it, as in run 07, and kept after it as well, and the stage was started
again (commit ``832dfe4``).

.. code-block:: text

   ECO before         func  slow setup   -62.0 ps (25)  hold   -20.1 ps (30)
   ECO after clock setup slew func  slow setup    10.0 ps (0)  hold   -20.1 ps (30)
   ECO before         func  fast setup   107.4 ps (0)  hold   -10.5 ps (132)
   ECO after hold     func  fast setup   107.4 ps (0)  hold     5.1 ps (0)
   ECO after hold     func  slow setup   -35.8 ps (4)  hold    21.6 ps (0)
   ECO before         shift fast setup   870.8 ps (0)  hold   -24.9 ps (19)
   ECO after hold     shift fast setup   870.8 ps (0)  hold     5.8 ps (0)

The first slew repair put 279 buffers on 297 nets over the limit, most of
them ``BUFx16f``. The setup repair then removed 3 buffers and moved 13
cells to SLVT (four ``BUFx2`` and four ``BUFx3`` placement buffers among
them), and met setup on its own read. The second slew repair found 26
pins over the limit. The hold
session, which reads the same database with both corners loaded, saw
-35.8 ps on 4 endpoints at SS, which the stage left as they were. The
clock repair found no leaf over its 75 ps limit.

With 30 ps for paths into and out of the slices (DR-7) and 10 ps
elsewhere, the hold repair in the functional mode put 3,887 delay cells in
front of the pins under their margins, and left 6 endpoints where no cell
kept 10 ps of setup. Shift added 34. The route step then destroyed the
wires of all 35,655 routed nets and routed the top again from the new
guides.

The route of the whole top took 1 h 32 min (5,516 s) and ended with 0
violations and 878,420 um of wire, after 24 iterations, the last ten or so
with 2 violations. The stage's final reads, one mode and corner a
session:

.. code-block:: text

   ECO final          func  fast setup   -49.5 ps (2)  hold    -1.9 ps (6)
   ECO final          func  slow setup  -169.9 ps (25)  hold    20.4 ps (0)
   ECO final          shift fast setup   870.7 ps (0)  hold    -1.9 ps (6)
   ECO final          shift slow setup   811.8 ps (0)  hold    20.4 ps (0)

7. Cause of the new setup miss
==============================

All but three of the 25 endpoints that miss at SS are return registers,
now on their input side, and the worst path is one long net:

.. code-block:: text

   l1_ret_data[121] (in)                   4.2 fF   30.1 slew   14.5   1124.6
   wire5685/Y (BUFx12f_ASAP7_75t_SL)       6.8 fF   12.5 slew   21.7   1146.3
   wire21032/Y (BUFx16f_ASAP7_75t_SL)      7.2 fF   11.4 slew   26.1   1172.4
   wire30328/Y (BUFx16f_ASAP7_75t_R)      50.2 fF   15.4 slew   45.3   1217.7
   wire21031/Y (BUFx16f_ASAP7_75t_SL)     15.1 fF   57.0 slew  339.1   1556.7
   u_return.return_data[121]$_DFF_P_/D             113.3 slew   34.6   1591.3
   library setup time                                           -41.0
   slack (VIOLATED)                                                     -169.9

The net from ``wire30328`` to ``wire21031`` reaches 718 ps of slew at its
load. ``wire30328``, which the repair stage's slew repair added, stands at
(338.1, 433.4) um in the channel between slices 2 and 3, and
``wire21031``, a repeater of the global route step's own repair, at
(230.4, 351.3) um in the channel between slices 1 and 2. The net between
them runs 277 um, all of it on M2 (108 um) and M3 (169 um), down one
channel, along the spine and up the other. The return register itself
stands at (223.1, 248.9) um in the spine.

The L1 return pins lie on the north edge above slice 2 (x = 241 to 324
um), between two channels, and the repairs placed each net's repeaters at
points of its estimated tree, in either channel. The placement estimate
and the global routes of the repair stage read such nets as straight
wires, which is why the stage read +10.0 ps and the routed layout -169.9
ps. A placement of the repeaters along one channel, or L1 return pins
centred on the channel above the registers, is the next step; neither was
tried in this run.

8. Sign-off
===========

``signoff run signoff/tfu_top.toml -j 12 --record`` ran on the repair
stage's layout from 03:11 to 03:42 (31 minutes), on commit ``f49ceb7``
with the pending rows of run 07.

.. code-block:: text

   FAIL  slack        54 of 63 items passed
         fail setup/func/SS: -0.16995 ns (at least 0), l1_ret_data[121] to
              u_return.return_data[121]$_DFF_P_/D; 25 of 17022 endpoints miss, by 0.6777 ns in all
         fail setup/func/FF: -0.049455 ns, 2 of 17022 endpoints (TT: -0.092892 ns, 2)
         fail hold/func/FF: -0.001926 ns (at least 0), lrb_in[130] to
              u_load_return.first_stage[130]$_DFF_P_/D; 6 of 16941 endpoints miss
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 10 pins over; worst wire21031/A 0.7182 ns (at most 0.32)
   FAIL  clocks       21 of 25 items passed
         fail pending/port_skew/*: nothing fails under the pending row
         fail slew/func/TT: 61.428 ps (at most 60), u_address.line_base[3]$_DFF_P_/CLK; 5 of 7451 pins over
   FAIL  routing      6 of 7 items passed
         fail pending/rules/*: nothing fails under the pending row
   FAIL  drc          3 of 4 items passed
         fail pending/rule/*: nothing fails under the pending row
   SIGNOFF FAIL tfu_top (not signed off): 24 passed; failed: routing, drc, slack, clocks; open: electrical

Routing, the deck's DRC and port register skew now pass, and their rows
failed only because nothing failed under them. They were removed from
``signoff/pending`` after the run, and the remaining rows were brought to
this run's figures. IR drop, LVS, gate-level MBIST and scan, equivalence,
crossings and the mutants pass.

.. table:: Sign-off misses, runs 07 and 08

   ========================  ==========================  ==========================
   item                      run 07                      run 08
   ========================  ==========================  ==========================
   setup at SS               -77.9 ps (72), return out   -169.9 ps (25), return in
   setup at FF               met                         -49.5 ps (2)
   hold at FF                -55.2 ps (15)               -1.9 ps (6)
   slew at SS                23 pins, 508.5 ps           10 pins, 718.2 ps
   clock pin slew at TT      3 pins, 84.3 ps             5 pins, 61.4 ps
   port register skew        62.1 ps                     met
   routing markers           1,437                       0
   deck DRC markers          1,014                       0
   ========================  ==========================  ==========================

9. Own checks
=============

Flat timing (``make flat-timing``) on the sign-off's netlists and
parasitics agrees with the top's sign-off within 11 ps of setup and 3 ps
of hold, and fails on the same setup miss. Boundary hold through the slice
pins rose from 0.9 to 9.2 ps at FF, still under DR-7's 30 ps, although the
repair stage held 30 ps on those paths on its own read:

.. code-block:: text

   FAIL func  SS setup WNS   -181.0 ps TNS     -958.5 ps, hold WNS    16.1 ps TNS       0.0 ps, boundary hold 34.5 ps
   FAIL func  FF setup WNS    -57.5 ps TNS      -87.6 ps, hold WNS     1.1 ps TNS       0.0 ps, boundary hold 9.2 ps
   2 passed, 7 failed

Which path sets the 9.2 ps was not read in this run.

Scan shift through every chain of the top's final netlist (``make
scan-shift LEVEL=tfu_top``) passed 78 of 78 (37 chains), the four-state
check (``make check-x``) 7 of 7, and ``make check-targets`` 18 of 18, with
the IR sum at 2.11% (VDD) and 2.15% (VSS) against 2.4%:

.. code-block:: text

   PASS IR sum VDD: slice 0.27% + top 1.84% = 2.11% at the workload's power, at most 2.4% (2.64% of 3% at 1.25 times)
   PASS IR sum VSS: slice 0.26% + top 1.88% = 2.15% at the workload's power, at most 2.4% (2.68% of 3% at 1.25 times)

After the pending rows were brought to this run, a sign-off of the
timing, electrical and clock checks alone (``--only
slack,electrical,clocks``, output folder of its own) read each remaining
miss as open under its row.

10. Open and next
=================

- Setup on the return registers' input side. The repeaters of each L1
  return net must follow one channel from the north edge to the spine.
  Pinning them along the channel between slices 1 and 2, above the
  registers, or centring the L1 return pins on that channel, is the next
  change. Neither was tried.
- Hold at FF on six ``lrb_in`` input registers (-1.9 ps). Correction, from
  a later reading of the stage's log and the sign-off's report: these are
  not the 6 endpoints that the hold repair left (those were five result
  FIFO registers and ``u_address.line_base[23]``, each with positive hold
  under its margin). The hold repair brought every ``lrb_in`` path to its
  10 ps margin on the global-route estimate; the route of the whole top
  then took at least 11.9 ps from ``lrb_in[130]``. All 32 endpoints under 5 ps at FF are
  ``lrb_in`` to the first load-return stage; the six under zero keep 145
  to 157 ps of setup at SS. A larger hold margin on paths from input ports is the
  next step.
- Boundary hold through the slice pins (9.2 ps at FF against DR-7's
  30 ps), which the repair stage read as 30 ps. Its path was not read.
- Slew (10 pins) and clock pin slew (5 pins at 61.4 ps at TT).
- IR drop rose to 1.84% and 1.88% (limit 1.9%), now worst at the spine's
  centre, under the clock buffers of region 15 beside the return
  registers and the 3,921 delay cells of the repair stage.
