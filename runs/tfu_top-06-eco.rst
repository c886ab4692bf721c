.. ===========================================================================
.. tfu_top-06-eco.rst : repair stage on the routed top of run 06
.. ===========================================================================

=============================================
tfu_top run 06: repair stage after routing
=============================================

1. Run
======

The repair stage (``make top-eco``, variant ``eco``) starts from the routed
base layout of run 06 and its extraction. Each repair is a session in one
mode, and a route step routes only the nets that the repairs changed and
holds every other wire. Slack figures below are the stage's own reads on
its extraction, one mode a session, which matched sign-off on the base
layout (setup -66.6 ps, hold -28.6 ps at SS in the functional mode).

2. First attempt: the resizer's hold repair
===========================================

The first version of the stage (commit ``c89b789``) repaired slew and setup
at SS on the base extraction, and then hold with ``repair_timing -hold``
at FF with SS loaded, in func and in shift, in three routed rounds
(6 threads, 07:03 to 09:56, detailed routes of 31, 31 and 48 min). Its
final reads:

.. code-block:: text

   ECO before         func  slow setup   -66.6 ps (225)  hold   -28.6 ps (133)
   ECO after slew setup func  slow setup     1.1 ps (0)  hold   -37.2 ps (136)
   ECO before         func  slow setup   -62.0 ps (19)   hold   -22.6 ps (131)
   ECO after hold     func  slow setup   -62.0 ps (221)  hold    14.6 ps (0)
   ECO before         func  slow setup  -198.6 ps (189)  hold   -22.5 ps (1)
   ECO final          func  slow setup  -212.4 ps (191)  hold    15.5 ps (0)
   ECO final          func  fast setup   112.3 ps (0)    hold     5.5 ps (0)
   ECO final          shift slow setup   813.0 ps (0)    hold    15.5 ps (0)
   ECO final          shift fast setup   871.4 ps (0)    hold     5.5 ps (0)

Hold met in both modes, but setup at SS fell from -62.0 to -212.4 ps once
the 2,174 delay cells of the second round were routed, and 20 pins
stayed over the slew limit (worst 352.8 ps). The worst path shows why:

.. code-block:: text

   lrb_in[505] (in)                                          28.1  1172.6
   hold29875/Y (HB4xp67_ASAP7_75t_R)    6.8 fF  165.4 slew  166.5  1339.1
   hold27851/Y (HB4xp67_ASAP7_75t_R)   11.6 fF  272.7 slew  256.2  1595.3
   input659/Y (BUFx2_ASAP7_75t_L)                            55.0  1650.4
   slack (VIOLATED)                                                -212.4

The resizer puts its delay cells at the driver end of a net. On the
port nets, which run from the pin to an input buffer by the registers,
the weak HB cell then drives the long wire, and on a shared net every load
gets the delay. Before routing, the new nets had no wires and the repair
read them as short.

A count of the windows on the first round's extraction (all 976 endpoints
within 10 ps of a hold miss in the functional mode) found none whose setup
slack at SS is short of 2.2 times the delay that its hold needs at FF. The
``res_ready`` conflict that the run 06 record expected is not there: a
delay cell in front of the one pin that misses fits every endpoint.

3. Second attempt: delay cells at the failing pins
==================================================

The stage now puts each delay cell in front of the one pin that misses,
beside it (``eco_hold.tcl``), and keeps it only while that pin keeps 10 ps
of setup at SS and gains hold; otherwise the cell is taken out again and
a smaller one is tried. In shift only scan, reset and set pins are
touched, since the functional data pins are not timed for setup there.
Clock leaves with more than 75 ps of slew at SS get a buffer at the
centroid of their loads and repeaters every 50 um back to the driver
(``eco_clock.tcl``), which is the fix for the clock pin slew of the base
layout. Setup is repaired with a 10 ps margin in every round, and slew with
a 20 % margin. On the first round's extraction a trial of the hold step
placed 30 cells in 4.7 s, each within 0.5 um of its pin.

Its first round (commit ``cbfc327``) read, before and after routing:

.. code-block:: text

   ECO before         func  slow setup   -66.6 ps (225)  hold   -28.6 ps (133)
   ECO after clock slew setup func  slow setup    10.7 ps (0)  hold   -37.2 ps (139)
   ECO delay cells at loads: 1858         (func, 2 left under the margin)
   ECO delay cells at loads: 65           (shift)
   ECO detailed route: 3063 s
   ECO before         func  slow setup  -147.8 ps (234)  hold   -35.1 ps (11)

After the route hold missed on 11 endpoints only (-35.1 ps at SS), but
setup fell much further than the step had read: the worst endpoints were the block return into slices 4 and 0
(``return_data[75]``, -147.8 ps), ``l1_req_addr`` and the first stage of
the load-return bus. The session reads the extraction for every net and,
with no parasitic source set, reads each net that a repair changes as
bare pins. The setup repair's new buffers on the return nets, and any
delay cell in front of a pin at the end of a long wire, were therefore
timed without their wires. On ``u_load_return.first_stage[258]`` an HB
cell in front of the pin gained no hold for this reason and was taken
out again; with the placement estimate as the source for changed nets,
the same cell reads +67.9 ps of hold at FF and +53.0 ps of setup at SS.
The attempt was stopped in its second round.

4. Third attempt: estimated changed nets
========================================

The stage now sets the placement estimate as the parasitic source of
every net that a repair changes (``est::set_parasitics_src placement``),
while all other nets keep the extraction. With the incremental global
route active as well, ``repair_timing`` stopped at once with GRT-0703 (no
route segment at a pin position), both with the source set before and
after ``global_route -start_incremental``, and with the global-route
estimate as the source it stopped with RSZ-0074. A trial without the
incremental route during the repairs ran through (setup repair to
+10.0 ps, 82 delay cells), so the incremental route now starts after
legalisation and each changed net is connected again for it to take
(commit ``54e2f9d``). Nets whose pins changed without a changed cell on
them, as when a buffer is taken out, are now found by comparing every
net's pins before and after, and routed again too; before, such a net
kept its old wires.

The stage was started from the base layout at 12:57 (6 threads, two
rounds). Its first round read, on the base extraction with the changed
nets estimated:

.. code-block:: text

   ECO before         func  slow setup   -66.6 ps (225)  hold   -28.6 ps (133)
   ECO after clock slew setup func  slow setup    10.0 ps (0)  hold   -43.4 ps (148)
   ECO before         func  fast setup   191.6 ps (0)    hold   -26.3 ps (361)
   ECO delay cells at loads: 1866         (func, 1 left under the margin)
   ECO after hold     func  fast setup   191.6 ps (0)    hold     6.8 ps (0)
   ECO after hold     func  slow setup     5.5 ps (0)    hold    16.9 ps (0)
   ECO delay cells at loads: 48           (shift)
   ECO after hold     shift fast setup   871.4 ps (0)    hold     3.8 ps (0)

The round added 330 buffers (222 of them BUFx16f on the block return and
53 BUFx12f clock buffers on 23 leaves) and 1,914 delay cells, and gave
7,542 nets to the route. Its detailed route did not converge: 8,301
violations after the first pass, 4 to 16 from the 7th iteration on, and 5
when it ended after all 64 iterations (2 h 13 min, the late iterations up
to 20 minutes each). The route step's own check then stopped the stage:

.. code-block:: text

   ECO detailed route: 7984 s
   Error: eco_route.tcl, 106 2244 nets are not routed: net27861 net27843 hold_6_eco_1_func_net_127862 ...

Of the 7,530 nets that the repairs left without wires, 2,244 had no
guides, so the router never drew them. Connecting a changed net's pin
again after ``global_route -start_incremental`` did not hand every
changed net to the incremental global route, new nets from the hold step
among them. The stage has no routed figures, and its layout was not
signed off.

On that same database, the incremental global route with each unguided
net connected again still left all 2,244 without guides, while a global
route of the whole top with the flow's routing layers gave every net
guides in 14 s. The repair step now ends with such a global route, and
the route step stops before routing when any net has neither wires nor
guides; run on the database above, it stopped at once:

.. code-block:: text

   ECO nets held: 35793 (7 s)
   Error: eco_route.tcl, 73 2244 nets have neither wires nor guides: net27861 net27843 ...

With those guides the same round was routed again by hand from its
database (the whole-top global route, then ``eco_route.tcl`` on 12
threads): 6,837 violations after the first pass and 0 after 1,418 s. The
stage's reports on that extraction, one mode and corner a session:

.. code-block:: text

   ECO final          func  slow setup   -91.6 ps (62)   hold   -45.7 ps (13)
   ECO final          func  fast setup   151.7 ps (0)    hold   -97.4 ps (160)
   ECO final          shift slow setup   813.2 ps (0)    hold   -45.7 ps (25)
   ECO final          shift fast setup   871.5 ps (0)    hold   -97.4 ps (194)

The hold misses sit behind the clock leaves that the round buffered: the
clock of ``u_address.line_base[16]`` now passes two of the new leaf
buffers and then ``clkbuf_crossing_0``, which takes 108.0 ps at FF, so its
registers are clocked about 100 ps later than the step had read, and
``u_engine.g_map[*]`` launches through two more. The setup misses are the
block return into slices 4 and 0 (``return_data[75]``, -91.6 ps), whose
new BUFx16f stages read about 100 ps better on the placement estimate
than once routed. Buffering clock leaves after routing moves clock
arrivals by more than the hold margin, so the clock pin slew belongs in
the tree step (``clock_crossings.tcl``) of the next build, and setup
repair on long nets after routing needs a better estimate than placement
gives. The stage as committed (two rounds) has not been run end to end
with these changes.

A second copy of the stage ran beside it with margins for the slice
boundary applied during the repairs only: the platform's 320 ps slew limit
at the slice pins, 20 ps more setup uncertainty at the slices' clock pins
and an early derate of 0.80 through the slices, standing in for what the
slice's timing view leaves out (section 6). Its first round added 1,566
buffers, most of them BUFx16f and BUFx12f on the nets into the slice pins,
and 3,377 delay cells, and it was
stopped in its first detailed route (89 violations at the 8th iteration)
to leave memory and cores to the other. Those margins are not in the
repository, since the view step now gives the top what they stood in for.

5. Status of the repair stage
=============================

.. table:: Attempts on run 06, functional mode at SS unless noted

   =========================  ===================  ===================  ==============================
   attempt                    setup, own read      hold, own read       outcome
   =========================  ===================  ===================  ==============================
   base layout (sign-off)     -66.6 ps (225)       -46.7 ps FF shift    SIGNOFF FAIL, 22 passed
   1: resizer hold repair     -212.4 ps (191)      +5.5 ps FF           three rounds, routed
   2: delay cells at pins     -147.8 ps (234)      -35.1 ps (11)        stopped after its first route
   3: changed nets estimated  +5.5 ps, estimate    +3.8 ps FF,          first route: 5 markers, 2,244
                                                   estimate             nets left unrouted
   3, guides from a global    -91.6 ps (62)        -97.4 ps FF (160)    routed by hand, 0 markers in
   route of the whole top                                               24 min on 12 threads
   =========================  ===================  ===================  ==============================

None of the repaired layouts has been signed off, so the sign-off rows in
``signoff/pending`` still give the base layout's figures. The next steps
are the clock pin slew in the tree step instead of the repair stage, a
setup estimate for long changed nets that holds once routed, and an end to
the detailed route well before 64 iterations when markers stay. The margins at
the slice boundary belong in the slice's timing view instead (section 6).

6. Flat timing and the slice's timing view
==========================================

``make flat-timing`` on the base layout of run 06 read -142.6 ps of setup
at SS on the block return into slice 4 (``u_return.return_data[113]`` to
``u_return_buffer.return_data_q[113]``), where the top alone on the
slice's timing view reads -50.9 ps on the same extraction (-27.8 ps was
the global-route estimate). The path was taken apart in both sessions:

.. table:: Flat against the top's view, worst return path, SS

   ===============================================================  =========
   part                                                             ps
   ===============================================================  =========
   top wires, global-route estimate to extraction (in both)         23.1
   459 ps of slew at the slice pin, seen by the slice's first cell  78.6
   0.95/1.05 derate on the data path inside the slice               8.6
   derate on the capture clock inside, less clock slew at the pin   4.5
   total, global route to flat                                      114.8
   ===============================================================  =========

The slice's timing view holds its 518 setup and hold checks as single
values, written at zero input slew and without derate, and its input
pins have no slew limit, so neither the top's slew check nor its repair
sees the 385 to 459 ps edges that the top drives into the far slices.
The view's clock-to-output arcs also carry the latest path only, so slice
outputs reach the top about 10 ps earlier at FF than the view says
(``u_slice_1/idle`` to ``u_engine.idle[1]``: -10.2 ps flat, -0.6 ps in the
view, against the 30 ps margin of DR-7). Flat hold at FF (-26.1 ps) is the
top's own miss on ``u_address.line_base[19]`` behind the split clock leaf.
``flat_timing.tcl`` printed the boundary hold but never judged it; it now
fails under 30 ps and when no boundary figure is found, and was seen to
fail on run 06 (``FAIL func  FF boundary hold -10.2 ps, under the 30 ps
margin``).

The view step (``flow/tfu_slice/abstract.tcl``) now writes each check as
a derated table over data and clock slew and gives the fast view the
earliest clock-to-output. On the base layout of run 06 the top alone on
views written this way reads within 3 ps of flat:

.. table:: Top alone on the old and new slice views against flat, run 06 base layout

   ============================================  ==========  ==========  ======
   path                                          old view    new view    flat
   ============================================  ==========  ==========  ======
   SS setup, ``u_slice_4/return_data[113]``      -50.9       -139.9      -142.6
   SS setup, ``u_slice_4/return_data[91]``       -54.5       -133.5      -136.2
   FF hold, ``u_slice_1/idle`` to ``idle[1]``    -0.6        -9.5        -10.2
   FF hold, ``result[42]``                       +3.8        -6.6        -7.7
   FF hold into slice inputs                     +40.2       +31.4       +31.5
   SS hold from slice outputs                    +20.7       +20.7       -0.7
   ============================================  ==========  ==========  ======

These figures were taken with an input slew limit of 80 ps on the views,
under which the top's slew check saw 1,999 slice input pins (673 over
320 ps, worst 1,098.9 ps at ``u_slice_5/sample_data[16]``). The limit in the
committed view step is the platform's 320 ps, since the tables already time the cost
of a slower edge; that value was not measured. SS hold from slice outputs
stays about 21 ps optimistic, since the slow view holds the late arc
only. The view step is in the slice's abstract key, so the next build
rewrites the views and rebuilds the top from synthesis; that build was not
run, and mbist, shift and TT were not compared with flat.
