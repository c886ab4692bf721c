.. ===========================================================================
.. tfu_slice-05-close.rst : SRAM stack gap and long clock leaves
.. ===========================================================================

=================================================
tfu_slice run 05: SRAM stack gap and clock leaves
=================================================

1. Run
======

The routed slice of run 03 was signed off OPEN on two items, a pair of M4
spacing markers between the stacked SRAMs and 68.4 ps of clock slew at TT
on five register clock pins. Both were fixed in the flow scripts
(``macro_place.tcl`` and ``post_cts.tcl``) and the slice was built again.

The RTL had meanwhile been changed to 16 tag entries, so the build started
at synthesis. The smaller netlist gives a smaller outline at the
specification's 53% starting utilization, and the slice's LEF changes size
with it. The outline below is what the floorplan script derived.

.. table:: Outline of the slice

   ==============================  ======================  ======================
   figure                          run 03 (32 entries)     run 05 (16 entries)
   ==============================  ======================  ======================
   die                             104.814 x 208.980 um    102.222 x 203.580 um
   core                            103.734 x 207.900 um    101.142 x 202.500 um
   standard cells at floorplan     5,178.0 um2             4,610.9 um2
   scan flops                      3,779                   3,341
   SRAM channel                    37.234 um               34.642 um
   ==============================  ======================  ======================

Two builds were made. The first (``grt-9b712b2b``) was stopped in detailed
routing, and the second (``grt-b50e83e0``) was started from the floorplan
with the SRAM positions snapped to the M4 track grid, as section 2
explains. The first pass of the detailed router ended with 12,117
violations in the second build, against 13,367 in run 02 and 49,062 in the
first build. Sign-off was not run on either build, for the reason given in
section 5.

2. Stacked SRAMs
================

Each column holds two SRAMs, both flipped in y, and in run 03 the lower one
abutted the upper one. The lower macro's ``rd_out[0]`` lies 48 nm from the
shared edge, and the router's access to it came within the M4 spacing of
the upper macro's obstruction:

.. code-block:: text

   Metal Spacing/M4: inst:u_cache.u_sram_2.u_ram and u_cache.u_sram_0.read_data[0] at 33.772 161.616 um
   Metal Spacing/M4: inst:u_cache.u_sram_3.u_ram and u_cache.u_sram_1.read_data[0] at 71.042 161.616 um

The lower pair now stands a gap below the upper pair. The gap is one M4
pitch plus the M4 spacing (72 nm), rounded up to whole M4 pitches, which
gives 96 nm.

The first build placed the upper pair flush with the new core edge at
156.240 um. At that height the pins of the flipped macro fall between two
M4 tracks, which the old core height had avoided by chance. The detailed
router's first pass ended with nearly four times the violations of run 02:

.. code-block:: text

   [WARNING DRT-0418] Term u_cache.u_sram_2.u_ram/rd_out[0] has no pins on routing grid
   (2,002 such warnings, all on u_sram_2 and u_sram_3)
   [INFO DRT-0199]   Number of violations = 49062.

``macro_place.tcl`` now reads the M4 track grid and the pin offset of the
master, and it lowers each SRAM by less than one M4 pitch until its pins
sit on tracks. The second build placed the SRAMs as below.

.. code-block:: text

   SRAM tap 0  u_cache.u_sram_0.u_ram     0.540  109.320 R180
   SRAM tap 1  u_cache.u_sram_1.u_ram    68.432  109.320 MX
   SRAM tap 2  u_cache.u_sram_2.u_ram     0.540  156.216 R180
   SRAM tap 3  u_cache.u_sram_3.u_ram    68.432  156.216 MX
   SRAM stack gap 0.096 um, upper pair 0.024 um below the core edge

Note that ``scripts/check_floorplan.tcl`` fails this placement, because it
takes the 24 nm strip above the upper pair for a short row:

.. code-block:: text

   FAIL macro_orientation: u_cache.u_sram_2.u_ram leaves a 0.02 um strip at the core edge; ...

No row fits in a strip thinner than one row height (270 nm), so the rule
needs that exception before the CI check can pass.

3. Long clock leaf
==================

The five slow clock pins of run 03 were the ``fill_slot`` flops of the
cache, on leaf ``clknet_4_13__leaf_u_cache.fill_high_clk``. Its ``BUFx24``
was placed at (49.6, 89.1) um by the tree builder, while the five flops sat
together at about (66, 21) um, 87 um away by Manhattan distance. The
drive strength was not the problem. The slew came from the length of the
leaf wire. The sixth register of that leaf, ``fill_half``, was 53 um away
and read 56 ps.

``post_cts.tcl`` now looks at every clock net after the tree is built.
Registers more than 45 um from their net's driver are moved onto a
``BUFx12f`` placed halfway between the driver and their centre. This is
done before the SRAM clocks are hung and before repair, so both see the
new arrivals. The buffer adds about 13 ps of arrival at SS to the moved
registers. A ``BUFx4`` at the registers' centre was tried on the run 03
tree and added 36 ps, because its input then sees the whole wire.

.. code-block:: text

   Long leaf clknet_4_13__leaf_u_cache.fill_high_clk        4 registers moved to a buffer at   49.5   67.9 um
   Long leaf clknet_4_1__leaf_u_cache.fill_high_clk         2 registers moved to a buffer at   46.3   62.8 um

The clock-pin slew at TT was read on placement parasitics, with the clock
wires estimated on M5 as in the flow. On the final database of run 03 this
estimate gives the sign-off figure within 0.1 ps:

.. code-block:: text

   run 03  TT clock pins 3783, over 60 ps 5, worst 68.3 ps at u_cache.fill_slot[0]$_DFF_P_/CLK
   run 05  TT clock pins 3345, over 60 ps 0, worst 42.3 ps at u_cache.u_sram_1.u_ram/clk

4. Results
==========

The table below compares the build of runs 01 to 03 with the second build
of this run, as far as it went. The slew figures of run 03 are from
sign-off on the extracted layout. Those of run 05 are on placement
parasitics, so they are estimates.

.. table:: Before and after

   ==================================  ==================  ==================
   figure                              run 03              run 05
   ==================================  ==================  ==================
   router markers                      2                   not routed
   clock-pin slew at TT (worst)        68.4 ps             42.3 ps (estimate)
   clock pins over 60 ps at TT         5                   0 (estimate)
   hold buffers after the tree         3,520               4,118
   setup WNS at SS, global route       -6.2 ps             -24.4 ps
   router violations, first pass       13,367              12,117
   router violations, second pass      1,865               1,819
   router violations, third pass       1,400               1,223
   ==================================  ==================  ==================

5. Unchecked
============

The second build could not reach a routed database and a sign-off run
before the time set for this record, so it was stopped in detailed
routing with 1,223 violations left after the third pass (run 02 had 1,400
there). Its stages up to global routing are complete and keyed, so the next
``make slice-final slice-abstract`` starts again at detailed routing.
Sign-off was not run, both items stay in ``signoff/pending``, and neither
fix is proven on an extracted layout. The layout picture of run 03 was not
replaced. The views in ``build/flow_slice/views`` and the final
database are still those of run 03 with 32 tag entries.

In both builds the SRAM clock hook left ``u_sram_3`` clocked after its
flops instead of 35 ps ahead of them (185.9 ps against 170.0 ps at FF).
None of the eight tree nets that the hook tried within 60 um of the gate
gave an earlier arrival. Hold repair covers it with buffers, but the read
path from that SRAM loses the lead.

Setup at global route was -21.6 ps in the first build and -24.4 ps on 9
endpoints in the second, on the filter's ``top_row`` and ``bottom_row``
paths from the ``weight_x`` and ``weight_x_complement`` registers. The gated ``texel_clk`` group clocks
those registers about 60 ps after the filter's registers (350.4 ps against
291.4 ps at SS). Run 02 gained 6 ps from global route to the final
database, so the slice may not meet setup at sign-off.

The SRAM gap was taken back out of ``macro_place.tcl`` after this run. To
land the upper SRAMs' pins on M4 tracks it lowers them by less than one M4
pitch, which leaves a 24 nm strip above them that the CI floorplan check
reads as a short row beside a macro, and the check was not changed to allow
a strip thinner than one row. The edit is kept for the next run with that
change. The clock fix stays in ``post_cts.tcl``.
