.. ===========================================================================
.. tfu_top-06-route.rst : result port, channel grid, clock regions on routes
.. ===========================================================================

=====================================================================
tfu_top run 06: result port, channel grid and clock regions on routes
=====================================================================

1. Run
======

Run 06 takes the top from synthesis again on the slice views of run 06 of
the slice, with the changes that the causes of run 05 called for. It was
built in a build folder of its own with ``make top-final`` on 4 threads up
to global route and 12 in detailed routing. The slice was not rebuilt.

.. table:: Changes against run 05

   ======================  ===========================================================
   class                   change
   ======================  ===========================================================
   result interface        result port stage at the south edge (skid buffer,
                           ``res_ready`` registered), its 770 registers placed above
                           their pins (``result_port_place.tcl``)
   power grid              M6 pieces at the M7 pitch in every channel and edge
                           strip, M5 straps every 2.7 um, M8 every 5.4 um, M9 pairs
                           every 12.5 um (specification section 10)
   clock layers            clock nets routed on M4 to M7 and estimated there, trunk
                           and branch nets at double spacing
   clock regions           every register of the north and south edge strips joins
                           the regions, the south-west region gets a branch of its
                           own, the reset synchronisers count as port registers, the
                           result lanes are clocked 60 ps late at SS
   global route            regions measured and corrected on the global routes,
                           clock nets kept off runs across a slice
   well taps               the top places the slice's LVT tap master
   ======================  ===========================================================

2. Synthesis and placement
==========================

The top synthesised to 23,962 cells outside the slices (Yosys's count
with the kept result lanes, less the eight slice instances), 3,288 more
than run 05's 20,674 by the same count, which is about the result port
stage. Placement repeats run 05's
(760,043 um of half-perimeter wire), since neither the grid nor the tap
master moves a cell. At placement the functional mode reads -141.0 ps, on
the APB register crossing paths that the tree's clocks then settle, and
the result interface no longer fails:

.. code-block:: text

   res_data[45] (output)                 495.0  184.3  310.7 (MET)
   res_valid (output)                    495.0  429.7   65.3 (MET)
   u_result_port.res_data[99]$_DFFE_PP_/D  872.7  802.7   70.0 (MET)   from res_ready

The static drop of the placed database with the new grid
(``make top-ir-placed``, bump feed points, the cell power of run 05's
sign-off, 24.85 mW for each slice) is 0.95% on VDD and 1.04% on VSS,
against 3.76% and 3.74% for the same placement on run 05's grid. The tree
and repair buffers are not placed yet, so the figure is low: run 05's
routed cells on this grid read 1.51% and 1.55% (limit 1.9%).

3. Clock tree
=============

66 regions hold 2,935 register clock pins: 52 regions of port and edge
strip registers, 395 of them behind clock gates, and 14 late regions of
the result lanes. The regions came within 21.0 ps of their targets on
placement estimates after four rounds:

.. code-block:: text

   Regions (tree, placement estimate): worst offset 43.9 ps
   Regions (tree, corrected): worst offset 21.0 ps
   Port registers of core_clk: 2492, at most 22.4 / 24.4 ps off the mean of 685.1 / 381.2 ps (SS / FF)
   Inserted 8042 hold buffers.

Putting the edge strips' registers into regions took the 384 skid
registers of the result port from 70 ps after the mean (up to 150 ps) to
their target. Clocking the lanes late took the slices' ``result_valid``
into the lanes' load enables from -54.7 ps to -7.9 ps after the tree.

4. Global route
===============

The first global route of this run left three clock nets across slices
(533 overflowing cells on M6): a leaf that the tree builder had clustered
on both sides of a slice column, a delay buffer's net that joined the west
and middle channels, and a region moved to a tap beyond a slice. Every
pair of pins of a clock net is now checked, and a buffer is moved or a
leaf split (``clock_crossings.tcl``). The next global route had no
overflow. The regions read 46.0 ps off on the global routes and 21.8 ps
after two rounds of correction:

.. table:: Global route

   ===============================  ===========  ===========
   figure                           run 05       run 06
   ===============================  ===========  ===========
   overflow                         0            0
   regions, worst offset            108.4 ps     21.8 ps
   setup, func (ps)                 -86.1        -77.7
   TNS, func (ps)                   -24,387      -9,982
   hold (ps)                        -5.1         -13.4
   ===============================  ===========  ===========

At global route the functional mode fails on 212 endpoints, 210 of them
``res_ready`` into the result port registers (-77.7 ps): a hold buffer
that the repair after the tree put on the shared ``res_ready`` net
(95 ps at SS) and two weak placement buffers of 90 ps each, where the
same endpoints have 35 ps of hold to spare. The other two are return data
into the slices (-27.8 ps). The hold of -13.4 ps follows the regions'
corrections, which come after the hold repair.

5. Detailed route
=================

Detailed routing took 1 h 34 min on 12 threads (run 05: 1 h 08 min) and
ended with no violation. Its first pass left 15,216 violations after
19.5 min (run 05: 10,485 after 13.4 min), and the second went at about a
third of run 05's speed. The denser M5 straps double the via stacks from
M2 to M5 in every row, and there are 8,042 hold buffers from the tree
step, which are the likely causes.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15216.   (pass 0)
   [INFO DRT-0199]   Number of violations = 2461.    (pass 1)
   [INFO DRT-0199]   Number of violations = 1409.    (pass 2)
   [INFO DRT-0199]   Number of violations = 78.      (pass 3)
   [INFO DRT-0199]   Number of violations = 0.

On the flow's extraction of the routed top the regions stay within
25.7 ps of their targets, and no port register is more than 27.4 ps at SS
or 20.0 ps at FF off the mean arrival (run 05: 144.5 ps at sign-off). The
estimate at global route and the routed wires now agree within a few ps.

6. Sign-off of the base layout
==============================

``signoff run signoff/tfu_top.toml -j 8 --record`` ran on the base layout
(``-D variant=base`` before the repair stage became what the configuration
judges), from a worktree without the specification's lock, so ``lock``
reads N/A. The slice's sign-off was run again beside it on this commit's
testbench. Items that changed against run 05:

.. table:: Top sign-off, run 05 against run 06 (base layout)

   =======================  ===================================  ===================================
   item                     run 05                               run 06
   =======================  ===================================  ===================================
   output setup, SS         -111.4 ps (105 endpoints)            met
   setup, SS                -114.3 ps, line_base to l1_req_addr  -66.6 ps, res_ready to the result
                                                                 port (225 endpoints)
   hold                     -53.1 ps at FF                       -46.7 ps at FF in shift, -28.6 ps
                                                                 at SS in func
   removal, shift           -5.7 ps at FF                        -13.8 ps at FF, -5.9 ps at TT
   port register skew       144.5 ps at SS (limit 47.2 ps)       met
   clock pin slew, TT       met                                  152.6 ps on 52 pins (limit 60 ps)
   slew, SS                 173 pins, worst 517.7 ps             183 pins, worst 551.1 ps
   IR drop, VDD / VSS       16.5% / 16.6% (limit 1.9%)           1.42% / 1.41%
   LVS wells                2,984 n-wells without a tap          met
   =======================  ===================================  ===================================

The slice's sign-off was being run again at the same time, and its folder
was empty when the top's ``power`` and ``levels`` items ran. ``levels``
therefore failed ("no run of its own has judged this GDS"), and the top's
power (27.5 mW) counts only its own cells, since the slice's power comes
from its own run. The IR figures of this run leave out the slices' current
through the top's grid. The drop estimate with the slices at 24.85 mW each
is 1.51% and 1.55% on run 05's routed cells with this grid (specification
section 10.5), under the limit, but the sign-off must judge it again with
the slice's report in place. The slice's run ended in SIGNOFF PASS (28
checks) on this commit's testbench.

The IR maps of this run are ``runs/tfu_top_ir_VDD.png`` and
``runs/tfu_top_ir_VSS.png``. The worst drop stands in the spine beside the
first load-return stage, at 75% of the limit; the channels and edge
strips, which dropped 16.5% in run 05, are below 0.5%.

The clock pin slew is new: the leaf that ``clock_crossings.tcl`` split
drives its registers in the west channel from a buffer in the spine, 80 to
90 um away. The removal miss is on the crossing reset's synchronisers,
which are clocked 59 ps after the port budgets' reference register at FF
while in shift mode ``presetn`` reaches their reset pins through one gate.

7. Repair stage
===============

The repair stage after routing (``make top-eco``, scripts
``flow/tfu_top/eco_*.tcl``) now repairs setup at SS beside slew on the
first extraction, then hold at FF in func and in shift with SS loaded,
routing only the changed nets after each step. On run 06 its setup repair
took the functional mode from -66.6 ps (225 endpoints, as sign-off) to
+1.1 ps in 14 s on its own extraction. After the route of those changes
it read -62.0 ps on 19 endpoints, and its hold repair in the functional
mode then put delay cells back on the ``res_ready`` paths (hold +0.6 ps at
FF, setup -62.0 ps on 221 endpoints at SS):

.. code-block:: text

   ECO before         func  slow setup   -66.6 ps (225)  hold   -28.6 ps (133)
   ECO after slew setup func  slow setup     1.1 ps (0)  hold   -37.2 ps (136)
   ECO before         func  slow setup   -62.0 ps (19)   hold   -22.6 ps (131)
   ECO after hold     func  fast setup   188.3 ps (0)    hold     0.6 ps (0)
   ECO after hold     func  slow setup   -62.0 ps (221)  hold    14.6 ps (0)

This record first read that as a conflict between the setup and hold
budgets of ``res_ready``. A count of every endpoint's window found none,
and the cause is where the resizer puts its delay cells (at the driver of
a shared net). The three attempts at the repair stage, and why none of
their layouts has been signed off yet, are recorded in
``tfu_top-06-eco.rst``.

8. Own checks
=============

Scan shift through every chain of the base netlists of both levels
passed (``make scan-shift LEVEL=tfu_top``: 4 slice chains of 835 flops,
37 top chains, longest 1,840 flops; 78 passed, 0 failed). ``make check-targets`` passes the
floorplan, well tap, Vt and clock items and fails the IR sum only because
the slice's sign-off was running again at the time. ``make flat-timing``
on the base layout and the slice's final netlist:

.. code-block:: text

   FAIL func  SS setup WNS   -142.6 ps TNS   -22018.5 ps, hold WNS    -7.7 ps TNS     -28.1 ps, boundary hold -0.7 ps
   FAIL func  FF setup WNS    173.2 ps TNS        0.0 ps, hold WNS   -26.1 ps TNS   -1322.2 ps, boundary hold -10.2 ps
   FAIL shift SS setup WNS    812.9 ps TNS        0.0 ps, hold WNS   -19.1 ps TNS    -158.4 ps, boundary hold -0.7 ps

The worst flat setup path is the block return into slice 4,
``u_return.return_data[113]`` to ``u_return_buffer.return_data_q[113]``
(-142.6 ps), which the top's sign-off, on the slice's timing view, reads
as -27.8 ps at global route: the slice's input budget for the return does
not hold on this layout. Boundary hold is -10.2 ps at FF against the 30 ps
margin of DR-7.

9. Open
=======

- Sign-off of the repaired layout (variant ``eco``), which ``make signoff``
  now judges (``tfu_top-06-eco.rst``).
- Removal in shift: the repair stage now puts a delay cell in front of the
  synchronisers' reset pins (+23.4 ps at FF, read before routing in
  the second attempt).
- Clock pin slew: the repair stage now buffers slow clock leaves by their
  loads; ``clock_crossings.tcl`` itself is unchanged.
- Hold after global route: the regions' corrections come after the hold
  repair there, since a resizer run after their edits stopped with
  EST-0104.
- Flat timing: the block return into the slices, and the boundary hold
  margin of DR-7; the cause is in the slice's timing view
  (``tfu_top-06-eco.rst`` section 6).
- Detailed routing time: the M5 pitch of 2.7 um, or fewer hold buffers.
