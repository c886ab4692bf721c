.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

===============================
DIKDIK-TFU integration notes
===============================

DIKDIK-TFU is delivered as one hard block, ``tfu_top``, which contains eight
placements of the hardened slice ``tfu_slice`` and the spine logic between
them. The chip sees the ports of ``tfu_top`` only. Their behaviour is given in
*DIKDIK-TFU interface*, and the figures below give what the chip needs to
place, clock, supply and test the block.

The figures come from the ``make signoff`` run of top run 13 (release
1.1), which signs off the top after its repair stage and the slice of run
06 (the slice's ECO variant) again. Where run 13 did not measure an item,
the figure of an earlier run is kept. Each table names its run. Both
levels are signed off, and section 9 lists what the project's own checks
leave open.

1. Block
========

The main figures of the block are listed below.

.. table:: Block figures

   =========================  ==========================================  ================
   item                       value                                       run
   =========================  ==========================================  ================
   outline of tfu_top         457.8 x 487.1 um                            top run 06
   outline of tfu_slice       102.2 x 203.6 um, placed R0 in the north    slice run 06
                              row and MX in the south row
   routed signal layers       M2 to M7 (slices M2 to M6)                  top run 06
   power-only layers          M8 and M9, carrying VDD and VSS             top run 06
   placed cells               45,809 in the top and 41,620 in each        top run 13,
                              slice, 378,769 in all                       slice run 06
   logic cells                22,614 in the top and 32,932 in each        top run 06,
                              slice, and 32 SRAMs                         slice run 06
   power, peak workload, TT   237.2 mW, of which 208.9 mW in the slices   top run 13
   power of the top's cells   28.4 mW                                     top run 13
   power of one slice         26.1 mW                                     slice run 06
   =========================  ==========================================  ================

The total power is that of the sign-off of top run 13, which counts each
slice at the 26.1 mW of the slice's own sign-off. The top's own share is
the total less the eight slices.

The pins are placed by interface, as below. Pins on the north and south
edges are on M5, and the load-return bus alternates between M4 (even bits)
and M6 (odd bits), bit 0 lowest.

.. table:: Pin edges

   ==========  ==============================================================
   edge        pins
   ==========  ==============================================================
   south       ``req_*``, ``res_*``, ``clk``, ``rst_n``
   north       ``l1_*``, ``apb_*``, ``pclk``, ``presetn``, ``scan_*``,
               ``test_mode``
   west        ``lrb_in``, across the spine
   east        ``lrb_out``, across the spine
   ==========  ==============================================================

2. Hand-off views
=================

2.1 Files
---------

``make handoff`` writes the views of both levels into ``build/handoff``, one
folder a level. The table below gives the use of each file and what it leaves
out. The Liberty and SPEF files are named by corner: ``slow`` is SS (0.63 V,
100 C), ``typical`` is TT (0.70 V, 25 C) and ``fast`` is FF (0.77 V, 0 C).

.. table:: Hand-off views

   ================================  ======================================  ==========================================
   file                              use                                     leaves out
   ================================  ======================================  ==========================================
   tfu_top/tfu_top_full.gds          the whole block, for chip assembly,     the SRAM layout, since the kit has none
                                     DRC and LVS                             (``fakeram7_64x256`` is an empty cell)
   tfu_top/tfu_top.gds               the top alone, with ``tfu_slice`` an    the slices, which are merged from
                                     empty cell placed eight times           ``tfu_slice.gds``
   tfu_slice/tfu_slice.gds           the slice                               the SRAM layout, as above
   tfu_top/tfu_top.lef               placement and routing of the chip       the inside, since M1 to M9 are obstructed
                                                                             over the whole outline (the supply pins
                                                                             are the grid's wires up to the M9 straps)
   tfu_slice/tfu_slice.lef           the slice in the top                    the inside, with M1 to M6 obstructed
                                                                             (the supply pins are its M6 straps)
   tfu_top/tfu_top_CORNER.lib        chip timing, one corner a session       power, derates, the driving cell, noise
                                                                             and the case analysis of a mode
   tfu_slice/tfu_slice_CORNER.lib    the slice's timing in the top           as above
   tfu_top/tfu_top.v                 gate netlist with scan, for gate        taps and fill, and the slice, which is
                                     simulation and netlist timing           instantiated as ``tfu_slice``
   tfu_slice/tfu_slice.v             the slice's gate netlist with scan      taps and fill, and the SRAM model
                                                                             (``tb/fakeram7_64x256.sv``)
   tfu_top/tfu_top_CORNER.spef       parasitics of the top's nets            the slices' nets (``tfu_slice_*.spef``)
   tfu_slice/tfu_slice_CORNER.spef   parasitics of the slice's nets          the inside of the SRAMs
   ``LEVEL/constraints/*.sdc``       the level's timing in each mode, on     use with the Liberty view, since the
                                     its netlist and SPEF                    files name inner pins and registers
   LEVEL/LEVEL_insertion.txt         the clock insertion of section 3.2      the spread, which the Liberty view holds
   MANIFEST.csv                      size, sha256, commit and origin of
                                     every file
   ================================  ======================================  ==========================================

The kit has one extraction rule set, so the three SPEF files of a level hold
the same parasitics. Every Liberty view is written in a session of its own
corner, from the level's base SDC without its driving cell. The top's view is
written without derates, so a chip applies its own. The slice's view, as the
view step now writes it, holds each setup and hold check as a table over data
and clock slew with the slice's own derate in it, limits its inputs to 320 ps,
and in the fast corner gives the earliest clock-to-output, so that the top
reads the slice boundary as flat timing does (section 9). The top's base SDC
times the functional clocks with ``test_mode`` and ``scan_en`` free, so the
view holds arcs for every port. Each mode's SDC sources the level's base SDC
from ``constraints/``, and the base SDC sources ``/opt/signoff/sdc.tcl``, the
sign-off command's helper, for the mean clock arrival of section 3.2. Without
that command, the same budgets follow from external delays against the clock
with the level's insertion of section 3.2 added.

2.2 Building the views
----------------------

``make handoff`` reads the final databases of ``make signoff``: the slice's
ECO variant and the top's variant named by ``TOP_VARIANT`` (``eco`` by
default). It writes the top's Liberty views, LEF and clock insertion in one
OpenROAD session a corner, strips the slices from the top's GDS in KLayout,
and copies the rest. It stops without writing anything when any of these
holds:

- the top variant has no layout, in which case it never falls back to
  another variant
- a database, view, SDC or tool is missing
- a slice view is older than the slice's final database
- a database or slice view is not the file that its level's sign-off run
  recorded as input, so the SPEF would not belong to it

On the slice of run 06 and the top of run 13 after its repair stage, it
wrote 30 files in 183 s, after the ``make signoff`` of release 1.1. The
top's files carry that run's verdict, SIGNOFF PASS, in the manifest.
``MANIFEST.csv`` gives for each file its size, sha256, the commit and whether
the tree was dirty, the make target or sign-off run that made it with its
verdict, and the final database that it comes from with the first 16 digits
of that database's sha256.

3. Clocks
=========

3.1 Clocks and modes
--------------------

The block has two clocks, asynchronous to each other, and three timing modes,
listed below.

.. table:: Clocks

   ==========  =====  ==================  ==============  =====================
   clock       pin    func and mbist      shift           uncertainty
   ==========  =====  ==================  ==============  =====================
   core_clk    clk    943 ps              10 ns           28 ps setup, 8 ps hold
   apb_clk     pclk   5.0 ns              10 ns           28 ps setup, 8 ps hold
   ==========  =====  ==================  ==============  =====================

.. table:: Modes

   ======  ===========  =========  ======================================
   mode    test_mode    scan_en    use
   ======  ===========  =========  ======================================
   func    0            0          normal operation
   mbist   0            0          MBIST run started over APB (section 7.2)
   shift   1            free       scan shift and capture (section 7.1)
   ======  ===========  =========  ======================================

3.2 Insertion delay
-------------------

The port budgets of section 4 count from the mean clock arrival at the
level's registers. A parent therefore clocks each clock pin of the block
early by that mean, as if the pin were a sink with that much insertion
delay, so that the block's registers and the parent's registers on the other
side of a port are clocked at the same time on average. The top does the
same for its slices, whose ``clk`` pins it feeds earlier than the spine
registers by the slice's mean.

The mean arrival from each clock pin is listed below at each corner. The
top's figures are those of the sign-off of top run 13 after its repair
stage, read in the functional mode, which gives the mean only; ``make
check-targets`` reads the top's ``core_clk`` registers from 514.4 to 750.6
ps at SS on the same layout (``apb_clk`` 187.4 to 239.5 ps). The slice's
are those that its Liberty view gives as its clock tree path, without
derates or driving cell, with the earliest and latest register.

.. table:: Clock insertion (mean; for the slice also earliest to latest register)

   =========  ========  =======================  =======================  =======================  ===================
   level      clock     SS (ps)                  TT (ps)                  FF (ps)                  run
   =========  ========  =======================  =======================  =======================  ===================
   tfu_top    core_clk  605.9                    463.1                    383.4                    top run 13,
                                                                                                   sign-off
   tfu_top    apb_clk   215.6                    152.8                    118.0                    top run 13,
                                                                                                   sign-off
   tfu_slice  core_clk  242.1 (186.7 to 335.2)   186.5 (143.3 to 262.5)   155.4 (119.0 to 221.6)   slice run 06,
                                                                                                   make
                                                                                                   slice-abstract
   =========  ========  =======================  =======================  =======================  ===================

The top's Liberty view of ``make handoff`` on run 13 reads lower than the
sign-off, with a mean of 570.8 ps at SS, 441.0 ps at TT and 368.1 ps at FF
for ``core_clk`` (147.9 ps, 112.6 ps and 92.7 ps for ``apb_clk``), as it
did on run 07 (534.2 ps against 587.6 ps at SS). The parent should take
the view's ``LEVEL_insertion.txt`` with the database that it comes from. The port registers of ``core_clk`` lie
within 46.6 ps of the mean at SS in ``func`` in run 13, against a limit of
47.2 ps.

4. Port budgets
===============

Each port group has an external delay, the share of the clock period that
the outside of the block may use, counted from the clock edge at the mean
arrival of section 3.2. The same delay applies to the group's inputs and
outputs. The block's SDC assumes that a ``BUFx2_ASAP7_75t_R`` drives every
input and that every output drives 4 fF. The minimum external delay is 0 ps
for every timed port, so the outside must not change an input before the
clock edge at that mean arrival.

.. table:: External delay by mode (maximum; the minimum is 0 ps)

   =================  ====================================  =========  ==============  ==========
   group              ports                                 clock      func, mbist     shift
   =================  ====================================  =========  ==============  ==========
   shader request     ``req_valid``, ``req_data``,          core_clk   380 ps          3.0 ns
                      ``req_ready``
   shader result      ``res_valid``, ``res_data``,          core_clk   420 ps          3.0 ns
                      ``res_ready``
   texture L1         ``l1_*``                              core_clk   470 ps          3.0 ns
   load-return bus    ``lrb_in``, ``lrb_out``               core_clk   500 ps          3.0 ns
   APB                ``apb_*``                             apb_clk    2.5 ns          3.0 ns
   core scan chains   ``scan_in[35:0]``,                    core_clk   see below       3.0 ns
                      ``scan_out[35:0]``
   APB scan chain     ``scan_in[36]``, ``scan_out[36]``     apb_clk    see below       3.0 ns
   test controls      ``scan_en``, ``test_mode``            core_clk   held at 0       3.0 ns
   resets             ``rst_n``, ``presetn``                core_clk   see below       3.0 ns
   =================  ====================================  =========  ==============  ==========

In ``func`` and ``mbist`` the scan ports carry no function, since
``scan_en`` is held at 0. Their paths are bounded by one core period (943 ps)
and have no hold check. Both resets assert asynchronously and are released
through two-flop synchronisers in those modes, so their paths too are only
bounded by 943 ps, without a hold check. In ``shift`` the synchronisers are
bypassed and the tester drives both resets, ``scan_en`` and ``test_mode`` with
the core clock.

Inside the top, every slice port meets a top register across the spine. The
slice's own SDC gives each of its ports 350 ps (3.35 ns in ``shift``) from the
slice's mean arrival, which covers the longest run of about 190 um from the
return register at the spine centre to the far pin of an end slice.

5. Supplies and bumps
=====================

5.1 Bumps
---------

VDD and VSS enter only at bumps on a 50 um pitch over the outline, in a
checkerboard, as below. The sign-off's IR analysis feeds each bump along the
M9 strap of its own net under its pad, every 2 um (``make top-bumps`` writes
the feed points from the floorplan).

.. table:: Bump plan of top run 06

   ===============================  ==============================================
   item                             value
   ===============================  ==============================================
   array                            9 x 9 bumps, 81 in all: 41 VDD and 40 VSS
   bump centres                     x = 28.9 + 50 i um, y = 43.5 + 50 j um,
                                    i and j from 0 to 8
   net of a bump                    VDD where i + j is even (the south-west
                                    bump is VDD), VSS where it is odd
   pad                              16 um square on M9
   feed points in the IR analysis   8 a bump, 328 VDD and 320 VSS
   nominal supply                   0.70 V at TT, 0.63 V at SS
   ===============================  ==============================================

5.2 Grid
--------

The grid of top run 13 is listed below by layer. The slices' own grids end
in their M6 straps, which the top's M7 straps join.

.. table:: Grid of tfu_top in top run 13

   ======  ==============================  ==============================================
   layer   straps                          purpose
   ======  ==============================  ==============================================
   M1, M2  0.018 um rails every 0.54 um    standard cell rows
   M5      0.12 um pairs every 2.7 um      rows to M6 in the spine, the channels and
                                           the edge strips
   M6      one 0.544 um pair in each of    2 um inside each spine edge and in the middle
           four bands                      of the north and south edge strips, so the
                                           512 load-return wires keep the rest of M6
                                           along the spine
   M6      one 0.544 um pair along the     added by the repair stage, joining the
           spine's centre                  spine's centre to M7 (top run 10 on)
   M6      0.288 um pairs every 10.8 um    one piece across each channel and the east
                                           and west edge strips, joining M5 to M7
   M7      0.544 um every 10.8 um          over the whole block, joining the slices' M6,
                                           with one more strap in every 10.8 um over the
                                           40 um of each slice next to the spine
   M8      1.6 um pairs every 5.4 um       upper grid
   M9      2.0 um pairs every 12.5 um,     every fourth pair under a bump column, so
           the two straps 6 um apart       each bump lands on a strap of its own net
   ======  ==============================  ==============================================

5.3 Static IR drop
------------------

The specification's limit is 3% of the supply on each rail at 1.25 times
the peak workload's power, each SRAM counted at 2.0 mW. At the workload's own
power this is 2.4%, shared between the levels, since their drops add: 1.9% for
the top and 0.5% for the slice. The measured drops are listed below.

.. table:: Static IR drop at the peak workload's power

   =========  ====  ================  =========  ======================================  ============
   level      rail  drop              limit      worst place                             run
   =========  ====  ================  =========  ======================================  ============
   tfu_slice  VDD   1.88 mV, 0.269%   0.5%       ``clkbuf_2_3__f_clk_regs``              slice run 06
                                                 (50.9, 41.9 um)
   tfu_slice  VSS   1.85 mV, 0.264%   0.5%       ``clkbuf_2_2__f_clk_regs``              slice run 06
                                                 (47.7, 66.4 um)
   tfu_top    VDD   7.64 mV, 1.09%    1.9%       ``clkbuf_1_0__f_clkbuf_region_6_net``   top run 13
                                                 (99.792, 256.77 um)
   tfu_top    VSS   8.38 mV, 1.20%    1.9%       ``clkbuf_1_0__f_clkbuf_region_6_net``   top run 13
                                                 (99.792, 256.5 um)
   =========  ====  ================  =========  ======================================  ============

The top's figures of run 13 include the slices' current through the top's
grid. The worst drop stands in the spine, at the place in the table, with
the centre band of section 5.2 (run 09, before that band: 1.91% and 1.95%
at the spine's centre). ``make ir-maps`` draws a map of each rail
from the sign-off's per-pin voltages and prints the figures above.

6. Resets
=========

6.1 Reset order and length
--------------------------

Both resets assert asynchronously and release through a two-flop synchroniser
in their own domain. They may be asserted in any order and at any time,
alone or together, and each must stay low for its minimum length, as listed
below from *DIKDIK-TFU interface*, section 6. A reset lasts at least 20 ns,
four ``pclk`` cycles and 21 ``clk`` cycles, counted with both clocks
running. The specification derives the length from the synchronisers and
the reset register to the slices in its section 7.2. Either clock may run
slower than its rated period, and may stop while its domain is idle.
``pclk`` may also stay stopped while ``presetn`` is held low.

.. table:: Resets

   ========  ==========  ==============================================  ==============================================
   reset     minimum     clears                                          while it is low
   ========  ==========  ==============================================  ==============================================
   rst_n     20 ns,      every core register (requests, results, cached  ``req_ready``, ``res_valid`` and
             4 ``pclk``  blocks, credits, descriptors, MBIST status,     ``l1_req_valid`` are 0, ``l1_credit`` and
             and 21      DROPPED) and the register crossing              returns are ignored, and an APB access to a
             ``clk``                                                     core register ends with ``apb_pslverr``
             cycles
   presetn   20 ns,      the APB interface, its pending access and the   an access waits with ``apb_pready`` at 0, and
             4 ``pclk``  register crossing                               a descriptor write not yet applied is
             and 21                                                      cancelled
             ``clk``
             cycles
   ========  ==========  ==============================================  ==============================================

The load-return bus has no reset and keeps its two-cycle latency through both
resets. In ``shift`` the synchronisers are bypassed, so the reset pins act on
their domains directly, and the tester holds both released while it shifts
and captures.

6.2 L1 credits after a core reset
---------------------------------

The block holds no credit after a core reset. The texture L1 must keep these
rules, which *DIKDIK-TFU interface*, sections 3.2 and 3.3, give in full:

- Edge 1 is the first rising edge of ``clk`` at which ``rst_n`` is sampled
  high. The L1 must not set ``l1_credit`` at edges 1 to 4, and the block
  counts every credit from edge 5 on.
- The L1 grants its first credit only after it has delivered every return of
  the requests that it took before the reset.
- Until the block has counted that first credit, it drops every return,
  including one at the same edge, and counts it in DROPPED. Returns at edges
  1 to 4 may be ignored without being counted.
- The block holds at most 16 credits. The L1 must never return more credits
  than the requests that it has taken plus 16.

7. Test access
==============

7.1 Scan
--------

Every flop is a mux-D scan flop. The 37 chains of the block are listed below
with their lengths in the layouts of top run 06 and slice run 06. Chains do
not mix clock domains, and a chain's output is the inverse of its last
register where that register feeds it from an inverting output. The clock
gates pass the clock while ``scan_en`` is 1.

.. table:: Scan chains

   ====================  =================================  ==========  ===========
   scan_in, scan_out     registers                          clock       length
   ====================  =================================  ==========  ===========
   4k to 4k+3            chains 0 to 3 of slice k (k = 0    core_clk    835 to 836
                         to 7)
   32 to 35              core-domain registers of the top   core_clk    1,840
   36                    APB-domain registers of the top    apb_clk     79
   ====================  =================================  ==========  ===========

Shift runs in mode ``shift`` with ``test_mode`` at 1 and both clocks at
10 ns. The longest chain takes 1,840 shift cycles. The flow writes each
level's chain order to ``scan_chains.txt`` beside its results, and ``make
scan-shift`` shifted every chain of the netlists of top run 13 after its
repair stage (78 passed, 0 failed) and slice run 06 (8 passed, 0 failed), in the
``make signoff`` run of release 1.1.

7.2 MBIST
---------

A March C- controller in the top tests all 32 SRAMs in parallel over APB, in
1,280 operations a run. A run keeps MBIST_BUSY at 1 for 1,288 ``clk``
cycles, and is used as listed below.

.. table:: MBIST run over APB

   ======  ==============================================================
   step    access
   ======  ==============================================================
   1       write 1 to CTRL bit 0 (0x004), an access that completes once
           the block has quiesced and the run has started
   2       read STATUS (0x008) until MBIST_DONE (bit 0) is 1, while
           MBIST_BUSY (bit 1) stays 1 as long as the run goes on
   3       read MBIST_FAILED (STATUS bit 2) and FAIL (0x00C), whose bit
           4k+j is SRAM j of slice k
   ======  ==============================================================

``req_ready`` stays 0 from the quiesce until the run ends. A start while a
run is busy completes without effect. The testbench shows a pass and a
planted fault on the final netlists of both levels, in the sign-off gate
simulation of top run 13 after its repair stage.

8. Load-return bus
==================

``lrb_out`` equals ``lrb_in`` as sampled two rising edges of ``clk`` earlier,
when ``scan_en`` was 0 at both edges, through both resets. While ``scan_en``
is 1 the two stages shift as part of chains 32 to 35. The stages are placed
in the spine, the first about 100 um from the west edge and the second about
100 um from the east edge, and the bus keeps 500 ps outside the block at
each end (section 4).

9. Known limits
===============

Both levels are signed off (SIGNOFF PASS) in top run 13 and slice run 06.
The items below are open in the project's own checks or left out of
sign-off.

.. table:: Open items

   ========================================  ==========================================  ==================
   item                                      figure                                      run
   ========================================  ==========================================  ==================
   hold through the slice pins, flat         8.7 ps at FF in every mode against 30 ps,   top run 13,
   timing of both levels                     32.0 ps at SS                               slice run 06
   SRAM views                                ``fakeram7_64x256`` has a typical timing    all runs
                                             view only, carried with a 10% derate, and
                                             no layout, so figures that include it are
                                             estimates
   ========================================  ==========================================  ==================

Flat timing links both levels' netlists with their own parasitics under
the constraints that the top's sign-off applied, and meets setup and hold
in every mode at SS and FF. Hold through the slice pins stays under the
30 ps that DR-7 asks of the top: the paths end at the result FIFO's output
registers, where the slices' ``result_data`` arrives through two gates that
the FIFO's enable path shares, and a delay cell there costs more setup
than that path has. The parent sees no such path, since every one of them
lies inside the block.

The top's setup and hold margins at sign-off are small, setup +2.2 ps at
SS and hold +3.9 ps at FF (top run 13). The slice is signed off on its
own, with setup +1.7 ps at SS and hold +1.1 ps at FF in every mode (slice
run 06).

