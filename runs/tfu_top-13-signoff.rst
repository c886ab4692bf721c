.. ===========================================================================
.. tfu_top-13-signoff.rst : top run 13, long nets cut before the top's route
.. ===========================================================================

=================================================================
tfu_top run 13: long nets cut ahead of the route of the whole top
=================================================================

1. Run
======

Run 13 repeats the repair stage on run 09's routed base layout, in a
build folder of its own, with one change against run 11 from the slew
misses that run 12's record reads (section 3 there): the stage's route of
the whole top leaves a long net's wires as they were and packs new
neighbours beside them, and the edge at the load of a net with one load
140 to 200 um long came out up to twice that on run 09's layout, which
the stage's slew repair reads. The stage's first session therefore (commit
``8fedcfc``):

- cuts each net with one load whose driver and load lie over 130 um apart
  and whose edge at SS is over 170 ps with a repeater (BUFx4f) at its
  middle, or at the nearest point along the way, straight or round a
  slice, that lies outside every slice;
- splits an L1 return run at the turn into the channel when the channel
  repeater's edge is over 190 ps (256 ps before), since those runs came
  out up to 1.6 times their edge on run 09's layout.

The swaps of run 12 end the stage, with two changes that this run's
first pass called for (commit ``56d93a5``, section 2).

2. Repair stage
===============

``make top-eco`` ran its repair round from 17:22 to 19:35 (2 h 13 min;
its route of the whole top 1 h 55 min on 12 threads, beside run 12's
sign-off and own checks), and the route ended with 0 violations and
870,351 um of wire.

.. code-block:: text

   setup session   L1 return runs split at the turn: 112 of 128 (run 11: 71),
                   halfway down: 64
                   long nets with one load cut by a repeater: 306, 15 left with
                   no place outside the slices
   func hold       delay cells at loads: 4,672 (93 on a branch; run 11: 4,671)
                   left under their margin: 57
   shift hold      delay cells at loads: 77
   hold buffers    12,510 in the top (run 11: 12,509)

After its route the round read setup -18.4 ps at SS on 20 endpoints and
hold -0.4 ps at FF on two, in the swaps' session. A first pass of the
swaps (the step of commit ``c34924a``, as in run 12) left two misses; the
stage's one-corner report at SS read the setup miss too:

- setup -4.2 ps at SS (-0.8 ps in the swaps' two-corner session) on
  ``u_return.return_valid[0]``, whose path from ``l1_ret_tag[7]`` runs
  through SL cells only into an R register with 50.2 ps of setup time
  behind an 85.9 ps edge;
- slew 322.9 ps at SS on ``place13975/A``, which a faster driver took to
  318.7 ps (L) or 315.9 ps (SL), but not under the step's 310 ps.

Commit ``56d93a5`` lets the setup pass swap the endpoint's own register as
well (its L flavour read +13.0 ps there, with 88.3 ps of hold left at the
register and 42.4 ps on the paths it launches) and sets the slew target
to 318 ps, since the step reads the sign-off's own extraction. The stage
was stopped in its final report and run again from the swaps (19:44 to
19:59):

.. code-block:: text

   ECO trim setup: 36 swaps, 0 endpoints left under 5 ps
   ECO trim hold: 68 swaps, 134 endpoints left under 10 ps
   ECO trim slew: 1 swaps, 0 of 1 pins left over 318 ps
   ECO trim setup: 0 swaps, 0 endpoints left under 5 ps

   ECO final          func  slow setup     2.2 ps (0)  hold    17.6 ps (0)
   ECO final          shift slow setup   713.5 ps (0)  hold    17.6 ps (0)
   ECO final          func  fast setup   106.6 ps (0)  hold     3.9 ps (0)
   ECO final          shift fast setup   825.7 ps (0)  hold     3.9 ps (0)

Of the 105 swaps, 37 made a cell faster (36 R to L, one R to SL, the
driver of ``place13975/A``) and 68 slower (37 L to R, 31 SL to L); 32 of
them were delay cells, one a register. No pin was left over the slew
limit at SS or FF. The two-corner session read setup at SS 3.4 ps better
than the one-corner report on ``return_valid[0]`` and 3.4 ps better at the
end (5.6 against 2.2 ps), which the 5 ps setup margin of the step covers.

3. Sign-off
===========

Run 13 was signed off by one ``make signoff`` (``scripts/signoff_all.sh``,
``JOBS=12``) in a fresh clone of commit ``6402bb5``, whose ``signoff/pending``
is empty, with a build folder that linked the slice's build and this run's
top build. Every stage of both levels was found up to date, the slice was
signed off again, and the top's sign-off ran from 20:20 to 21:00:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
         setup/func/SS: 0.002205 ns (at least 0), lrb_in[414] to u_load_return.first_stage[414]$_DFF_P_/D
         hold/func/FF: 0.003947 ns (at least 0), u_result.g_lane[6].u_fifo/g_entry[0].value[25]$_DFF_P_/QN
              to u_result.g_lane[6].u_fifo/result[25]$_DFFE_PP_/D
   PASS  ir           2 of 2 items passed
         drop/VDD: 1.0909 % (at most 1.9); drop/VSS: 1.1977 % (at most 1.9)
   PASS  clocks       24 of 24 items passed
         port_skew/func/SS/core_clk: 0.046576 ns (at most 0.04715); slew/func/TT: 46.429 ps (at most 60)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tfu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

This is the top's first SIGNOFF PASS. Setup is met at every corner and
mode (+2.2 ps at SS, +69.1 ps at TT, +106.6 ps at FF) and so is hold
(+17.6 ps at SS, +12.4 ps at TT, +3.9 ps at FF); no pin is over the slew
limit at any corner. In the fresh clone the lock check has nothing to
compare against and reads N/A; in the development checkout it passes (run
12). The slice read SIGNOFF PASS, 27 passed, the same way.

.. table:: Runs 12 and 13 at sign-off

   ================================  ===================  =====================
   item                              run 12               run 13
   ================================  ===================  =====================
   verdict                           OPEN, 28 passed      PASS, 28 passed
   setup at SS                       +5.9 ps              +2.2 ps
   hold at FF                        +1.3 ps              +3.9 ps
   slew at SS                        13 pins, 385.6 ps    none over 320 ps
   IR drop VDD, VSS                  1.09%, 1.20%         1.09%, 1.20%
   port register skew at SS          44.1 ps              46.6 ps
   clock pin slew at TT              45.3 ps              46.4 ps
   placed cells of the top           45,461               45,809
   ================================  ===================  =====================

Port register skew came 2.5 ps closer to its limit of 47.15 ps with this
run's route of the whole top (``u_request.sample_data[85]`` 46.6 ps
before the mean at SS), the smallest margin of the run. Its cause was not
read.

4. Own checks
=============

The own checks ran side by side after the top's sign-off, as
``make signoff`` now runs them. The four-state check passed 7 of 7 and the
targets 18 of 18 (IR sum 1.36% on VDD and 1.46% on VSS against 2.4%, SLVT
share 8.4% of the top's cells). Scan shift of the top passed 78 of 78 (37 chains) and of the slice 8 of
8. Flat timing under the top
sign-off's constraints meets setup and hold in every mode at SS and FF
and misses only DR-7's 30 ps of hold through the slice pins at FF:

.. code-block:: text

   PASS func  SS setup WNS      1.7 ps TNS        0.0 ps, hold WNS    15.9 ps TNS       0.0 ps, boundary hold 32.0 ps
   PASS func  FF setup WNS    106.6 ps TNS        0.0 ps, hold WNS     1.1 ps TNS       0.0 ps, boundary hold 8.7 ps
   FAIL func  FF boundary hold 8.7 ps, under the 30 ps margin
   6 passed, 3 failed

The 1.1 ps of hold at FF is a path inside the slices (the slice's own
+1.1 ps), and the boundary paths at FF end at the result FIFO's output
registers, as in run 12.

The steps of the ``make signoff`` run:

.. code-block:: text

   PASS  slice-build           0 min  slice-build.log
   PASS  top-build             0 min  top-build.log
   PASS  signoff-slice        18 min  signoff-slice.log
   PASS  scan-shift-slice      1 min  scan-shift-slice.log
   PASS  signoff-top          40 min  signoff-top.log
   PASS  check-x               0 min  check-x.log
   PASS  check-targets         1 min  check-targets.log
   FAIL  flat-timing          23 min  flat-timing.log
   PASS  scan-shift-top       39 min  scan-shift-top.log
   8 passed, 1 failed

The run took 1 h 40 min. The flat timing step's reason is the last line
of its log, which ``make`` writes, so its figures are read from the log.

5. Open and next
================

- Hold through the slice pins in flat timing at FF (8.7 ps against DR-7's
  30 ps; 32.0 ps at SS) on the result FIFO's output registers, as in run
  12. Setup and hold themselves are met flat in every mode and corner.
- The margins at sign-off are small: setup +2.2 ps at SS, hold +3.9 ps at
  FF, port register skew 46.6 ps against 47.15 ps. A rebuild whose route
  differs can miss them again; the swaps mend a few ps of setup or hold
  without a route, and nothing of slew where the wire sets the edge.
- The swaps judge both corners in one session, which read setup at SS
  3.4 ps better than the one-corner reports here; their 5 ps margin
  covered it.
- Of the 321 nets that the cut selected, 15 found no place outside the
  slices on the straight line or the two L-shaped routes; none of them
  ended over the slew limit.
