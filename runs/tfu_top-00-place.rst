.. ===========================================================================
.. tfu_top-00-place.rst : first placement runs of the top
.. ===========================================================================

=======================================
tfu_top run 00: placement
=======================================

1. Runs
=======

The first placement runs of the top were made on stand-in slice views: a
hand-written abstract of the planned size, then an abstract and timing view
made from the slice's placed database (100.3 x 199.8 um). The stand-in
timing has no clock insertion delay, so the figures are estimates.

2. Cause and fix
================

Run 1 missed by 1,028 ps, through the DROPPED counter mapped with the stock
full-adder cells, and the flow's own pin placer re-placed every pin in runs
1 to 3 although the hook had fixed them. Synthesis now maps adders for
delay, the pins are kept fixed, setup is repaired after detailed placement,
SLVT is allowed and global routing is resistance aware. The remaining
misses traced to the RTL: ``res_ready`` into the 384 enables of the result
register, ``req_valid`` into ``req_ready`` through the credit arithmetic,
and the fetch queues into the arbiter. Those were then changed (runs 01 to
03).

.. table:: Placed top at SS, mode func

   =====  ===============================================  ===========
   run    change                                           WNS (ps)
   =====  ===============================================  ===========
   1      stand-in slice, stock adder map                  -1,028
   4      adder map removed, repair after placement,       -358
          pins fixed
   5      SLVT allowed, resistance-aware global routing    -217.5
   =====  ===============================================  ===========

3. Not checked
==============

The stock clock tree of run 5 built delay chains of 300 to 600 ps and left
about 8,500 hold failures, where repair stopped at its buffer limit
(RSZ-0060). A hand-built trunk is needed and was not made.
