.. ===========================================================================
.. tfu_slice-04-signoff.rst : sign-off of the routed slice
.. ===========================================================================

==================================
tfu_slice run 04: sign-off
==================================

1. Run
======

``signoff run signoff/tfu_slice.toml -j 8`` judged the final database of
run 03 twice. The first run failed four checks. The second, made with
``--record`` after the configuration and the pending list were brought up
to date, ended open:

.. code-block:: text

   OPEN  clocks       12 of 15 items passed, 442 s
   OPEN  routing      5 of 6 items passed, 703 s
   SIGNOFF OPEN tfu_slice (not signed off): 25 passed; open: routing, clocks

2. Checks that failed
=====================

``structure`` failed on the unread input ``test_mode``. The slice has no
reset synchroniser of its own, so nothing inside it reads the port. It is
kept because the specification's port list of ``tfu_slice`` carries every
scan control to each slice, and it is now listed under ``[[allow]]`` with
that reason. The check passed on the second run.

``record`` failed because ``runs/signoff.csv`` had no row for the slice. The
second run wrote it.

``routing`` finds the two M4 spacing markers of run 02, where
``rd_out[0]`` of each lower SRAM meets the upper SRAM of its column. The
KLayout deck (``drc``) passes, so only the router's own rules see them.
The cure is a gap between the stacked SRAMs in the floorplan.

``clocks`` finds 68.4 ps of clock slew at TT against the 60 ps limit on 5
of 3,779 register clock pins. All five hang on the leaf net
``clknet_4_13__leaf_u_cache.fill_high_clk``, a ``BUFx24`` with 8 sinks.
With a driver that strong, the slew most likely comes from the length of
the leaf's wire. The tree was built
with the stock cluster diameter, and nothing after the tree splits a long
leaf. A smaller cluster diameter, or a buffer inserted at the far sinks of
that leaf, would mend it. Neither was tried.

Both open items stand in ``signoff/pending`` with their figures.

3. Results
==========

The table below gives the main figures of the second run.

.. table:: Sign-off figures of tfu_slice

   ================================  ==============
   figure                            value
   ================================  ==============
   setup slack (func and mbist, SS)  0.1 ps
   hold slack (every mode, FF)       0.7 ps
   clock latency (SS)                313.5 ps
   clock skew                        50.8 ps
   port register skew                26.7 ps
   clock-pin slew at TT              68.4 ps
   router markers                    2
   DRC markers beyond stock blocks   0
   placed cells                      44,211
   cell area                         5,775.0 um2
   static IR drop                    0.34 %
   power                             24.8 mW
   hit footprints per cycle          8.0
   hit latency                       11 cycles
   mutants caught                    96.7 %
   ================================  ==============

4. Unchecked
============

Timing of every path that touches an SRAM rests on the macro's typical
view with a 10% derate, so those slacks are estimates. The power and the
IR drop count each SRAM by its Liberty and the specification's 2.0 mW.
The deck ran on 47 of the die's 231 windows. The slice's views were not
read by any check here, since the top's configuration judges them.
