.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

=====================
DIKDIK-TFU flow runs
=====================

1. Runs
=======

Each flow run that decided something is listed below, with the stage that
it reached. Setup figures are at SS with 5% derates and 28 ps uncertainty in
mode func, and hold figures at FF. Figures before routing come from
placement or global-route parasitic estimates. A record of each run stands
beside this table where one was written. A dash means that the run did not
measure the figure.

.. table:: Flow runs

   ===================  =========  ============  ==========  ===========  =========  ========  =====  ==========
   run                  level      stage         WNS (ps)    TNS (ps)     hold (ps)  overflow  DRC    cells um2
   ===================  =========  ============  ==========  ===========  =========  ========  =====  ==========
   slice place-1        tfu_slice  placement     -140.6      -47,035      -          -         -      -
   slice place-2        tfu_slice  placement     -9.9        -62          -          -         -      -
   slice place-3        tfu_slice  placement     -3.7        -16.2        -0.4       0         -      -
   place-c5005a6b       tfu_slice  placement     -5.7        -15.8        -0.5       0         -      5,234.7
   place-d3fd3937       tfu_slice  placement     -26.2       -99.6        -0.5       0         -      5,251.8
   cts-05cc5b48         tfu_slice  clock tree    +0.2        0            +3.6       -         -      5,745.5
   grt-57e1d24f         tfu_slice  global route  -6.2        -21.0        +8.1       0         -      -
   final-069a9ffc       tfu_slice  GDS           +0.1        0            -7.3       -         2      5,775.0
   sign-off 2           tfu_slice  sign-off      +0.08       0            +0.66      -         2      5,775.0
   close-16             tfu_slice  global route  -24.4       -            -          0         -      -
   top place-1          tfu_top    placement     -1,028      -            -          -         -      -
   top place-4          tfu_top    placement     -358        -            -          -         -      -
   top place-5          tfu_top    placement     -217.5      -79,100      -          0         -      -
   top run 01           tfu_top    placement     -110.3      -5,000       -          0         -      4,610
   top run 02           tfu_top    placement     -27.5       -51          +1.1       0         -      4,765
   top run 03           tfu_top    placement     -32.9       -69          +3.3       -         -      4,765
   final-16             tfu_slice  GDS           -15.4       -33.2        -3.6       0         0      5,245.8
   eco-16               tfu_slice  ECO           +1.7        0            +1.1       -         0      5,245.8
   sign-off 3           tfu_slice  sign-off      +1.7        0            +1.1       -         0      5,245.8
   top run 04           tfu_top    placement     -140.8      -            -          -         -      -
   top run 04           tfu_top    clock tree    -116.1      -            -0.7       -         -      -
   top run 04           tfu_top    global route  -101.0      -19,840      -70.6      1,597     -      -
   top run 04           tfu_top    sign-off      -281.3      -42,130      -142.4     -         123    -
   top run 05           tfu_top    placement     -140.4      -31,563      -          -         -      -
   top run 05           tfu_top    clock tree    -140.7      -            0.0        -         -      -
   top run 05           tfu_top    global route  -86.1       -24,387      -5.1       0         -      -
   sign-off 4           tfu_slice  sign-off      +1.7        0            +1.1       -         0      5,245.8
   top run 05           tfu_top    sign-off      -114.3      -11,900      -53.1      -         0      5,120.5
   top run 05 eco       tfu_top    sign-off      -121.5      -12,300      -32.4      -         0      -
   top run 05 eco 2     tfu_top    sign-off      -119.4      -17,820      +5.0       -         -      -
   top run 06           tfu_top    placement     -141.0      -8,344       -          -         -      -
   top run 06           tfu_top    clock tree    -177.3      -            -1.9       -         -      -
   top run 06           tfu_top    global route  -77.7       -9,982       -13.4      0         -      -
   top run 06           tfu_top    sign-off      -66.6       -7,299       -46.7      -         0      -
   top run 06 eco 1     tfu_top    ECO           -212.4      -            +5.5       -         -      -
   top run 06 eco 2     tfu_top    ECO           -147.8      -            -35.1      -         -      -
   top run 06 eco 3     tfu_top    ECO           +5.5        -            +3.8       -         5      -
   top run 06 eco 3b    tfu_top    ECO           -91.6       -            -97.4      -         0      -
   release bars         tfu_slice  sign-off      +1.7        0            +1.1       -         0      5,245.8
   top run 07 try 1     tfu_top    global route  -125.3      -            -37.8      0         -      -
   top run 07           tfu_top    placement     -140.7      -8,298       -          -         -      -
   top run 07           tfu_top    clock tree    -84.3       -            -0.2       -         -      -
   top run 07           tfu_top    global route  -32.0       -408         -7.1       0         -      -
   top run 07           tfu_top    route         -126.5      -            -          -         0      -
   top run 07 eco       tfu_top    ECO           -77.9       -            -55.2      -         0      -
   top run 07           tfu_top    sign-off      -77.9       -1,588       -55.2      -         1,437  6,696.7
   top run 08           tfu_top    placement     -144.4      -8,357       -          -         -      -
   top run 08           tfu_top    clock tree    -155.7      -            -0.3       -         -      -
   top run 08           tfu_top    global route  +4.6        0            -18.0      0         -      -
   top run 08           tfu_top    route         -62.0       -            -          -         0      -
   top run 08 eco       tfu_top    ECO           -169.9      -            -1.9       -         0      -
   top run 08           tfu_top    sign-off      -169.9      -678         -1.9       -         0      6,591.3
   top run 09 try 1     tfu_top    global route  -11.2       -37.8        -14.1      0         -      -
   top run 09           tfu_top    placement     -144.3      -8,328       -          -         -      -
   top run 09           tfu_top    clock tree    -157.8      -            -0.3       -         -      -
   top run 09           tfu_top    global route  +6.1        0            -13.7      0         -      -
   top run 09           tfu_top    route         -39.9       -            -          -         0      -
   top run 09 eco       tfu_top    ECO           -128.0      -            -10.1      -         0      -
   top run 09           tfu_top    sign-off      -128.0      -691         -10.1      -         0      6,565.9
   top run 10 eco       tfu_top    ECO           -17.9       -            -19.4      -         0      -
   top run 10           tfu_top    sign-off      -17.9       -22          -19.4      -         0      6,569.5
   top run 11 eco       tfu_top    ECO           -19.3       -            -3.2       -         0      -
   top run 11           tfu_top    sign-off      -19.3       -174         -3.2       -         0      6,633.1
   top run 12 eco       tfu_top    ECO           +5.9        0            +1.3       -         0      -
   top run 12           tfu_top    sign-off      +5.9        0            +1.3       -         0      6,633.1
   top run 13 eco       tfu_top    ECO           +2.2        0            +3.9       -         0      -
   top run 13           tfu_top    sign-off      +2.2        0            +3.9       -         0      6,682.0
   slice run 15         tfu_slice  sign-off      +1.7        0            +1.1       -         0      5,245.8
   top run 15           tfu_top    placement     -144.3      -8,328       -          -         -      -
   top run 15           tfu_top    clock tree    -157.8      -            -0.3       -         -      -
   top run 15           tfu_top    global route  +6.1        -            -13.7      0         -      -
   top run 15           tfu_top    route         -39.9       -            -          -         0      -
   slice run 16         tfu_slice  sign-off      +1.7        0            +1.1       -         0      5,245.8
   top run 16           tfu_top    placement     -144.3      -8,328       -          -         -      -
   top run 16           tfu_top    clock tree    -157.8      -            -0.3       -         -      -
   top run 16           tfu_top    global route  +6.1        -            -13.7      0         -      -
   top run 16           tfu_top    route         -39.9       -            -          -         0      -
   top run 16 eco       tfu_top    ECO           +2.2        0            +3.9       -         0      -
   top run 16           tfu_top    sign-off      +2.2        0            +3.9       -         0      6,682.0
   ===================  =========  ============  ==========  ===========  =========  ========  =====  ==========

The slice's first three placement runs and the top's runs 1, 4 and 5 were
made before the records were kept, and their figures come from the run
summaries in the build folder. Slice run ``place-d3fd3937`` is the
placement that the clock tree was built on, after the SRAM enable change.
Its worst paths were closed by the repair after the tree. The flow's own
report of the routed slice (``final-069a9ffc``) shows a 7.3 ps hold miss at
FF on two endpoints, which the sign-off, with its own extraction, measures
as +0.66 ps. The top's runs 01 to 03 are on the slice's placed views (run
01) and its final views (runs 02 and 03). The DRC column counts router
markers; the KLayout deck found none beyond those stock blocks also have.

Runs ``final-16`` to ``sign-off 3`` are the second build of run
``close-16`` taken to GDS, through the threshold-swap ECO and the sign-off
(record 06). Top run 04 is the first top on the 16-entry slice's views
with the clock trunk to the slices (record 04). Its TNS at global route is
in the functional mode, and its overflow is that of six nets which cross a
slice where no horizontal layer is free.

Run ``close-16`` is the first build at 16 tag entries (a smaller slice,
102.2 x 203.6 um), with the clock fix of record 05. It was stopped in
detailed routing, so no routed or signed-off slice at 16 entries exists
yet.

Top run 05 (record 05) clocks the port registers in regions and keeps
nets off the slice crossings. It was built twice: the first build was
stopped by the loss of its machine before detailed routing, and ``make
signoff`` then rebuilt both levels from the committed files, the slice
as ``sign-off 4`` (the same figures as ``sign-off 3``) and the top to
the same placement, tree and global route. Its global-route figures are
after the hold repair there; its sign-off TNS is that of the functional
mode at SS, and its DRC column counts router markers (the KLayout deck
found none on its 451 windows outside the rules that stock blocks also
break).

Run ``top run 05 eco`` is the repair after routing of record 05
(``make top-eco``), judged by an ``--only`` sign-off without drc; its DRC
column counts router markers.

Run ``top run 05 eco 2`` is the repair stage of record 05 section 10, which
``make signoff`` now judges, read by ``signoff --only timing``. Its TNS is
that of the register endpoints, and its DRC was not checked.

Top run 06 (record 06) adds the result port stage, the grid in the
channels, clock regions corrected on the global routes and the LVT tap.
Its clock-tree WNS in the functional mode is that of a scan input into
the first register of a chain, which the repair at global route then
buffered. Its sign-off row is that of the base layout before the repair
stage, with the TNS of the functional mode at SS; the DRC column counts
router markers.

Runs ``top run 06 eco 1`` to ``eco 3`` are the three attempts of the
repair stage on run 06's base layout (record ``tfu_top-06-eco.rst``),
read by the stage itself at SS in the functional mode (hold at FF for
attempts 1 and 3, at SS for attempt 2).
Attempt 1 is its routed result after three rounds, attempt 2 its first
round once routed, and attempt 3 the estimate of its first round, whose
detailed route ended with 5 markers and left 2,244 nets without guides
unrouted; ``eco 3b`` is that round routed again by hand with guides from a
global route of the whole top, read by the stage's reports. Run ``release bars`` is the slice of record 06
judged with ``--release``.

Top run 07 (record 07) is the top rebuilt on the slice's new timing views
by one ``make signoff``. Its first try was stopped in detailed routing
after global route read -125.3 ps on the block return. The run's own
global route repaired setup in the functional mode. Its route row is the
routed base layout as the repair stage read it (setup at SS; its hold
column is left out, since that read was at SS). Its ECO and sign-off rows
are the repair stage's layout. The sign-off TNS is that of the functional
mode at SS, and its DRC column counts the markers of the routing check
(the deck found 1,014 in its 451 windows).

Top run 08 (record 08) places the block return registers in the spine and
runs the clock-leaf repair on the global routes. Its rows read as run
07's; the global route row's hold is that of the flow's own SDC. Its
repair stage is one round that routes the whole top again, and the
sign-off's DRC column counts the routing check's markers (the deck found
none in its 451 windows either).

Top run 09 (record 09) keeps each L1 return input run in the channel
between slices 1 and 2 with repeaters of its own, and widens the repair
stage's hold margins at input ports and on branches of the path. Its rows
read as run 08's. Its first try, with the second repeater in the spine
under each pin, was stopped 25 minutes into detailed routing; its global
route row is the stage's own read.

Top run 10 (record 10) repeats only run 09's repair stage, on run 09's
routed base layout: its sessions read the nets that earlier sessions
changed on the placement estimate, delay cells keep an allowance for the
estimate's error, and the stage adds an M6 band pair along the spine's
centre.

Top run 11 (record 11) repeats that repair stage with 50 ps of hold
margin at the input ports and a repeater halfway down each L1 return run
whose register's edge is over 200 ps.

Top run 12 (record 12) adds threshold-voltage swaps, which keep every
wire, at the end of the repair stage, and takes run 11's repaired layout
through them.

Top run 13 (record 13) repeats the repair stage on run 09's routed base
layout with repeaters on long nets with one load ahead of its route of
the whole top, ends it with the swaps, and is the first whose sign-off
passes. Its sign-off row is that of the ``make signoff`` run of release
1.1.

Run 15 (record 15) rebuilds release 1.1 by one ``make signoff`` from an
empty build folder. Its rows stop where the record does, in the top's
repair stage: its routed base layout gives run 09's figures (the route
row is the repair stage's first read, as for run 09), and its placed and
routed top pass every item of the floorplan and scan targets.

Run 16 (record 16) starts that rebuild again from an empty build folder,
after run 15's was lost. Its rows give the figures of runs 09 and 13: both
levels sign off with release 1.1's figures, its final layouts pass every
item of the targets (24 passed, IR sum 1.36% and 1.46%), and flat timing
misses only the boundary hold margin (8.7 ps at FF), as run 13 does.
