.. ===========================================================================
.. tfu_top-10-signoff.rst : top run 10, repair stage on the estimate it reads
.. ===========================================================================

==================================================================
tfu_top run 10: the repair stage reads the nets that it changed
==================================================================

1. Run
======

Run 10 repeats only the repair stage of run 09 (``make top-eco``), on run
09's routed base layout: placement, tree, global and detailed route are
run 09's, with the same keys, in a build folder of its own. The slice and
its views are run 07's. Section 2 gives the causes read on run 09's data
and section 3 the changes.

2. Causes read on run 09
========================

Each read below was made one corner a session on run 09's layouts, with
the flow's extraction (``6_eco_0.spef`` for the base, ``6_final.spef`` for
the repaired layout), as sign-off reads them.

Block return registers. On the repaired layout they are clocked within 15
ps of the ports' reference pin at both corners (643.9 to 659.9 against
644.9 ps at SS, 410.3 to 419.0 against 409.2 ps at FF), and those without
a delay cell keep 58.4 ps of hold at FF and more (59.4 ps on the base
layout). Run 09's record had their clock 79 ps early at SS and 62 ps late
at FF, from a read with both corners loaded; that section is corrected.

Nets changed by an earlier session read as bare pins. The stage runs as
sessions (setup, then hold in func, then hold in shift), each on the
database of the one before, with the extraction made before the stage.
A session reads the nets that it changes itself on the placement
estimate, but a net that an earlier session changed kept either no
parasitics at all (a new net) or the old extraction on the pins that it
still had (STA-1651 for the others). Read on the first session's database
with the hold session's setup, and then again with those nets estimated:

.. table:: Reads in the hold session's setup on the first session's database of run 10's first start

   ==================================  =================  ==================
   read                                as run 09 read it  changed nets
                                                          estimated
   ==================================  =================  ==================
   ``return_data[109]`` hold at FF     -5.1 ps            +60.1 ps
   ``line_base[17]`` clock at FF       445.9 ps           464.3 ps (routed
                                                          after run 09's
                                                          stage: 464.0 ps)
   ``line_base[17]`` hold at FF        +16.2 ps           -8.4 ps
   ``sample_data[35]`` setup at SS     +291.0 ps          +186.0 ps
   hold at FF, all endpoints           -26.1 ps (309)     -23.8 ps (314)
   ==================================  =================  ==================

So the hold session put delay cells at nine block return registers whose
hold was sound (their split runs read with no wire), missed
``line_base``'s hold behind the two clock buffers that the first session
had added (their nets read with no wire, the clock 18 ps early), and
judged the delay cell at ``sample_data[35]`` behind a slew repair buffer
whose 158 um net it read as a bare pin.

Delay cells behind slow edges. Of run 09's 4,112 repair-stage delay cells,
1,230 have an input edge over 80 ps at SS once routed and 80 over 160 ps;
the worst, at ``sample_data[35]``, 318.8 ps. An HB4 cell takes 0.33 ps more
at SS for each ps of input edge (its Liberty table between 40 and 320 ps at
a light load, with the 5% derate). On run 09's base layout, of the 4,328
nets with one load 40 um or more from the driver, the routed edge at the
load was at the median 1.02 to 1.13 times the placement estimate's and at
the 90th percentile 1.25 to 1.70 times, by length: the estimate is not
biased, but a delay cell at the end of a long net can come out far slower
than estimated.

L1 return runs' last part. ``return_data[77]`` missed setup by 28.8 ps
without a delay cell: the 130 um run from the channel repeater to the
register ended with a 327.4 ps edge at SS (84.3 ps of setup time, 107.8
ps of wire). 22 runs had an edge over 256 ps there on the base layout.

IR drop at the spine's centre. The spine's M6 bands lie 2 um inside its
edges, and its rows between reach M7 only along the 0.12 um M5 straps, up
to 28 um. With the cell power of run 09's sign-off, ``make
top-ir-placed`` on run 09's repaired layout repeats sign-off's figures
(1.91% VDD, 1.95% VSS at (224.9, 243.8) um); on a copy with an M6 band
pair added along the spine's centre it reads 1.09% and 1.18%, the worst
places then in a channel and at the first load-return stage.

3. Changes
==========

.. table:: Changes to the repair stage against run 09

   ==============================  ==============================================
   cause (section 2)               change
   ==============================  ==============================================
   nets changed by an earlier      each repair session lists the nets whose pins
   session read as bare pins       it changed or whose cells it added or moved
                                   (``6_eco_1_*_changed.txt``); the next session
                                   reads the extraction without those nets and
                                   the placement estimate for them
                                   (``eco_read.tcl``)
   delay cells at the end of a     a delay cell is kept only while setup at SS
   long net                        keeps its margin after an allowance: the
                                   arrival and edge that the pin had on its
                                   extracted wire against those at the cell's
                                   input on the estimate, and 60% more of the
                                   estimate's wire delay and edge in front of the
                                   cell (the 90th percentile above);
                                   a cell on a branch of the path is judged on
                                   the worst setup through that pin, not at the
                                   endpoint only (``eco_hold.tcl``)
   delay cells at the block        none on the do-not-touch L1 return runs; their
   return registers                hold is read on estimated runs now
   L1 return runs' last part       a repeater (BUFx12f) halfway from the channel
                                   repeater to the register when the register's
                                   edge at SS is over 256 ps (``eco_repair.tcl``)
   IR drop at the spine's centre   an M6 band pair along the spine's centre, a
                                   copy of the lower band with its vias, before
                                   the stage routes every net again
                                   (``eco_grid.tcl``)
   ==============================  ==============================================

The stage is otherwise run 09's: one round of a setup session (band, L1
return splits, slew, clock leaves, setup), a hold session in func and one
in shift, each with both corners loaded, and a route of every net from new
guides on 12 threads. A first start, on an earlier version of these
scripts without the estimate of changed nets and without the band, ended
in its shift session with a Tcl error when a script was edited while it
ran; the stage then ran from its beginning on commit ``184b0f4``.

4. Repair stage
===============

``make top-eco`` ran from 11:37 to 13:15 (1 h 38 min). Its logs read:

.. code-block:: text

   setup session   M6 band: 1 stripe, 169 M5-M6 and 42/43 M6-M7 vias a net
                   L1 return runs split at the turn: 71 of 128, halfway down: 22
                   after: setup -1.9 ps (1) at SS, 684 nets changed
   func hold       delay cells at loads: 4,088 (69 on a branch of the path)
                   trials refused for the estimate's error and allowance: 300
                   left under their margin: 50 (all result FIFO registers, the
                   30 ps slice margin, 0.8 to 29.8 ps)
                   after: hold -8.5 ps (2) at FF before legalisation
   shift hold      delay cells at loads: 47
   route           every net from new guides, 12 threads, 1 h 15 min,
                   0 violations, 869,183 um

Run 09's hold session had put 4,065 delay cells, nine of them at block
return registers; run 10's put none there. The hold buffers of the whole
top came to 11,896 (7,761 before the stage).

The stage's final reads, one mode and corner a session:

.. code-block:: text

   ECO final          func  slow setup   -17.9 ps (3)  hold    -7.1 ps (1)
   ECO final          shift slow setup   813.0 ps (0)  hold    -7.1 ps (1)
   ECO final          func  fast setup    81.9 ps (0)  hold   -19.4 ps (2)
   ECO final          shift fast setup   871.4 ps (0)  hold   -19.4 ps (2)

Setup at SS went from -128.0 ps on 16 endpoints (run 09) to -17.9 ps on 3.
The worst is the L1 return run of bit 112, split at the turn, which reached
its channel repeater with a 244.7 ps edge and its register with 216.0 ps,
both under the 256 ps at which the stage splits a run, so the register
took 52.4 ps of setup time. The other two are ``return_valid[0]`` (-2.9
ps, from ``l1_ret_valid`` through logic, -1.9 ps on the stage's own read)
and ``return_data[68]`` (-1.3 ps).

Hold. ``lrb_in[201]`` to ``u_load_return.first_stage[201]`` misses at
every corner (-19.4 ps at FF). The hold session read it at +22.9 ps on
run 09's extraction, over the 20 ps port margin, so it got no cell; the
route of the whole top then drew the net from ``input194`` to the register
with 12.2 fF of load instead of 23.0 fF, and its wire delay at FF fell from
50.5 to 12.9 ps. Over all 11,331 endpoints under 60 ps of hold at FF in
both reads (the hold session's result against the final layout), that
route moved hold by +0.1 ps at the median, -2.6 ps at the 5th percentile
and -9.1 ps at the 1st; its ten largest losses, 26.4 to 42.3 ps, are all
``lrb_in`` first-stage registers, whose nets from the port buffers run up
to 100 um. ``u_result.g_lane[6].u_fifo/result[25]`` (-2.5 ps at FF) is one
of the 50 endpoints that the hold session left under its margin at +0.8 ps.
``line_base`` meets hold now.

5. Sign-off
===========

``signoff run signoff/tfu_top.toml -j 12 --record`` ran on the repair
stage's layout from 13:15 to 13:52 (37 minutes), on commit ``184b0f4``
with the pending rows of run 09.

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 11 pins over; worst place15314/A 0.3835 ns (at most 0.32)
   FAIL  slack        52 of 63 items passed
         fail hold/func/SS: -0.007126 ns (at least 0), lrb_in[201] to
              u_load_return.first_stage[201]$_DFF_P_/D; 1 of 16941 endpoints miss
         fail hold/func/TT: -0.012156 ns, 1 of 16941 endpoints
         fail setup/func/SS: -0.017927 ns (at least 0), l1_ret_data[112] to
              u_return.return_data[112]$_DFF_P_/D; 3 of 17022 endpoints miss, by 0.02213 ns in all
         fail hold/func/FF: -0.019392 ns, 2 of 16941 endpoints
   FAIL  ir           2 of 3 items passed
         drop/VDD: 1.0793 % (at most 1.9), 7.55 mV at clkbuf_1_0__f_clkbuf_region_6_net (99.792, 256.77)
         drop/VSS: 1.1851 % (at most 1.9), 8.3 mV at clkbuf_1_0__f_clkbuf_region_6_net (99.792, 256.5)
         fail pending/drop/*: nothing fails under the pending row tfu_top:ir:drop/*: remove the row
   PASS  clocks       24 of 24 items passed
         port_skew/func/SS/core_clk: 0.046847 ns (at most 0.04715)
         slew/func/TT: 45.59 ps (at most 60)
   SIGNOFF FAIL tfu_top (not signed off): 26 passed; failed: ir, slack; open: electrical

IR drop passes on both rails (1.08% and 1.19% against 1.9%; run 09: 1.91%
and 1.95%), the worst places now at the first load-return stage, so its
row failed only because nothing failed under it. Slack failed because
hold at SS and TT had no row (run 09's row covered FF only). Routing, the
deck's DRC, LVS, the grid's connectivity, port register skew (46.8 ps at
SS against 47.2 ps, run 09: met), clock pin slew, gate-level MBIST and
scan, equivalence, crossings and the mutants pass. The IR row was removed
and the setup, hold and slew rows brought to this run, the hold row now
for every corner. A sign-off of the timing, electrical and IR checks alone
(``--only slack,electrical,ir``, output folder of its own) then read:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
   OPEN  slack        52 of 63 items passed
   PASS  ir           2 of 2 items passed

.. table:: Sign-off misses, runs 09 and 10

   ========================  ==========================  ==========================
   item                      run 09                      run 10
   ========================  ==========================  ==========================
   setup at SS               -128.0 ps (16), return in   -17.9 ps (3), return in
   setup at TT, FF           -27.2 ps, met               met, met
   hold at FF                -10.1 ps (10), line_base    -19.4 ps (2), lrb_in[201]
   hold at SS, TT            met                         -7.1, -12.2 ps (1)
   slew at SS                16 pins, 398.7 ps           11 pins, 383.5 ps
   IR drop VDD / VSS         1.91% / 1.95%               1.08% / 1.19%
   routing, deck DRC         0, 0                        0, 0
   ========================  ==========================  ==========================

6. Own checks
=============

Scan shift through every chain of the top's final netlist (``make
scan-shift LEVEL=tfu_top``) passed 78 of 78 (37 chains), the four-state
check (``make check-x``) 7 of 7, and ``make check-targets`` 18 of 18, with
the IR sum at 1.35% (VDD) and 1.45% (VSS) against 2.4%:

.. code-block:: text

   PASS IR sum VDD: slice 0.27% + top 1.08% = 1.35% at the workload's power, at most 2.4% (1.69% of 3% at 1.25 times)
   PASS IR sum VSS: slice 0.26% + top 1.19% = 1.45% at the workload's power, at most 2.4% (1.81% of 3% at 1.25 times)

The drop maps (``make ir-maps``) and the routed picture were drawn again
from this run.

Flat timing (``make flat-timing``) on the sign-off's netlists and
parasitics fails on setup at SS (-37.6 ps, TNS -268.1 ps), hold at FF
(-10.5 ps) and boundary hold through the slice pins (20.5 ps at SS, 8.1 ps
at FF; run 09: 19.1 and 6.4 ps) against DR-7's 30 ps. The script ended with 1 passed and 11 failed, as on run 09:

.. code-block:: text

   FAIL func  SS setup WNS    -37.6 ps TNS     -268.1 ps, hold WNS     1.5 ps TNS       0.0 ps, boundary hold 20.5 ps
   FAIL func  FF setup WNS     70.6 ps TNS        0.0 ps, hold WNS   -10.5 ps TNS     -13.0 ps, boundary hold 8.1 ps

Its three worst setup paths are the top's three (``return_data[112]``
-37.6 ps, ``return_valid[0]`` -22.6 ps, ``return_data[68]`` -21.0 ps),
each about 20 ps worse than at the top, since the flat read takes the
ports' reference from the mean clock arrival over the slices' registers
too: its reference pin is a slice register clocked at 666.2 ps at SS,
against 644.9 ps for the top's own reference pin. At the top the slices
are blocks, whose registers the mean leaves out. So every path from or to
a port of the top reads about 21 ps worse flat than at the top's
sign-off. The boundary hold's paths were not read one by one; the repair
stage left 50 result FIFO registers, whose data come from the slices,
between 0.8 and 29.8 ps on its own read.

7. Open and next
================

- Setup at SS on three block return inputs (-17.9 ps). Next: split the
  runs whose register edge is over 200 ps (``return_data[112]`` had 216 ps
  and 52.4 ps of setup time); run 11 tries this.
- Hold on ``lrb_in[201]`` (-19.4 ps at FF, -12.2 ps at TT, -7.1 ps at SS),
  which the route of the whole top took 42.3 ps from. Next: a port margin
  above the route's largest loss (50 ps; run 11 tries this), or a hold
  read that takes the faster of the extraction and the estimate for each
  net, since the route from new guides draws nets near their estimate.
- Slew on 11 pins (383.5 ps), on placement buffers' nets.
- Flat timing: the ports' reference differs from the top's by about 21 ps
  (section 6); boundary hold through the slice pins (8.1 ps at FF) and the
  50 result FIFO registers that the repair stage leaves under the 30 ps
  slice margin, where no delay cell keeps setup (the result FIFO's enable
  path). A relaxed acceptance of delay cells on branches of the path
  (hold gained through the branch pin, none lost at the endpoint) was
  tried on run 10's first-session database outside the flow and changed
  nothing (4,088 cells, 50 left), so the branch cells fail on setup.
