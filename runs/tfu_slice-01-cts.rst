.. ===========================================================================
.. tfu_slice-01-cts.rst : clock tree of the slice, run cts-05cc5b48
.. ===========================================================================

=====================================
tfu_slice run 01: clock tree
=====================================

1. Run
======

Run ``cts-05cc5b48ad496615`` built the slice's tree on the placement
``place-d3fd393748ac3054``, which was synthesized from the RTL in which the
SRAM ``ce_in`` follows the early lookup enable. It is compared with the
untuned trial tree that was built on the previous placement with the stock
settings (log ``build/flow_slice/cts_run1.log``).

2. Cause
========

The tree builder puts every clock gate on its macro tree, balances the
gated groups against the ungated registers with a chain of delay buffers at
the root, and skips a net with one sink. Each SRAM is clocked by its own
``ICGx1`` in the wrapper, so the trial tree drove the 25 fF macro clock pin
straight from an ``ICGx1``:

.. code-block:: text

   [WARNING CTS-0041] Net "u_cache.u_sram_0.gated_clk" has 1 sinks. Skipping...
   [INFO RSZ-0046] Found 2028 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2397 hold buffers.
   Took 944 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

The SRAM clock pin then had 290 to 313 ps of slew at SS. The log line
counts one repair pass, while the trial database held 4,545 cells named as
hold buffers, the figure used in the table below. The hold buffers
were traced to the pins that they finally drive. None of them drives an SRAM
input, because the macro tree already clocked the SRAMs about 45 ps ahead
of the registers at FF. Of the 2,343 endpoint pins behind hold buffers,
1,624 were scan inputs (``SI``), where a flop's ``QN`` feeds the next flop
with no logic between them, and 299 were ``D`` pins.

3. Fix
======

The flow now handles the SRAM clocks itself (``pre_cts.tcl`` and
``post_cts.tcl``):

- Before the tree is built, each SRAM's gate is resized to
  ``ICGx5_ASAP7_75t_L`` and its ``CLK`` pin is disconnected, so the tree
  builder does not see it.
- After the tree, the gate is connected to the ungated tree net that puts
  the macro clock pin closest to 35 ps ahead, at FF, of the mean arrival at
  the flops in the fan-in of the macro's inputs. The eight nearest
  candidates are tried and the best measured arrival is kept.
- The SDC is then read again with ``::clock_tree_built`` set, so that the
  port delays count from the mean register arrival, and setup and hold are
  repaired with a 10 ps hold margin.

The clock wire estimate comes from M5 (``set_wire_rc -clock -layer M5``) in
every stage. The log of the run shows where each gate was placed:

.. code-block:: text

   SRAM u_cache.u_sram_0.u_ram  on delaynet_5_core_clk  flops 1053 at 187.2 ps, clock pin at 143.6 ps (FF)
   SRAM u_cache.u_sram_3.u_ram  on delaynet_5_core_clk  flops 1053 at 184.7 ps, clock pin at 141.6 ps (FF)
   [INFO RSZ-0046] Found 1676 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3520 hold buffers.
   Took 132 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose

4. Results
==========

The figures below are on placement parasitics, setup at SS and hold at FF,
in the flow's SDC with every test control free. The trial column was read
from the trial database by the same report script.

.. table:: Clock tree before and after

   ================================  ==============  ==============
   figure                            trial tree      run 01
   ================================  ==============  ==============
   setup WNS, TNS (SS)               -11.8, -46.1    0.2, 0.0
   hold WNS (FF)                     -19.3           3.6
   hold buffers                      4,545           3,520
   hold endpoints at scan inputs     1,624           1,329
   hold endpoints at SRAM pins       0               0
   SRAM clock pin slew (SS)          291 to 313 ps   54 to 61 ps
   SRAM lead at FF                   about 45 ps     43 to 48 ps
   mean register arrival (SS, FF)    399, 236 ps     340, 198 ps
   register arrivals (SS)            359 to 436 ps   316 to 367 ps
   port registers from the mean      15.4 ps         18.2 ps
   cell area                         5,817.7 um2     5,745.5 um2
   repair time                       944 s           132 s
   ================================  ==============  ==============

The hold buffers are now mainly on the scan chains. Those paths are timed
in mode ``shift`` with the same hold uncertainty, and the arrivals of
neighbouring flops on one chain differ by up to the 48 ps spread of the
registers at FF. The chains are ordered by place only, so gated and
ungated flops can follow each other along them.

5. Open
=======

Ordering the chains by clock group would remove most of the remaining hold
buffers. It was not tried. The clock-pin slew at the typical corner is not
measured by this report and is left to the sign-off ``clocks`` check.
