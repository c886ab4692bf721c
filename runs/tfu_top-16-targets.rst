.. ===========================================================================
.. tfu_top-16-targets.rst : top run 16, release 1.1 rebuilt, targets judged
.. ===========================================================================

==========================================================================
tfu_top run 16: release 1.1 rebuilt, floorplan targets on the final layout
==========================================================================

1. Run
======

Run 16 is one ``make signoff JOBS=12`` of commit ``5d29428`` from a fresh
clone with an empty build folder, started at 14:58. That commit builds the
design of release 1.1: its commits after the release change own scripts,
tests and records only, and no input of a flow stage. Run 15 had started
the same rebuild, but its build folder was lost before the top's repair
stage ended.

The slice's build took 65 min, and the slice's sign-off gave the
release's verdict and figures:

.. code-block:: text

   PASS  slice-build          65 min  build/signoff_run/slice-build.log
   PASS  signoff-slice        15 min  build/signoff_run/signoff-slice.log
   SIGNOFF PASS tfu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   cell_area_um2=5245.8 power_mw=26.107 period_ns=0.943 setup_slack_ns=0.001707 hold_slack_ns=0.001081

The slice's detailed route took 31 min on its 8 threads. The top's stages
up to the repair stage give the figures of run 09, whose routed base
layout the repair stage of release 1.1 (run 13) started from:

.. table:: Top stages against release 1.1's base layout

   ==============  ============================  ============================
   stage           run 09                        run 16
   ==============  ============================  ============================
   placement       WNS -144.3 ps, TNS -8,328     WNS -144.3 ps, TNS -8,328
   clock tree      WNS -157.8 ps, hold -0.3      WNS -157.8 ps, hold -0.3,
                                                 6,937 hold buffers
   global route    WNS +6.1 ps, hold -13.7       WNS +6.1 ps, hold -13.7,
                                                 824 hold buffers
   detailed route  0 violations, 865,039 um      0 violations, 865,039 um
                                                 (1 h 34 min on 12 threads)
   ==============  ============================  ============================

The repair stage's first read of the routed base layout is run 09's too:

.. code-block:: text

   ECO before         func  slow setup   -39.9 ps (20)  hold   -13.6 ps (51)
   l1_ret_channel_buffer_122/A           320.00  514.70 -194.70 (VIOLATED)

2. Repair stage
===============

``make top-eco`` started at 18:13. Its sessions before the route of the
whole top gave run 13's figures:

.. code-block:: text

   setup session   L1 return runs split at the turn: 112 of 128, halfway down: 64
                   long nets with one load cut by a repeater: 306, 15 left with
                   no place outside the slices
   func hold       delay cells at loads: 4,672 (93 on a branch), left under
                   their margin: 57
   shift hold      delay cells at loads: 77
   hold buffers    12,510 in the top

Its route of the whole top ran from 18:27 to about 20:00 and ended with 0
violations and 870,351 um of wire, run 13's figure. The swaps and the
stage's one-corner reports then gave run 13's figures too, and the final
layout, its GDS and report were written by 20:19 (the stage took 2 h 6
min):

.. code-block:: text

   ECO trim setup: 36 swaps, 0 endpoints left under 5 ps
   ECO trim hold: 68 swaps, 134 endpoints left under 10 ps
   ECO trim slew: 1 swaps, 0 of 1 pins left over 318 ps
   ECO trim setup: 0 swaps, 0 endpoints left under 5 ps

   ECO final          func  slow setup     2.2 ps (0)  hold    17.6 ps (0)
   ECO final          shift slow setup   713.5 ps (0)  hold    17.6 ps (0)
   ECO final          func  fast setup   106.6 ps (0)  hold     3.9 ps (0)
   ECO final          shift fast setup   825.7 ps (0)  hold     3.9 ps (0)

.. code-block:: text

   PASS  top-build           256 min  build/signoff_run/top-build.log

3. Floorplan targets on the final layout
========================================

``scripts/check_targets.py``, the command of ``make check-targets``, was
run in the run's checkout at 20:26, after the repair stage and while the
top's sign-off ran, so that the top's final layout was judged before its
sign-off report existed. It read each level's final layout and passed
every floorplan, scan-chain and SLVT item; it failed only on the IR sum,
which reads the top's sign-off report:

.. code-block:: text

   tfu_slice floorplan: build/flow_slice/results/asap7/tfu_slice/eco/6_final.odb
   PASS tfu_slice outline: core 101.142 x 202.500 um, height/width 2.002 (target 2.00)
   PASS tfu_slice utilization: 56.4% of the core in cells, taps and macros, fill left out (sized at 53%, window 52 to 63%)
   PASS tfu_slice macros: 4 instances of fakeram7_64x256
   PASS tfu_slice macro_legality: 4 macros fixed inside the core, on grid, apart
   PASS tfu_slice macro_orientation: pin edges face a 34.64 um channel, SRAMs in the north half
   PASS tfu_slice keepout: no cell within 3.0 x 2.0 um of a macro
   PASS tfu_slice pins: 349 signal pins on their edges
   PASS tfu_slice routing_layers: signals and supply pins up to M6 (42659 routed signal nets, highest M6)
   PASS tfu_slice taps: 41619 cells, each within 25 um of a tap in its row or a row beside it (worst 12.5 um, _35647_)
   PASS tfu_slice scan_chains: 4 chains, lengths 835 835 835 836, one clock each, every flop on a chain
   PASS tfu_slice SLVT share: 7093 of 41620 cells (17.0%, at most 35%) in 6_final.odb
   FIGURE tfu_slice clock core_clk: insertion 224.6 to 409.5 ps, skew 184.9 ps at SS in 6_final.odb (extracted)
   tfu_top floorplan: build/flow_top/results/asap7/tfu_top/eco/6_final.odb
   PASS tfu_top outline: core 455.652 x 484.920 um, height/width 1.064 (target 1.00)
   FIGURE tfu_top utilization: 78.6% of the core (no target at this level)
   PASS tfu_top macros: 8 instances of tfu_slice
   PASS tfu_top macro_legality: 8 macros fixed inside the core, on grid, apart
   PASS tfu_top macro_orientation: slices 0 to 3 north R0, 4 to 7 south MX, channels within 10.0 um
   PASS tfu_top keepout: no cell within 2 x 2 um of a macro
   PASS tfu_top pins: 2072 signal pins on their edges
   PASS tfu_top routing_layers: signals and supply pins up to M7 (47052 routed signal nets, highest M7)
   PASS tfu_top taps: 45789 cells, each within 25 um of a tap in its row or a row beside it (worst 12.5 um, _13146_)
   PASS tfu_top scan_chains: 37 chains, lengths 1840 1840 1840 1840 79, one clock each, every flop on a chain
   PASS tfu_top SLVT share: 3868 of 45809 cells (8.4%, at most 35%) in 6_final.odb
   FIGURE tfu_top clock apb_clk: insertion 187.4 to 239.5 ps, skew 52.2 ps at SS in 6_final.odb (extracted)
   FIGURE tfu_top clock core_clk: insertion 514.4 to 750.6 ps, skew 236.2 ps at SS in 6_final.odb (extracted)
   PASS all levels SLVT share: 60612 of 378769 cells (16.0%, at most 35%), slice counted 8 times
   FAIL IR sum: /var/cache/dikdik-run16/main/build/signoff/tfu_top/report.json not found
   22 passed, 1 failed

The items that the script had discarded before its mend (the top's macro
count, macro legality, keep-outs and scan chains) pass on the final
layout, with the 45,789 cells of the top's final layout held to the
keep-outs and taps; no change to the layout follows from them. The SLVT
share is run 13's figure (8.4% of the top's cells, 16.0% over all
levels).

4. Not run
==========

At the time of this record the top's sign-off of run 16 was running, so:

- ``make check-targets`` has not run as a step of ``make signoff`` on
  this run, and the IR sum has not been judged on it; release 1.1's IR
  sum (1.36% on VDD, 1.46% on VSS) stands in run 13's record.
- The top's sign-off, scan shift, four-state check and flat timing of
  this run have not ended, nor has the mended flat timing script run on
  a full build.
