.. ===========================================================================
.. tfu_slice-03-final.rst : final database, views and hold ECO, run final-069a9ffc
.. ===========================================================================

=============================================
tfu_slice run 03: final database and views
=============================================

1. Run
======

Run ``final-069a9ffcd68e44f8`` placed the filler cells, wrote
``6_final.odb``, ``6_final.gds`` and the extracted ``6_final.spef`` of the
routed slice of run 02, and ``abstract-9292a81f544ac00a`` wrote the views
for the top from it. A hold ECO on the routed database was tried and
abandoned.

2. Final timing
===============

The stage report reads the SPEF once for each corner. Setup is at SS and
hold at FF, in the flow's SDC with every test control free.

.. code-block:: text

   flow   setup WNS   0.1 ps  TNS   0.0 ps  (SS)  failing endpoints 0  hold WNS -7.3 ps  TNS -12.9 ps (FF)  failing 2
   clock slow  mean 313.5 ps  registers 289.5 to 340.3 ps  port registers within 21.6 ps of the mean (246)
   clock fast  mean 186.2 ps  registers 165.0 to 209.1 ps  port registers within 20.4 ps of the mean (246)

The two hold misses are ``bist_addr[3]`` and ``bist_addr[4]`` into their
cache registers, timed from the mean register arrival with a 0 ps input
delay. Sign-off, which reads one corner a session, finds 0.7 ps of hold
slack at FF in every mode, so the flow's report is the more pessimistic of
the two here.

3. Views
========

Each Liberty view was written in a session with only its own corner
loaded, from ``constraints/tfu_slice.sdc`` with ``no_driving_cell`` set and
the derates removed. The LEF has its signal pins on M5 along the south edge
and its supplies as the 39 M6 straps of each net. The insertion below is
the mean arrival at the slice's registers from an ideal edge at the
``clk`` pin, which the top uses to clock each slice pin early.

.. table:: Clock insertion of the slice

   ========  ==============
   corner    insertion
   ========  ==============
   slow      254.9 ps
   typical   197.3 ps
   fast      164.9 ps
   ========  ==============

The same arrival with the SDC's driving cell on ``clk``, as sign-off
measures it, is 313.5 ps at SS and 186.2 ps at FF.

4. Hold ECO
===========

An ECO script read the routed database, extracted it, and repaired hold
with the 10 ps margin. It inserted 89 hold buffers on 87 endpoints, locked
the unchanged cells around the legalization, and took up the wires of the
178 touched nets before the incremental global and detailed route.

.. code-block:: text

   ECO before: setup WNS 0.1 ps (SS), hold WNS -7.3 ps (FF), 2 hold endpoints
   [INFO RSZ-0032] Inserted 89 hold buffers.
   ECO: 178 nets to route again
       Completing 30% with 590028 violations.
       Completing 60% with 948192 violations.

The incremental global route printed nothing, because a database read
from disk carries no guides, and the detailed router then had no guide for
any net. The run was stopped at 13 minutes. Reading the flow's
``route.guide`` before the incremental route is the likely fix. It was not
tried, because sign-off passes hold without the ECO, and the script was
taken out of the flow.

5. Results
==========

The figures below are those of the final database as sign-off measured
them.

.. table:: Final database

   =============================  ==============
   figure                         value
   =============================  ==============
   setup slack, func at SS        0.1 ps
   hold slack, func at FF         0.7 ps
   placed cells                   44,211
   cell area                      5,775.0 um2
   utilization                    56.0 %
   signal wire length             265,192 um
   vias                           469,524
   router markers                 2
   DRC violations (own rules)     0
   clock skew                     50.8 ps
   port register skew             26.7 ps
   clock-pin slew at TT           68.4 ps
   static IR drop                 0.34 %
   power (workload, TT)           24.8 mW
   =============================  ==============
