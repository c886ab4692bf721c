.. ===========================================================================
.. tfu_top-07-signoff.rst : top run 07 and the closing make signoff
.. ===========================================================================

=====================================================================
tfu_top run 07: new slice views, setup at global route, make signoff
=====================================================================

1. Run
======

Run 07 rebuilds the top from synthesis on slice views written by the new
view step, which times each slice input check as a derated table over
data and clock slew and holds the inputs to 320 ps. The slice's layout is
run 06's and was not rebuilt; only its views were written again (one
corner a session, insertion 242.1 ps at SS and 186.5 ps at TT). The top
was built in a build folder of its own by ``make signoff``, which also
signs off the slice again, runs the repair stage and signs off the top.

.. table:: Changes against run 06

   ======================  ===========================================================
   class                   change
   ======================  ===========================================================
   slice views             derated check tables over data and clock slew, earliest
                           clock-to-output in the fast view, input slew limit 320 ps
   clock pin slew          a second buffer by the registers of a clock leaf that
                           was split or moved off a slice row, when they lie more
                           than 40 um from its driver (``clock_crossings.tcl``)
   setup at global route   functional-mode setup repair on the global routes,
                           worst endpoint first, 20 ps margin, before the hold
                           repair (``global_route.tcl``)
   repair stage            setup repair sizes and removes buffers but adds none;
                           12 threads
   ======================  ===========================================================

2. First try: the block return at global route
==============================================

The first try ran the flow of commit ``67522d1`` to global route. With
the new views the top sees what flat timing saw on run 06: at global
route the functional mode read -124.7 ps at SS, all on the block return
into the far slices (slices 4 and 0), against -84.3 ps on the placement
estimate after the tree. The worst path runs from one return register in
the spine through a chain of small placement buffers:

.. code-block:: text

   u_return.return_data[115]$_DFF_P_/CLK                     745.5
   place20050/Y (BUFx3_ASAP7_75t_L)     22.8 fF   74.5 slew   35.5   919.2
   wire21405/Y (BUFx16f_ASAP7_75t_R)    24.4 fF   25.7 slew  130.6  1049.8
   _12563_/Y (INVx4_ASAP7_75t_R)        35.8 fF  183.6 slew  167.2  1217.0
   place18028/Y (BUFx3_ASAP7_75t_L)     16.7 fF   79.1 slew  150.0  1551.9
   u_slice_4/return_data[115] (tfu_slice)                           1562.8
   library setup time                                          78.1
   slack (VIOLATED)                                                 -178.5

(this path is from a second global route of the same database without
the resistance-aware option, which read -178.5 ps). The step repaired no
setup, because a repair of every endpoint on global-route parasitics had
made no progress in 20 minutes on run 05. On a copy of the database, a
repair of the worst endpoint at a time (``repair_timing -setup
-repair_tns 0``) in the functional mode met setup in 15 s (+0.1 ps after
the incremental route, TNS -1,371 to 0 ps). Its detailed route was stopped
after 11 minutes, and the repair went into the global route step (commit
``8ef520c``).

A second repair after the region correction stopped the step with
``EST-0104`` (inconsistent parasitics state), as a resizer run after the
regions' edits had done before, so it was taken out again (commit
``4c77333``); the first repair's 20 ps margin stands for the hold repair
and the regions after it.

3. Placement, tree and global route
===================================

The run that ``make signoff`` judges was built from the flow of commit
``cbfd4b7``. Synthesis, placement and the tree are the first try's, since
their keys did not change. Placement reads -140.7 ps in the functional
mode (TNS -8,298 ps). After the tree and its repairs the functional mode
reads -84.3 ps on the placement estimate, and the hold repair with
``test_mode`` free inserted 10,574 delay buffers (run 06: 8,042). The
crossing step moved two clock buffers off slice rows and split no net, so
no second buffer was needed at this stage.

.. table:: Functional-mode setup at SS through global route, run 07

   ===================================  ==========  ==========  =========
   step                                 WNS (ps)    TNS (ps)    hold (ps)
   ===================================  ==========  ==========  =========
   placement                            -140.7      -8,298      -
   tree, placement estimate             -84.3       -           -0.2
   global route                         -125.3      -           -37.8
   setup repair, 20 ps margin           +18.0       -           -
   hold repair (402 buffers), regions   -32.0       -408.3      -7.1
   ===================================  ==========  ==========  =========

The global route has no overflow. The region correction brought the worst
port register region from 56.7 to 24.7 ps off the mean. The 32 ps that the
regions' delay buffers and the hold repair took back fall on the same
block return paths, whose chain of small placement buffers the setup
repair resized little (``u_slice_4/return_data[111]`` at -29.9 ps, the
``INVx4`` in the middle still driving 31.1 fF at 152.3 ps slew). The
repair stage after routing sizes such cells on the extracted wires.

4. Detailed route
=================

The detailed route ran on 12 threads for 1 h 26 min (5,125 s in the
router) and ended with 0 violations and 878,400 um of wire, with no
antenna violation. Once routed, the functional mode read -126.5 ps at SS
on 128 endpoints (hold -11.2 ps at SS), again on the block return into
slices 4 and 0: the global routes had estimated those nets about 95 ps
faster. The repair stage starts from there.

5. Repair stage
===============

The stage ran the two rounds of ``make top-eco`` on 12 threads. Its
reads are its own sessions, one mode and corner set a session, on the
extraction of the last route and the placement estimate for changed nets.

.. code-block:: text

   ECO before         func  slow setup  -126.5 ps (128)  hold   -11.2 ps (18)
   ECO after clock slew setup func  slow setup   -17.8 ps (12)  hold   -80.3 ps (55)
   ECO before         func  fast setup   180.1 ps (0)  hold   -22.9 ps (239)
   ECO after hold     func  fast setup   180.1 ps (0)  hold     7.2 ps (0)
   ECO after hold     func  slow setup    -4.2 ps (1)  hold    12.4 ps (0)
   ECO before         shift fast setup   872.5 ps (0)  hold   -57.6 ps (31)
   ECO after hold     shift fast setup   872.5 ps (0)  hold     2.0 ps (0)

The first round's setup repair resized 932 cells (328 up, 604 to a faster
threshold) and removed 54 buffers, and took the return paths from -129.4
to -17.8 ps on its own read. Its clock repair buffered 23 leaves: the
eight ``map_clk`` and four ``entry_clk`` gated leaves of the engine and
the result lanes (123 to 170 ps at SS, one load each, 36 to 64 um from
their gates) and nine tree nets with loads 36 to 210 um from their
drivers. The tree step had added no second buffer, and which of these
nets hang below the two buffers that it moved was not traced. The delay that these
buffers add cost 80.3 ps of hold at SS, which the hold repair in the
functional mode then met.

The slew repair left about 40 pins over 320 ps, most of them slice
``return_data`` inputs. On a copy of the routed database, the slew
repair alone met every pin on its own read (317 buffers on 342 nets), so
the setup repair after it, which may remove buffers, takes back part of
what the slew repair added.

Once routed, the first round's changes read -98.2 ps at SS again, since
every net of a resized cell is routed anew and the new wires of the long
return nets were about 90 ps slower than their estimate. The second round:

.. code-block:: text

   ECO before         func  slow setup   -98.2 ps (164)  hold   -17.5 ps (6)
   ECO after slew setup func  slow setup   -11.5 ps (1)  hold   -17.5 ps (6)
   ECO before         func  fast setup   143.1 ps (0)  hold   -71.9 ps (222)
   ECO after hold     func  fast setup   143.1 ps (0)  hold   -56.8 ps (13)
   ECO before         shift fast setup   872.9 ps (0)  hold   -56.5 ps (78)
   ECO after hold     shift fast setup   872.9 ps (0)  hold   -56.5 ps (12)

The hold repair left 17 endpoints under its margin, all but one of them
``u_address.line_base`` registers, where no delay cell kept 10 ps of setup
at SS (``line_base[21]``: hold -56.5 ps at FF with 21.6 ps of setup). The
same registers failed flat hold on run 06 behind the split clock leaf.

The long return nets are routed mostly below M4. Walking back from the
128 ``return_data`` pins of slice 4 through buffers and inverters (766
nets of the routed base layout):

.. table:: Routed wire of the block return into slice 4, by layer

   =====  ==========
   layer  wire (um)
   =====  ==========
   M2     10,557
   M3     22,008
   M4     17,240
   M5     12,706
   M6     11,197
   M7     7,458
   =====  ==========

40% of that wire is on M2 and M3, whose resistance is about twice that of
M4 and M5. That, and the coupling between the 128 bits that run side by
side, are the likely reasons why both estimates were about 95 ps fast on
these nets. Neither was measured apart.


The second route ended with 0 violations. The stage's final reads:

.. code-block:: text

   ECO final          func  fast setup   140.5 ps (0)  hold   -55.2 ps (15)
   ECO final          func  slow setup   -77.9 ps (72)  hold    -0.2 ps (1)
   ECO final          shift fast setup   872.9 ps (0)  hold   -55.2 ps (15)
   ECO final          shift slow setup   816.4 ps (0)  hold    -0.2 ps (1)

.. table:: Functional mode before and after the repair stage, run 07

   ==========================  ===============  ===============
   figure                      routed base      after the stage
   ==========================  ===============  ===============
   setup at SS                 -126.5 ps (128)  -77.9 ps (72)
   hold at FF                  -                -55.2 ps (15)
   hold at SS                  -11.2 ps (18)    -0.2 ps (1)
   ==========================  ===============  ===============

Each round's setup repair met or nearly met setup on its own read, and
each route gave back 80 to 95 ps of it on the return nets. A repair after
routing that resizes a driver has its nets routed again, and so cannot
keep what it reads on the placement estimate for these nets.

6. Sign-off
===========

``make signoff`` ran the top's sign-off on the repair stage's layout with
14 jobs, beside ``signoff run --release`` on both levels (section 8).

.. code-block:: text

   FAIL  slack        52 of 64 items passed
         fail setup/func/SS: -0.077864 ns (at least 0), u_return.return_data[40]$_DFF_P_/QN
              to u_slice_4/return_data[40]; 72 of 17022 endpoints miss, by 1.588 ns in all
         fail hold/func/FF: -0.055217 ns (at least 0), u_engine.g_map[2].base[21]$_SDFFE_PN0N_/QN
              to u_address.line_base[21]$_DFF_P_/D; 15 of 16941 endpoints miss
         fail pending/removal/*/*: nothing fails under the pending row tfu_top:slack:removal/*/*
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 23 pins over; worst _12606_/A 0.5085 ns (at most 0.32)
   FAIL  clocks       15 of 24 items passed
         fail port_skew/func/SS/core_clk: 0.062071 ns (at most 0.04715),
              u_address.l1_req_addr[23]$_DFF_P_/CLK at 0.6496, mean 0.5876; 45 of 1937 port registers over
         fail slew/func/TT: 84.279 ps (at most 60), u_engine.idle[1]$_DFF_P_/CLK; 3 of 7451 pins over
   FAIL  routing      5 of 18 items passed
         fail rules/Corner_Spacing/M3: 773 in .../routing/violations.txt

Removal in shift now passes, since the repair stage's hold repair in
shift covers the reset pins, and the clock pin slew fell from 52 pins
(152.6 ps) to 3 pins (84.3 ps). IR drop with the slices' current, LVS,
gate-level MBIST and scan, equivalence, crossings, power and the grid
pass.

Four misses are new or changed:

- Port register skew, which run 06 passed: region 17 (``l1_req_addr``)
  came out 62 ps later than the mean once routed, after the correction
  on the global routes had left every region within 24.7 ps.
- Hold at FF now sits on ``u_address.line_base``. Those registers hang
  about 200 um from their tree driver, and the repair stage's clock
  repair gave their leaf a chain of five buffers (``clkbuf_eco_*`` behind
  ``max_length21467``), so they are clocked later than the registers that
  feed them, and no delay cell keeps 10 ps of setup at SS.
- The routing check found 1,437 markers, nearly all in the spine (1,104
  corner spacing on M2 to M5, 258 end-of-line keep-out, 65 end-of-line
  spacing, 10 metal spacing), although the repair stage's route steps
  reported 0. The stage's route holds every unchanged net as special
  wires. In 60 sampled markers, both nets had been routed again by the
  stage in 25, one of them in 24 and neither in 11 (wire length compared
  with the base layout), so holding alone does not explain them, and the
  cause is not found. No repaired layout had reached the routing check
  before.
- The removal row of ``signoff/pending`` no longer matched a miss, which
  the tool counts as a failure of its own, so the run's verdict is
  FAIL and not OPEN. The row was removed after the run, and rows were
  added for port register skew and routing.

7. Own checks
=============

``scripts/check_targets.py`` passed 18 of 18 on the run's layouts. The IR
sum now rests on the top's sign-off with the slices' current:

.. code-block:: text

   PASS tfu_top SLVT share: 4540 of 46948 cells (9.7%, at most 35%) in 6_final.odb
   PASS all levels SLVT share: 61284 of 379908 cells (16.1%, at most 35%), slice counted 8 times
   PASS IR sum VDD: slice 0.27% + top 1.61% = 1.88% at the workload's power, at most 2.4% (2.35% of 3% at 1.25 times)
   PASS IR sum VSS: slice 0.26% + top 1.63% = 1.89% at the workload's power, at most 2.4% (2.37% of 3% at 1.25 times)

Flat timing (``scripts/flat_timing.tcl``) fails, but now agrees with the
top's own sign-off on the slice's new views: -80.5 ps against -77.9 ps of
setup at SS, and -55.2 ps of hold at FF in both. Its remaining miss of its
own is the boundary hold through the slice pins, under DR-7's 30 ps
margin:

.. code-block:: text

   FAIL func  SS setup WNS    -80.5 ps TNS    -1826.4 ps, hold WNS     4.7 ps TNS       0.0 ps, boundary hold 17.9 ps
   FAIL func  FF setup WNS    134.6 ps TNS        0.0 ps, hold WNS   -55.2 ps TNS    -251.6 ps, boundary hold 0.9 ps

On run 06 the top's sign-off had read -66.6 ps (on ``res_ready``) while
flat timing read -142.6 ps on the block return, which the old views hid. These two checks were run beside
the ``make signoff`` steps that run them again, with work folders of their
own, so that their figures were at hand earlier.

8. Release bars
===============

``signoff run --release`` ran on both levels from the same build, each
with an output folder of its own. The slice's ended:

.. code-block:: text

   SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's first release run, started beside the ``make signoff`` sign-off
of the top with 4 jobs, was ended by the kernel's out-of-memory killer
(10.7 GB resident) while the other run's DRC ran on 14 jobs, after 8 of
its checks had passed. It was started again alone once that run had
ended, and failed on the open items, as the release bars admit none:

.. code-block:: text

   SIGNOFF FAIL tfu_top (not signed off): 25 passed; failed: routing, drc, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults

9. Simulations on the final netlists
====================================

Each ran in the ``make signoff`` run on the netlists written from the
final databases (the top's repair-stage layout, ``eco/6_final.odb``, with
the slice's ``eco/6_final.odb``).

.. table:: Simulations on the final netlists, run 07

   ===============================  ==================================================
   command                          result
   ===============================  ==================================================
   sign-off ``gatesim``, top        24 of 24 items passed; on the final netlists
                                    ``test=mbist,sram_fault=5.2`` (MBIST over APB with
                                    a fault planted in one SRAM) and the workload,
                                    random, corner, reset, register and miss tests,
                                    each from four register start values
   ``make scan-shift``, top         78 passed, 0 failed (37 chains)
   ``make scan-shift``, slice       8 passed, 0 failed (4 chains)
   ``make check-x``                 7 passed, 0 failed
   ===============================  ==================================================

A fault-free MBIST run is not among the sign-off's gate-level runs; the
RTL testbench runs it (``test=mbist``).

10. Step summary
================

``make signoff`` (``scripts/signoff_all.sh``, 14 jobs) ran from 17:40 to
22:12 on commit ``cbfd4b7``, 4 h 31 min in all. The slice's checks ran
beside the top's build.

.. code-block:: text

   PASS  slice-build           0 min  slice-build.log
   PASS  signoff-slice        13 min  signoff-slice.log
   PASS  scan-shift-slice      0 min  scan-shift-slice.log
   PASS  top-build           176 min  top-build.log
   FAIL  signoff-top          34 min  signoff-top.log
   PASS  scan-shift-top       35 min  scan-shift-top.log
   PASS  check-x               0 min  check-x.log
   FAIL  flat-timing          25 min  flat-timing.log
   PASS  check-targets         1 min  check-targets.log
   7 passed, 2 failed

The top's sign-off is the only failing step besides flat timing. Both
fail on the misses listed in sections 6 and 7.

