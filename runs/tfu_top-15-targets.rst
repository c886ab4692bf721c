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

The top's detailed route and repair stage had not ended when this record
was written, so the repair stage, the top's sign-off and the own checks of
this run are not in it.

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

4. Not run
==========

- The top's repair stage, sign-off and own checks of run 15, and
  ``make check-targets`` on its final layout.
- The other mended own scripts (flat timing, scan shift, ``make
  signoff``'s summary, hand-off) on a full build. Each was seen to fail on
  a small bad input built for it, outside the layout flow.
