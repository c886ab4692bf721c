.. ===========================================================================
.. tfu_top-05-route.rst : port register regions, clean crossings, sign-off
.. ===========================================================================

============================================================
tfu_top run 05: port register regions, route and sign-off
============================================================

1. Run
======

The top was synthesised and placed again on the same slice views as run 04,
since the SDC now holds the slices' tied ``fetch_slot[4]`` at 0. Placement
ended at -140.4 ps at SS in the functional mode, as in run 04. The changes
of this run are all in the clock tree and global route steps.

2. Port registers in regions
============================

Run 04 fed late port registers from taps at the clock port and sign-off
read 223.9 ps of port register skew against 47.2 ps. In this run the
registers on port paths are grouped before the tree by location, in
squares of 60 um, each group on a net of its own behind a region root
buffer. A clock gate that feeds port registers is a region by itself. The
tree builder then balances each region on its own:

.. code-block:: text

   Port register clock pins in regions: 2021 in 38 regions of 60.0 um,
   4 of them behind clock gates, each gate in a region of its own

After the tree every root is moved off the tree builder's macro branch
onto the nearest main tree net whose arrival leaves room for the region's
own insertion, with delay buffers beside the root for the rest. A root
more than 40 um from its tap gets a strong buffer beside the tap, so that
its long branch does not load the tap net. The regions are then corrected
one at a time over up to six rounds of legalisation, on the mean of their
SS and FF error. Within a region the registers spread by 15 ps at most.

.. code-block:: text

   Region round 0: 24 regions corrected
   Region round 4: 1 regions corrected
   Region round 5: 0 regions corrected
   Port registers of core_clk: 2021, at most 43.5 / 25.5 ps off the mean
   of 622.8 / 347.4 ps (SS / FF)

The worst region (57 registers in the south-west corner of the south
strip) has no main tree net within 100 um. Its long branch scales less
from FF to SS than the tree does, so it sits 35 ps early at SS and 26 ps
late at FF.

3. Slice crossings
==================

Run 04 routed six nets straight across slices, where no horizontal layer
is free, and they left 222 M6 shorts. A net between two points beside the
same slice row that spans a slice is now found by ``slice_crossings.tcl``,
and a buffer at either end is moved into the spine or edge strip next to
the row. Before the tree 9 placement buffers were moved. At global route
the first attempt of this run still overflowed on two clock nets that the
tree builder had drawn across slices (``delaynet_87_core_clk`` and
``clknet_1_1__leaf_clk_regs``, 356 gcells). The global route step now runs
the same search on signal and clock nets, which moved 4 buffers, and
global routing then ended without overflow:

.. code-block:: text

   Total          8661558       1476505           17.05%             0 /  0 /  0

4. Global route and repair
==========================

The global route step repairs slew and capacitance, then hold with
``test_mode`` free, each followed by an incremental route. Setup is not
repaired there: in an earlier attempt of this run a setup repair on
global-route parasitics made no progress in 20 minutes, and the misses
that it worked on are on the result interface (section 6), where sizing
and buffering gain little. An incremental route opened before that repair
stopped with GRT-0229 (an edge usage of 65535), so each route is opened
after its repair, as in the stock step. The figures are those of the
rebuild on a new machine (section 5), which repeated the first attempt's
placement, tree and global route exactly:

.. code-block:: text

   global route, before repair   setup -86.0 ps   hold -51.7 ps
   repair_design                 132 slew misses, 65 cells resized, 44 buffers
   repair_timing -hold           573 endpoints, 660 hold buffers
   after repair                  setup -86.1 ps, TNS -24,387 ps (func)   hold -5.1 ps

Of the 498 endpoints that fail setup in the functional mode at global
route, 434 are reached from ``res_ready`` (section 6):

.. code-block:: text

   count   worst (ps)  startpoint -> endpoint
     359     -85.0     res_ready -> result FIFO result registers
      75     -86.1     res_ready -> result FIFO pointers and counts
      18     -67.0     u_address.line_base -> u_address.l1_req_addr
       8     -47.3     l1_ret_valid, l1_ret_tag -> u_return.return_valid
      20     -24.2     result registers -> res_data
      17     -13.5     req_valid -> u_request credits and req_ready

5. Rebuild, detailed route and GDS
==================================

The build folder was lost with the machine before this run's detailed
route, so ``make signoff`` rebuilt both levels from the committed files:
the slice to its ECO and views in 61 minutes (the same 41,620 cells and
5,245.8 um2 as ``runs/tfu_slice-06``), then the top in 107 minutes. The
top repeated placement, tree and global route exactly (the same 4,768
hold buffers after the tree, the same regions, 0 overflow). Detailed
routing on 12 threads took 1 h 08 min and 15.9 GB and ended with no
violation (run 04: 123, all on the slice crossings):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:08:29[h:]min:sec. CPU time: user 31952.20 sys 1262.83 (808%). Peak memory: 15914976KB.

The final database holds 33,308 cells besides 8 slices, 18,270 taps and
163,999 fill cells: 6,681 registers, 12,488 repair buffers and 1,260
clock buffers and inverters, 5,120 um2 of cell area in all.

6. Sign-off of the routed top
=============================

``signoff run signoff/tfu_top.toml`` on this build (functional, shift and
MBIST modes, SS, TT and FF): 22 checks pass, and these fail or stay open:

.. code-block:: text

   slack       setup/func/SS     -114.3 ps  line_base -> l1_req_addr, 401 of 15,482 endpoints, 11.9 ns in all
               output_setup/SS   -111.4 ps  result registers -> res_data, 105 of 1,006 endpoints
               hold/func/FF       -53.1 ps  req_data -> u_request.sample_data, 796 of 15,401 endpoints
               hold/shift/FF      -53.1 ps  as above, 830 of 22,233 endpoints
               removal/shift/FF    -5.7 ps  presetn -> u_core_crossing_reset, 2 of 12 endpoints
   electrical  slew/*/SS          173 pins over 320 ps, worst 517.7 ps at _10861_/A
   clocks      port_skew/*/SS     144.5 ps against 47.2 ps, 291 of 2,017 port registers over
               port_skew/*/FF      75.4 ps, 268 over
   ir          drop/VDD            16.5% (limit 1.9%) at clkbuf_region_0_tap (230.4, 145.0) um
               drop/VSS            16.6% at clkbuf_1_0_0_clk (230.7, 145.3) um
   lvs         wells              2,984 n-wells of the slices' GDS reach no tap (section 7)

The routing and LVS shorts of run 04 are gone, and ``gatesim`` (MBIST and
scan on the netlists), ``crossings``, ``constrained``, ``sdc``, ``grid``,
``equiv`` and ``power`` pass. Four pending rows of run 04 failed as
"nothing fails under the pending row", and are removed.

7. Causes
=========

Port registers after routing
----------------------------

The regions were balanced at the tree on placement estimates, within
43.5 ps at SS. On the routed wires their arrivals moved: the worst port
register, ``u_request.sample_data[5]``, sees the clock at 407 ps at SS
against a mean of 551.5 ps, and the registers inside, such as
``u_address.line_base``, at up to 671 ps. Most setup and hold misses
follow from that spread:

- ``line_base -> l1_req_addr`` is launched at 671 ps and captured by a
  port register of region 17 at 500 ps, 171 ps of skew against a path
  that has 943 ps less 48 ps setup and 28 ps uncertainty.
- ``req_data -> sample_data`` hold at FF: the input is referenced to a
  register at 332 ps and captured at 430 ps (region 19, three delay
  buffers), with the 5% derates on either side.

The next run balances the regions again on the routed parasitics, as a
scripted step after routing (the correction rounds of ``post_cts.tcl`` on
extracted wires), and estimates the clock wires at the tree on the layers
that the router then uses.

Result interface
----------------

``res_ready`` arrives 420 ps after the mean clock at the south edge and
fans out to the load enables of 384 result registers and the pointers of
eight result FIFOs, which sit in the spine next to their FIFOs, about
240 um away. At global route 434 of the 498 failing endpoints were on
that path (-86 ps): about 190 ps go up from the pin to the spine in
buffers and long wires, 220 ps in the load logic and its fanout. The
result registers then drive ``res_data`` back down to the south edge
(-111 ps at sign-off). Placing the result stage next to its pins, or
registering ``res_ready`` behind a skid buffer, removes both wires from
the cycle; the second is an RTL change, for which this report is the
reason.

IR drop in the channels
-----------------------

Of 215,585 supply pins at the top, 41,862 drop more than 5%, all in the
three 9.9 um channels between the slice columns and in the 10 um edge
strips (x = 0 to 10, 110 to 125, 220 to 235, 330 to 345 and 450 um). The
clock trunk's buffers sit in the middle channel. In the grid of
``pdn.tcl`` those rows reach the upper layers only through the thin M5
straps (0.12 um every 5.4 um), which join M6, and so M7, only in the bands
at the spine and in the edge strips, about 200 um away: M6 is kept free
elsewhere for the load-return wires, and the slices block it. The next
floorplan joins the channels' M5 straps to the M7 straps above them
through short M6 pieces inside each channel, or widens those M5 straps.

LVS wells
---------

The 2,984 n-wells all lie inside the eight slices. The five that the report
lists, from (396.711, 362.34) um in ``u_slice_3`` on, lie 0.6 to 10.7 um
from taps of the slice within 1 um of their height. The two levels place
different tap masters. The slice's primary Vt is LVT, so the platform gave
it ``TAPCELL_ASAP7_75t_L`` (2,472 in each slice), while the top placed
18,270 ``TAPCELL_ASAP7_75t_R``. The GDS merge keeps both names as they are
(no cell of the merged GDS has a ``$`` suffix), and the item takes as taps
only the master that the top's database places. The two masters differ only
in the LVT implant layer (98/0). The earlier ``tool:`` reading of this item
was wrong.

The fix was checked on a copy of this build. The taps of the final
database were swapped to ``TAPCELL_ASAP7_75t_L``, its DEF was written and
merged by the platform's ``def2stream.py`` with the same GDS inputs, and
``signoff run signoff/tfu_top.toml --only lvs -D variant=scratch -j 2`` was
run on it. A merge of the original DEF by the same commands gave the
flow's GDS again, apart from time stamps. The table below compares the two.

.. code-block:: text

   top tap master          TAPCELL_ASAP7_75t_R     TAPCELL_ASAP7_75t_L (copy)
   wells                   2,984 n-wells, fail     0 n-wells, pass
   lvs items               6 of 7 pass             7 of 7 pass, 395 s

The top now places the LVT tap (``TAP_CELL_NAME`` in
``flow/tfu_top/config.mk``). That file is part of the synthesis key, so
the next top build runs again from synthesis and its stream carries the
new taps. The row stays in ``signoff/pending`` until such a build passes
``wells``. The well tap item of ``make check-targets``
(``scripts/check_floorplan.tcl``) holds every standard cell of a level
within 25 um of a tap in its row or a row beside it. On the placed
databases of this build it passes at both levels (worst 12.5 um, 26,512
top cells and 36,410 slice cells), and on ``tests/cases/bad_taps.tcl``, the
placed top with the 814 taps of the spine taken out, it fails:

.. code-block:: text

   FAIL taps: 5656 of 26512 cells farther than 25 um from a tap in their row or a row beside it,
   worst u_result.g_lane\[5\].u_fifo/read_pointer\[2\]$_SDFFE_PN0P_ at 149.6 um

8. Repair after routing
=======================

``make top-eco`` runs ``flow/tfu_top/eco.tcl`` on the routed database with
the flow's extracted parasitics: ``repair_design`` for slew and
capacitance, then hold with ``test_mode`` free and a 15 ps margin (the
session read the worst hold 10.4 ps better than the sign-off: -42.7
against -53.1 ps at FF). Unchanged cells are locked while the new and
resized ones are legalised, and only the wires of their nets are taken
away. The repairs themselves did what was asked:

.. code-block:: text

   ECO before       setup WNS  -114.3 ps  TNS  -36022.0 ps (SS)   hold WNS   -42.7 ps  TNS  -4423.0 ps (FF)
   [INFO RSZ-0034] Found 309 slew violations.
   [INFO RSZ-0039] Resized 84 instances.
   [INFO RSZ-0038] Inserted 125 buffers in 225 nets.
   [INFO RSZ-0046] Found 3676 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4387 hold buffers.
   ECO after hold   setup WNS  -114.3 ps  TNS  -35295.0 ps (SS)   hold WNS    15.0 ps  TNS      0.0 ps (FF)
   ECO: 4596 new, resized or moved cells; wires of 4198 nets removed

The detailed router then started over on every net of the top, both
after a full global route in the session and after an incremental one
alone (track assignment of 165,464 vertical wires, as many as in the
first route), at a third of the first route's pace on six threads. Both
attempts were stopped in the router's first pass, since a full route on
six threads would not have ended in time for a sign-off in this
session. No database of those attempts was kept.

A third attempt, the same script on 12 threads (``make top-eco``, variant
``eco``), routed every net again in 50 min 54 s to no violation and
wrote the GDS. An ``--only`` sign-off of the variant (``-D
variant=eco``; every check but drc, rtl, mutants, bench, coverage,
design and lock, which the repair does not touch or which take most of
the time) read, against section 6:

.. code-block:: text

                         run 05            run 05 after the repair
   setup/func/SS         -114.3 ps (401)   -121.5 ps (402 endpoints)
   output_setup/SS       -111.4 ps (105)   -110.1 ps (99)
   hold/func/FF           -53.1 ps (796)    -32.4 ps (257)
   hold/shift/FF          -53.1 ps (830)    -33.2 ps (293, scan_en -> u_return.return_slot)
   removal/shift/FF        -5.7 ps          -6.8 ps; -0.5 ps at TT, not listed
   slew/SS                 173 pins, 517.7   21 pins, worst 463.5 ps at place14726/A
   port_skew/SS           144.5 ps          141.0 ps
   drop/VDD                16.5%             16.7%
   equiv, gatesim, routing, crossings, sdc, constrained   pass

The repair halved the hold misses and removed most slew misses, but the
session read the worst hold at +15.0 ps after it where the sign-off reads
-32.4 ps: the hold buffers it chose (``BUFx2`` RVT, about 11.5 ps each at
FF) were sized on its own parasitics with both corners loaded. The
variant is not yet the one that ``make signoff`` judges; the next run
repairs hold at FF alone, on the sign-off's parasitics, after the port
register regions are balanced again, and keeps the router to the changed
nets.

9. make signoff
===============

``make signoff`` (``JOBS=8``) ran once on this machine from a clean build
folder, at commit ``ee092a0`` for the layouts, with the verdict match of
``c276cbd`` and the well tap item of ``d0baeeb`` in place by the time
their steps ran. Its summary:

.. code-block:: text

   PASS  slice-build          61 min
   FAIL  signoff-slice        20 min  (verdict: SIGNOFF PASS tfu_slice: 27 passed; ...)
   PASS  scan-shift-slice      1 min
   PASS  top-build           107 min
   FAIL  signoff-top          47 min  (verdict: SIGNOFF FAIL tfu_top (not signed off): 22 passed; ...)
   PASS  scan-shift-top       33 min
   PASS  check-x               0 min
   FAIL  flat-timing          27 min
   FAIL  check-targets         1 min
   5 passed, 4 failed

- ``signoff-slice`` is a pass: the step compared the last line with
  ``SIGNOFF PASS`` alone, and signoff 1.6 appends the level and the
  check count. ``c276cbd`` accepts that line; the run had already read
  the old script.
- ``signoff-top`` is the sign-off of section 6. With the pending rows of
  ``d0baeeb`` an ``--only`` run of the failing checks (slack,
  electrical, clocks, ir, lvs, routing) reads OPEN on all of them and
  PASS on routing.
- ``scan-shift-top`` shifted every one of the 37 top chains and the 4
  chains of each slice on the final netlists of both levels in Icarus
  (78 passed), in 33 minutes.
- ``flat-timing`` links both final netlists, each slice with its own
  SPEF: setup -146.1 ps at SS and hold -45.8 ps at FF in the functional
  mode, and hold on paths through the slice pins -16.3 ps at SS and
  -37.4 ps at FF (the top's 30 ps margin of DR-7 not met). The same
  port register spread as in section 7 drives it.
- ``check-targets`` passes every floorplan, well tap, Vt and clock item
  (SLVT 17.0% slice, 11.2% top, 16.5% over all levels) and fails the IR
  sum: slice 0.27% plus top 16.53% for VDD (16.90% for VSS) against
  2.4% at the workload's power.

10. Repair stage
================

``make top-eco`` is now the top's last build step, and ``make signoff``
judges its variant ``eco``. It works on a copy of the routed top of this
run in rounds. Each repair is an OpenROAD session in one mode, which
reads that mode's SDC (``tfu_top_func.sdc`` or ``tfu_top_shift.sdc``)
from the project's root as sign-off does, on the parasitics extracted
after the last route. A route step then routes the changed nets alone and
extracts the parasitics for the next round:

.. table:: Rounds of the repair stage

   =====  ===========================================  ==================================
   round  repairs                                      route
   =====  ===========================================  ==================================
   1      slew at SS (func)                            516 nets
   2      hold at FF with SS loaded, func, then shift  6,560 nets
   3      slew at SS, then hold as in round 2          313 nets
   =====  ===========================================  ==================================

Four report sessions then read slack in both modes with one corner
loaded, and the flow's final report writes the GDS.

Parasitics and corners
----------------------

In a session with only FF loaded and the functional SDC, the routed top
read the same hold as sign-off from each of three parasitic sources. With
SS and FF loaded together, hold moved at both corners:

.. table:: Worst hold on the routed top, mode func

   ==================================================  =====================  =====================
   session                                             FF                     SS
   ==================================================  =====================  =====================
   sign-off                                            -53.13 ps (796)        -41.88 ps (98)
   FF alone, sign-off's SPEF                           -53.13 ps (796)        -
   FF alone, the flow's ``6_final.spef``               -53.13 ps (796)        -
   FF alone, extracted in the session (11 s)           -53.13 ps (796)        -
   SS alone, the flow's SPEF                           -                      -41.9 ps (98)
   SS and FF, the flow's SPEF                          -52.5 ps (789)         -46.1 ps (112)
   ==================================================  =====================  =====================

The route step extracts with the flow's rules and via resistances after
it has written the database, since extraction drops the router's patches.

A first trial repaired hold at FF alone (5 ps margin). Hold then read
-6.5 ps at FF after routing, but the repair had put HB cells on register
paths that are critical at SS, where it cannot see setup: setup at SS
fell from -121.6 to -460.3 ps (``u_arbiter.pick_key`` to
``u_address.line_offset``, five HB4 cells of 95 to 170 ps each). Hold is
therefore repaired with SS loaded beside FF, and the margin is 10 ps to
cover the 0.6 ps by which that session reads FF hold better and the
changes of the rerouted nets.

Hold cells
----------

The repair takes the HB delay cells (RVT), which the platform bars with
the other fractional drives. HB4xp67 gives 36 to 45 ps at FF on a light
load against 15 to 19 ps for BUFx2, at 1.7 times the delay per area.

.. table:: Hold cells of the top

   =======================================  ===============================================
   database                                 hold cells
   =======================================  ===============================================
   routed top (tree and global route)       5,389 (``hold*``, all BUFx2 RVT)
   repair after routing of section 8        4,387 BUFx2 added
   repair stage                             2,238 HB cells added (2,234 HB4xp67, 4 HB1xp67)
   =======================================  ===============================================

Routing the changed nets alone
------------------------------

The router of section 8 drew every net again because it reroutes every
net that it reads with wires. With guides on 50 changed nets alone it
still swept every region of the top, at 10% of its first pass in 2 min
52 s, slower than the first route. As special nets the other nets stay
out of the router's work, but it reads no wires of a special net as an
obstacle (the 50 nets routed the same with or without them) and deletes
them, its pin access leaves their pins out and then crashes writing
access points back, and their guides stop it (DRT-0053).

The route step therefore copies each routed net's wires to special wires,
which the router keeps as fixed shapes, marks the net special, and saves
its own wires and guides. The router runs with ``-no_pin_access`` on the
access points that ``pin_access`` wrote in the repair session. Afterwards
every held net gets back its wires and guides. In a first trial two new
nets shorted where a held M2 wire covered a new cell's pins, so a net
with M1 or M2 wires over a new, resized or moved cell is routed again
too. Every route step ended without violation:

.. table:: Detailed routes of the repair stage, 6 threads

   =====  ===========  ==========================  ==========  ==========
   round  nets         of them over changed cells  iterations  route
   =====  ===========  ==========================  ==========  ==========
   1      516          101                         3           14.4 min
   2      6,560        2,239                       4           26.7 min
   3      313          145                         3           10.9 min
   =====  ===========  ==========================  ==========  ==========

Results
-------

The stage's rounds ran in three pieces on the same scripts (commits
``bc5aaad`` to ``0b9ea6c``), and ``signoff run signoff/tfu_top.toml -D
variant=eco --only timing -j 4`` then read, against section 6 and
section 8:

.. table:: Sign-off timing before and after the repair stage

   ======================  ========================  ========================  ========================
   item                    run 05 (section 6)        repair of section 8       repair stage
   ======================  ========================  ========================  ========================
   setup/func/SS           -114.3 ps (401, 11.9 ns)  -121.5 ps (402)           -119.4 ps (468, 17.8 ns)
   output_setup/func/SS    -111.4 ps (105)           -110.1 ps (99)            -88.6 ps (61)
   setup at TT and FF      pass                      pass                      pass (+59.2, +121.0 ps)
   hold/func/FF            -53.1 ps (796)            -32.4 ps (257)            +5.0 ps
   hold/shift/FF           -53.1 ps (830)            -33.2 ps (293)            +5.0 ps
   hold at TT and SS       -47.2, -41.9 ps           -17.1, -6.8 ps            +14.2, +16.2 ps
   removal/shift/FF        -5.7 ps                   -6.8 ps                   +36.1 ps
   slew at SS              173 pins, 517.7 ps        21 pins, 463.5 ps         13 pins, 334.5 ps
   port_skew/SS            144.5 ps                  141.0 ps                  141.9 ps
   ======================  ========================  ========================  ========================

Hold and removal pass in every mode at every corner. The MBIST mode reads
as the functional one. After round 2 slew stood at 31 pins (worst
427.1 ps at ``hold23641/A``, behind an HB4 cell with three loads), which
round 3 took to 13 at the cost of 7 hold endpoints at FF (-10.0 ps) that
its own hold repair then mended with 69 HB4 cells. The 13 pins that are
left lie on long ``sample_data``, ``return_data`` and ``res_data`` nets and
on placement buffers, and ``repair_design`` still reports them after its
repair in round 3.

The stage took 84 min on 6 threads: the three repair rounds 3.5, 8.9 and
10.4 min, the route steps 15.1, 27.3 and 11.6 min, the reports 2.3 min
and the final report with the GDS 4.6 min. Section 8 took 51 min for its
detailed route alone, on 12 threads.

Open
----

- Setup at SS lost 67 endpoints and 5.9 ns in all to the stage. The
  repair with SS loaded keeps the worst path, not every endpoint.
- Only the timing checks were run on the stage's layout. Routing, DRC,
  LVS, antenna and IR were not, and the held wires' copies leave out the
  router's patches, so a short against a patch would show only there.
- ``make flat-timing``, ``make check-targets``, ``make handoff`` and
  ``scripts/top_abstract.tcl`` still read the top's ``base`` results.
