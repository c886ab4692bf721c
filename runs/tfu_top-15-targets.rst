.. ===========================================================================
.. tfu_top-15-targets.rst : top run 15, floorplan and scan targets
.. ===========================================================================

=======================================================================
tfu_top run 15: release 1.1 rebuilt, floorplan and scan targets judged
=======================================================================

1. Run
======

Run 15 is one ``make signoff JOBS=12`` of commit ``108073f`` from a fresh
clone with an empty build folder. That commit builds the design of release
1.1, since the commits after the release's change records only. It started
at 20:31. The slice's build took 143 min, of which the first 48 min ran
beside the CI check on three cores, and the slice's sign-off gave the
release's figures again:

.. code-block:: text

   PASS  slice-build         143 min  build/signoff_run/slice-build.log
   PASS  signoff-slice        26 min  build/signoff_run/signoff-slice.log
   PASS  scan-shift-slice      1 min  build/signoff_run/scan-shift-slice.log
   SIGNOFF PASS tfu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.001707 hold_slack_ns=0.001081 cell_area_um2=5245.8 power_mw=26.107

The top's placement, clock tree and global route give run 09's figures, whose routed
base layout the repair stage of release 1.1 (run 13) started from:

.. table:: Top stages against release 1.1's base layout

   ============  ==========================  ==========================
   stage         run 09                      run 15
   ============  ==========================  ==========================
   placement     WNS -144.3 ps, TNS -8,328   WNS -144.3 ps, TNS -8,328
   clock tree    WNS -157.8 ps, hold -0.3    WNS -157.8 ps, hold -0.3,
                                             6,937 hold buffers
   global route  WNS +6.1 ps, hold -13.7     WNS +6.1 ps, hold -13.7,
                                             824 hold buffers, overflow 0
   ============  ==========================  ==========================

The session that started the run ended in the top's detailed route. In
the next session the same build folder was taken up by ``make signoff
JOBS=12`` from a checkout of commit ``183c526``, whose commits after
``108073f`` change no input of the flow's stages. The slice's stages were
found up to date, its sign-off gave the same verdict and figures, and the
top resumed at detailed routing:

.. code-block:: text

   PASS  slice-build           0 min  build/signoff_run/slice-build.log
   PASS  signoff-slice        36 min  build/signoff_run/signoff-slice.log
   SIGNOFF PASS tfu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The detailed route ran 3 h 47 min on 12 threads (run 09: 1 h 19 min; the
slice's sign-off ran beside it for its first 36 min) and ended with 0
violations and 865,039 um of wire, run 09's figure. The repair stage's
first read of the routed base layout also gives run 09's figures:

.. code-block:: text

   ECO before         func  slow setup   -39.9 ps (20)  hold   -13.6 ps (51)
   l1_ret_channel_buffer_122/A           320.00  514.70 -194.70 (VIOLATED)

The repair stage had run for about 1 h 40 min when this record was
written, short of its route of the whole top, so its result, the top's
sign-off and the own checks of this run are not in it.

2. Floorplan and scan targets
=============================

``make check-targets`` read five item lines of the floorplan check at each
level and ignored its exit status, so the top's macro count, macro
legality, keep-outs and scan chains were judged by nothing. The mended
script (commit ``62eca0e``) reports every item. It was run on run 15's
layouts from a checkout of that commit, with the build folder linked to
run 15's. The floorplan items read the placed database, the same at every
stage of the flow, and every item passes at both levels:

.. code-block:: text

   PASS tfu_top outline: core 455.652 x 484.920 um, height/width 1.064 (target 1.00)
   FIGURE tfu_top utilization: 77.8% of the core (no target at this level)
   PASS tfu_top macros: 8 instances of tfu_slice
   PASS tfu_top macro_legality: 8 macros fixed inside the core, on grid, apart
   PASS tfu_top macro_orientation: slices 0 to 3 north R0, 4 to 7 south MX, channels within 10.0 um
   PASS tfu_top keepout: no cell within 2 x 2 um of a macro
   PASS tfu_top pins: 2072 signal pins on their edges
   PASS tfu_top routing_layers: signals and supply pins up to M7
   PASS tfu_top taps: 30866 cells, each within 25 um of a tap in its row or a row beside it (worst 12.5 um, _13393_)
   PASS tfu_top scan_chains: 37 chains, lengths 1840 1840 1840 1840 79, one clock each, every flop on a chain
   PASS tfu_slice keepout: no cell within 3.0 x 2.0 um of a macro
   PASS tfu_slice scan_chains: 4 chains, lengths 835 835 835 836, one clock each, every flop on a chain

No item failed, so the layout needs no change. The rest of the run's
output read the top's clock-tree database, the latest one at the time,
and failed only on the IR sum, which needs the top's sign-off:

.. code-block:: text

   PASS tfu_slice SLVT share: 7093 of 41620 cells (17.0%, at most 35%) in 6_final.odb
   PASS tfu_top SLVT share: 3614 of 39425 cells (9.2%, at most 35%) in 4_cts.odb
   FIGURE tfu_top clock core_clk: insertion 628.7 to 898.7 ps, skew 270.0 ps at SS in 4_cts.odb (placement estimate)
   FAIL IR sum: build/signoff/tfu_top/report.json not found
   22 passed, 1 failed

``make check-targets`` on the top's final layout was not run. Its
floorplan items would read the placed database above. The SLVT share and
IR sum of release 1.1's final layout stand in run 13's record.

3. Bad inputs
=============

``tests/cases/bad_floorplan_top.tcl`` writes run 15's placed top with
slice 3 no longer fixed, a cell moved onto slice 2 and chain 36 cut at its
first scan input. The floorplan check exits 1 on it, and the mended script
fails on each fault and on the exit status:

.. code-block:: text

   FAIL tfu_top macro_legality: u_slice_3 is PLACED
   FAIL tfu_top keepout: 1 cells in a macro keep-out, first _10514_ by u_slice_2
   FAIL tfu_top taps: 1 of 30866 cells farther than 25 um from a tap in their row or a row beside it, worst _10514_ at 53.1 um
   FAIL tfu_top scan_chains: chain 36 forks or breaks after scan_in (0 successors); 79 scan flops on no chain
   FAIL tfu_top floorplan: check_floorplan exited 1 with 'check_floorplan: 4 failed', log in .../bad.log
   5 passed, 5 failed

The script before the mend, given the same log and exit status, printed
``4 passed, 1 failed``, failing only on the taps. On
``tests/cases/floorplan_top_bad.log`` (three failing items, exit 1) the
mended script gives ``6 passed, 4 failed`` and the old one gave
``5 passed, 0 failed``. Given no database at all, the floorplan check
failed on its inputs and the mended script on every item (``0 passed, 12
failed``).

4. Latest database
==================

The floorplan check read each level's placed database at every stage, so
the cells that the clock tree, the repairs and the ECO stage add (the
top's 30,866 cells at placement are 40,306 in its routed base layout)
were held to no keep-out, tap or chain item, and ``make check-targets`` on
a final layout would have judged its placement. ``scripts/check_targets.py``
now gives the floorplan check the level's latest database, as it already
did for the SLVT share (the ECO variant's final layout, else the base
flow's last stage). ``scripts/check_floorplan.tcl`` takes a routed database:
its routing-layer item reads the layer of every signal wire and via there
(on a placed database it had failed on any routed net), and the slice's
utilization leaves filler and decap cells out. On run 15's databases, the
slice's final layout and the top's routed base layout (``5_route.odb``,
since the top's ECO variant had not written its final layout), every item
passes:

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
   tfu_top floorplan: build/flow_top/results/asap7/tfu_top/base/5_route.odb
   PASS tfu_top outline: core 455.652 x 484.920 um, height/width 1.064 (target 1.00)
   FIGURE tfu_top utilization: 78.3% of the core (no target at this level)
   PASS tfu_top macros: 8 instances of tfu_slice
   PASS tfu_top macro_legality: 8 macros fixed inside the core, on grid, apart
   PASS tfu_top macro_orientation: slices 0 to 3 north R0, 4 to 7 south MX, channels within 10.0 um
   PASS tfu_top keepout: no cell within 2 x 2 um of a macro
   PASS tfu_top pins: 2072 signal pins on their edges
   PASS tfu_top routing_layers: signals and supply pins up to M7 (41569 routed signal nets, highest M7)
   PASS tfu_top taps: 40306 cells, each within 25 um of a tap in its row or a row beside it (worst 12.5 um, _13146_)
   PASS tfu_top scan_chains: 37 chains, lengths 1840 1840 1840 1840 79, one clock each, every flop on a chain
   PASS tfu_top SLVT share: 3880 of 40326 cells (9.6%, at most 35%) in 5_route.odb
   FIGURE tfu_top clock apb_clk: insertion 211.3 to 270.4 ps, skew 59.1 ps at SS in 5_route.odb (placement estimate)
   FIGURE tfu_top clock core_clk: insertion 643.3 to 939.9 ps, skew 296.6 ps at SS in 5_route.odb (placement estimate)
   PASS all levels SLVT share: 60624 of 373286 cells (16.2%, at most 35%), slice counted 8 times
   FAIL IR sum: /var/cache/dikdik-wt15/build/signoff/tfu_top/report.json not found
   22 passed, 1 failed

On the slice's placed database, which holds no filler, the changed script
reads 53.7% of utilization. The IR sum still fails for want of the top's
sign-off.

``tests/cases/bad_routed_slice.tcl`` writes the slice's final layout with
a signal wire on M7 and a buffer moved into an SRAM's keep-out. The
changed check exits 1 on it, and ``check_targets.py --floorplan-log``
fails on each fault and on the exit status:

.. code-block:: text

   FAIL tfu_slice keepout: 1 cells in a macro keep-out, first place8369 by u_cache.u_sram_0.u_ram
   FAIL tfu_slice routing_layers: bad_m7_net is routed on level 7
   FAIL tfu_slice taps: 1 of 41619 cells farther than 25 um from a tap in their row or a row beside it, worst place8369 at inf um
   FAIL tfu_slice floorplan: check_floorplan exited 1 with 'check_floorplan: 3 failed', log in /tmp/bad_routed.log
   7 passed, 4 failed

Before the change, ``make check-targets`` read the slice's placed database
and did not see either fault.

5. Not run
==========

- The top's repair stage to its end, sign-off and own checks of run 15,
  and ``make check-targets`` on the top's final layout.
- The other mended own scripts (flat timing, scan shift, ``make
  signoff``'s summary, hand-off) on a full build. Each was seen to fail on
  a small bad input built for it, outside the layout flow.
