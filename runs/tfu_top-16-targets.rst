.. ===========================================================================
.. tfu_top-16-targets.rst : top run 16, release 1.1 rebuilt, targets and sign-off
.. ===========================================================================

=============================================================================
tfu_top run 16: release 1.1 rebuilt, targets on the final layout, sign-off
=============================================================================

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

4. Sign-off and make signoff
============================

The first ``make signoff`` of run 16 ended with the session that ran it,
during the top's sign-off. Its build folder was kept, and ``make signoff
JOBS=12`` was started again at 21:55 from a checkout of ``4e69e32``
linked to it (that commit changes run records only). Every stage of both
levels was up to date, so only the sign-offs and the own checks ran:

.. code-block:: text

   PASS  slice-build           0 min  build/signoff_run/slice-build.log
   PASS  top-build             0 min  build/signoff_run/top-build.log
   PASS  signoff-slice        19 min  build/signoff_run/signoff-slice.log
   PASS  scan-shift-slice      0 min  build/signoff_run/scan-shift-slice.log
   PASS  signoff-top          36 min  build/signoff_run/signoff-top.log
   PASS  check-x               0 min  build/signoff_run/check-x.log
   PASS  check-targets         1 min  build/signoff_run/check-targets.log
   FAIL  flat-timing           7 min  build/signoff_run/flat-timing.log
   PASS  scan-shift-top       35 min  build/signoff_run/scan-shift-top.log
   8 passed, 1 failed

Both levels sign off with release 1.1's figures:

.. code-block:: text

   SIGNOFF PASS tfu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   tfu_top: cell_area_um2=6682 wire_length_um=8.7035e+05 power_mw=237.24 period_ns=0.943 setup_slack_ns=0.002205 hold_slack_ns=0.003947

The figures that the sign-off wrote to ``runs/signoff.csv`` equal the
committed ones (the checkout showed no change after the run). The lock
reads N/A because the checkout holds no lock files.

``make check-targets``, as a step of the run, read the final layouts and
the top's sign-off report and passed every item. Its floorplan, scan and
SLVT lines are those of section 3; the IR sum lines are:

.. code-block:: text

   PASS IR sum VDD: slice 0.27% + top 1.09% = 1.36% at the workload's power, at most 2.4% (1.70% of 3% at 1.25 times)
   PASS IR sum VSS: slice 0.26% + top 1.20% = 1.46% at the workload's power, at most 2.4% (1.83% of 3% at 1.25 times)
   24 passed, 0 failed

The four-state check passed 7 of 7, scan shift of the slice 8 of 8 and
of the top 78 of 78 (37 chains).

5. Flat timing: a crash in the mended script
============================================

Flat timing failed every session of this run: ``session failed or left
no result``, 0 passed, 6 failed, each session's log ending after the
parasitic annotation report and the kernel log giving a segmentation
fault in ``sta``. This was the first run on a full build of the script
as mended in commit ``62eca0e`` (the parasitic item's load search). The report
lists 2,483 drivers without parasitics, most of them the clock tree's
dummy loads (``clkload*/Y``) in the top and in each slice, whose output is
on no net; the net query returns a NULL handle for such a pin, and the
load search crashed the session on it. The check failed, as it must on
a crash, and its mend (commit ``c83034e``) counts a pin with an empty or
NULL net as a driver without loads.

The mended script on run 16's build, run alone at 23:05:

.. code-block:: text

   note: func SS: 2483 drivers have no load and no parasitics
   PASS func  SS setup WNS      1.7 ps TNS        0.0 ps, hold WNS    15.9 ps TNS       0.0 ps, boundary hold 32.0 ps
   note: func FF: 2483 drivers have no load and no parasitics
   PASS func  FF setup WNS    106.6 ps TNS        0.0 ps, hold WNS     1.1 ps TNS       0.0 ps, boundary hold 8.7 ps
   FAIL func  FF boundary hold 8.7 ps, under the 30 ps margin
   note: shift SS: 2483 drivers have no load and no parasitics
   PASS shift SS setup WNS    713.5 ps TNS        0.0 ps, hold WNS    15.9 ps TNS       0.0 ps, boundary hold 32.0 ps
   note: shift FF: 2483 drivers have no load and no parasitics
   PASS shift FF setup WNS    825.7 ps TNS        0.0 ps, hold WNS     1.1 ps TNS       0.0 ps, boundary hold 8.7 ps
   FAIL shift FF boundary hold 8.7 ps, under the 30 ps margin
   note: mbist SS: 2483 drivers have no load and no parasitics
   PASS mbist SS setup WNS      1.7 ps TNS        0.0 ps, hold WNS    15.9 ps TNS       0.0 ps, boundary hold 32.0 ps
   note: mbist FF: 2483 drivers have no load and no parasitics
   PASS mbist FF setup WNS    106.6 ps TNS        0.0 ps, hold WNS     1.1 ps TNS       0.0 ps, boundary hold 8.7 ps
   FAIL mbist FF boundary hold 8.7 ps, under the 30 ps margin
   6 passed, 3 failed

These are run 13's figures: setup and hold are met flat in every mode and corner, and only
DR-7's 30 ps of hold through the slice pins at FF is missed, the row that
stands in ``signoff/pending``.

Seen to fail: ``tests/cases/bad_slice_spef.py`` writes the slice's SS
SPEF without the D_NET section of ``result_data[0]``. The mended script
at func SS with that SPEF (``FLAT_SLICE_SPEF``) fails the parasitic item:

.. code-block:: text

   FAIL func SS: 8 loaded drivers without parasitics (first u_slice_0/output293/Y u_slice_1/output293/Y u_slice_2/output293/Y u_slice_3/output293/Y u_slice_4/output293/Y), log in /var/cache/dikdik-run16/bad/flat/func_SS.log
   PASS func  SS setup WNS      1.7 ps TNS        0.0 ps, hold WNS    15.9 ps TNS       0.0 ps, boundary hold 21.2 ps
   FAIL func  SS boundary hold 21.2 ps, under the 30 ps margin
   1 passed, 2 failed

Without the net's wire the boundary hold at SS also falls, to 21.2 ps.

6. make signoff of the mended script
====================================

``make signoff JOBS=12`` was then run again at 00:01 from a checkout of
``c83034e`` linked to the same build folder. Every stage was up to date;
it took 1 h 33 min:

.. code-block:: text

   PASS  slice-build           0 min  build/signoff_run/slice-build.log
   PASS  top-build             0 min  build/signoff_run/top-build.log
   PASS  signoff-slice        19 min  build/signoff_run/signoff-slice.log
   PASS  scan-shift-slice      1 min  build/signoff_run/scan-shift-slice.log
   PASS  signoff-top          37 min  build/signoff_run/signoff-top.log
   PASS  check-x               0 min  build/signoff_run/check-x.log
   PASS  check-targets         1 min  build/signoff_run/check-targets.log
   FAIL  flat-timing          20 min  build/signoff_run/flat-timing.log
   PASS  scan-shift-top       33 min  build/signoff_run/scan-shift-top.log
   8 passed, 1 failed

   SIGNOFF PASS tfu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``make check-targets`` gave 24 passed, 0 failed, with the lines of
sections 3 and 4; scan shift of the top 78 passed, of the slice 8
passed; the four-state check 7 passed. Flat timing ran all six sessions
and gave the figures of section 5 (6 passed, 3 failed), so its one miss
is the boundary hold margin of the pending row. This is run 13's step
summary.

7. Open
=======

- Hold through the slice pins in flat timing at FF, 8.7 ps against DR-7's
  30 ps, stands as before in ``signoff/pending``; this rebuild gives the
  same figure.
- Rebuilding from an empty build folder took 5 h 21 min to the top's
  final layout on this machine, and the whole of ``make signoff`` did not
  fit in one session: its stages ran in the first invocation, and the
  sign-offs and own checks in those of sections 4 and 6, each finding
  every stage up to date.
- One ``make signoff`` from an empty build folder therefore takes about
  7 h 10 min on this machine: the stages' 5 h 37 min in the first
  invocation and the 1 h 33 min of section 6.
