.. ===========================================================================
.. spec.rst : DIKDIK-TFU specification
.. ===========================================================================

==========================
DIKDIK-TFU specification
==========================

1. Design
=========

DIKDIK-TFU samples octahedral and dual-paraboloid environment maps stored as
ETC2 and EAC blocks, for one shader core, in ASAP7 at 1.06 GHz. It is built as
one hardened slice, ``tfu_slice``, placed eight times, and a top level,
``tfu_top``, that holds the spine logic and places the slices. Each slice
filters one bilinear footprint per cycle, so the unit filters eight
footprints per cycle on hits. What is seen at the ports is given in the
interface document (``doc/interface.rst``), which this document does not
repeat.

.. table:: Levels

   ===========  =========  ==============================  ========================
   level        copies     contents                        macros
   ===========  =========  ==============================  ========================
   tfu_slice    8          fold, tag array, decoder,       4 x fakeram7_64x256
                           decoded-block cache, filter
   tfu_top      1          request and result registers,   8 x tfu_slice
                           fetch arbiter, return path,
                           APB registers, MBIST control,
                           load-return bus
   ===========  =========  ==============================  ========================

The sizing parameter ``TAG_ENTRIES`` of ``tfu_slice`` sets the tag entries per
slice (16 to 32). Its default in the RTL is the value used, and it is never
overridden at an instance. The decoded-block SRAMs keep 32 block slots
whatever its value. The first synthesis of the slice with 32 entries counted
36,268 logic cells (39,317 with buffers), against an estimate of 26,000, so
the parameter is set to 16, the accepted value nearest the estimate. At 16
entries the synthesis counts 32,932 logic cells (35,739 with buffers) and
3,341 registers.

2. Slice
========

2.1 Ports
---------

Every slice input is registered inside the slice and every slice output comes
from a register, and the top does the same on its side, so every path between
the top and a slice is flop to flop.

.. table:: Ports of tfu_slice

   ================  =====  =====  ============================================================
   port              dir    width  function
   ================  =====  =====  ============================================================
   clk               in     1      core clock
   rst_n             in     1      synchronous reset, active low, from a top register
   sample_valid      in     1      a sample for this lane
   sample_data       in     40     the sample (interface, section 2.2)
   sample_credit     out    1      one sample buffer entry freed
   result_valid      out    1      a filtered result
   result_data       out    48     the result (interface, section 2.3)
   result_credit     in     1      one result place in the top freed
   map_config        in     64     map m in bits 8m+7 to 8m: FORMAT[7:5], TYPE[4], LOG2_SIZE[3:0]
   invalidate        in     1      invalidate every tag entry
   idle              out    1      no footprint, fetch or block in the slice
   fetch_valid       out    1      block fetch request
   fetch_slot        out    5      block slot of the fetch
   fetch_key         out    22     block key of the fetch
   return_valid      in     1      block return for this slice
   return_slot       in     5      its slot
   return_data       in     128    the 16 returned bytes
   return_drop       out    1      a return was dropped (slot not pending)
   bist_active       in     1      the SRAM test mux selects the MBIST controller
   bist_write        in     1      MBIST write to every SRAM
   bist_read         in     1      MBIST read and compare
   bist_addr         in     6      MBIST word address
   bist_background   in     1      0 solid, 1 checkerboard
   bist_invert       in     1      the data is the background inverted
   bist_clear        in     1      clear the fail bits
   bist_fail         out    4      sticky fail bit of each SRAM
   scan_en           in     1      scan enable
   test_mode         in     1      scan test mode
   scan_in           in     4      scan chain inputs
   scan_out          out    4      scan chain outputs (0 in the RTL)
   ================  =====  =====  ============================================================

2.2 Pipeline
------------

The slice pipeline holds one footprint per stage. The stages after the tag
stage never stall, because a footprint enters the tag stage only with a
result credit reserved for it.

.. table:: Slice stages

   =======  =======  ==============================================================
   stage    unit     work
   =======  =======  ==============================================================
   S0       input    sample register and sample buffer, bypassed when empty
   F1       fold     texel coordinates and weights of both axes
   F2       fold     the four taps folded, block key and texel of each tap
   T        tag      four lookups (128 compares), hit slot to the SRAM address pins
   M        cache    SRAM read and 8:1 texel select of each tap, to a register
   B1       filter   horizontal blends of four channels
   B2       filter   vertical blend and rounding
   O        output   result register to the top
   =======  =======  ==============================================================

The fold outputs are registered and duplicated for each tap, so that each
tap's compare against the 32 entries starts from its own register.

2.3 Hit latency
---------------

The edges of a hit, for a request taken at edge 0 with ``res_ready`` high,
are listed below.

.. table:: Edges of a hit

   ======  ==========================================
   edge    register
   ======  ==========================================
   0       top request register (lane k)
   1       slice input register (sample buffer bypassed)
   2       F1
   3       F2
   4       SRAM address latched (tag stage)
   5       texel register (M)
   6       B1
   7       B2
   8       slice output register
   9       top result register (result FIFO bypassed)
   10      port register (``res_valid`` set)
   11      result taken
   ======  ==========================================

2.4 Credit loops
----------------

Sample credits. The top holds ``SAMPLE_CREDITS`` credits for each lane. A
credit is spent at edge 0, when the top request register takes a sample. The
sample enters the slice at edge 1 and leaves the sample buffer for F1 at edge
2, when the slice sets ``sample_credit``. The top registers the credit at
edge 3, adds it to the count at edge 4, and can spend it at edge 5. The loop
is 5 edges long, so 5 credits keep one sample per cycle flowing. The slice's
sample buffer holds ``SAMPLE_CREDITS`` = 6 samples, one more than the loop.

Result credits. The slice holds ``RESULT_CREDITS`` credits. A credit is spent
at edge 4, when a footprint enters the tag stage. Its result reaches the top
result register or the lane's result FIFO at edge 9, and the top sets
``result_credit`` when the result leaves the FIFO or passes it, at edge 9.
The slice registers the credit at edge 10, adds it to its count at edge 11,
and can spend it at edge 12. The loop is 8 edges long, so
``RESULT_CREDITS`` = 8, and the top holds 8 results of each lane in its
result FIFO. The FIFO is bypassed when it is empty.

3. Tag array and miss tracking
==============================

3.1 Entries
-----------

The tag array holds ``TAG_ENTRIES`` entries in flops. Entry i owns block slot
i of the decoded-block cache. Each entry holds a 22-bit block key and a state:
invalid, pending (fetch issued) or valid.

.. table:: Block key

   =======  =======================================
   bits     field
   =======  =======================================
   21:19    map index
   18       face
   17:9     block row (y div 4)
   8:0      block column (x div 4)
   =======  =======================================

3.2 Lookup
----------

The tag stage holds a waiting footprint (the head) and looks up the next one,
which stays in F2 until it may move. Each tap of the footprint in F2 is
compared with every entry. A tap that matches a pending or valid entry has a
slot. A tap that matches none misses.

- While a tap misses and a return buffer reservation is free, the key of the
  lowest missing tap is registered, and it is allocated in the next cycle if
  a victim is free, so one key is allocated every second cycle. Duplicate
  keys among the taps make one allocation. The footprint stays in F2.
- When every tap has a slot and a result credit is free, the footprint leaves
  F2. If the head is empty, every slot is valid and no fill writes the SRAMs
  in that cycle, it goes straight to the SRAM read. Otherwise it becomes the
  head, with its slots.
- The head goes to the SRAM read when all its slots are valid and no fill
  writes the SRAMs in that cycle. The footprint in F2 cannot pass it.

A victim is an entry that is neither pending nor used by the head or by the
footprint in F2. An invalid victim is taken first, then the entry after the
last one allocated, in round-robin order. Since the window uses at most 8
entries and every pending entry is used by the window (finding F4), a victim
always exists with more than 8 entries.

Allocation sets the entry's key, makes it pending and sends a fetch with its
slot and key. The fetch is sent only with one of the four return buffer
entries reserved for it, so at most four blocks are outstanding or buffered
in a slice at any time and a return can never find the buffer full. The
pending entries can number up to six, four plus the two blocks that the
decoder can hold, since a block's reservation is freed when the decoder takes
it and its entry turns valid only after its second word (miss protocol
document, finding F3).

3.3 Fill
--------

A return for a pending slot enters the return buffer. A return for a slot that
is not pending is dropped, and the slice pulses ``return_drop``. The decoder
takes blocks from the buffer in order, which frees their reservations, and
decodes one row of four texels per cycle. Each pair of rows is written as one
256-bit word to the same address of all four SRAMs in one cycle, which holds
the tag stage's read in that cycle. The entry becomes valid after its second
word is written.

The slice takes a block's ``return_valid`` at the earliest seven edges after
the top takes its ``fetch_valid``. The round trip from an allocation to the
first write of its block, through the fetch register, the top's fetch queue
and arbiter, the L1, the return registers, the buffer and the decoder,
therefore exceeds the two cycles from a lookup to its SRAM read. A
footprint that has passed the tag stage has read its texels before any fill
can overwrite them.

3.4 Invalidate
--------------

``invalidate`` makes every entry invalid in one cycle. The top raises it only
while the slice is idle.

4. Decoded-block cache
======================

The cache holds four copies of the same 32 blocks, one ``fakeram7_64x256`` per
tap (64 words of 256 bits). Tap k always reads SRAM k. Block slot i is held in
words 2i (rows 0 and 1) and 2i+1 (rows 2 and 3). Texel (x, y) of a block is
at bits 32t+31 to 32t of its word, with t = 4 * (y mod 2) + x, holding R in
bits 7 to 0, G in 15 to 8, B in 23 to 16 and A in 31 to 24.

Each SRAM sits behind a wrapper with the MBIST test mux and a clock gate.
The gate opens only in a cycle that reads or writes that SRAM.

5. ETC2/EAC decoder
===================

The decoder takes a 128-bit return, its FORMAT and the half select (bit 3 of
the block address, which is bit 0 of the block offset), and emits one row of
four RGBA8 texels per cycle for four cycles. The formats and their decoding
are given in the interface document, section 4. A block taken at edge 0
gives row 0 after edge 2 and rows 1 to 3 after the next three edges, and a
new block can start every four cycles. FORMAT codes 5 to 7 never reach the
decoder, since the register stores them as 0.

Each texel's 5-bit pixel code is formed when the block is loaded, and the
codes shift down one pixel per row, so that each texel lane reads a fixed
field. Each colour channel has one shared 13-bit adder for every ETC2 mode
and planar, and EAC has its own.

6. Top
======

6.1 Requests and results
------------------------

The top request register of lane k sits beside slice k's column. A request is
taken only when every lane holds a sample credit. ``req_ready`` is a register
computed from the next credit counts. The result of lane k goes to the lane's
result FIFO, or straight to the result register when the FIFO is empty. The
result register takes all eight lanes together, when every lane has a result.
Each lane's part of the result register sits in its FIFO module, which forms
its own load, so that the ready of the port stage only selects between two
loads formed ahead of it.

The result register feeds the port stage ``u_result_port``, which is placed
in the south edge strip beside the result pins. It is a skid buffer of two
384-bit registers. The port register drives ``res_valid`` and ``res_data``,
and ``res_ready`` enables it and selects the next valid bit. The ready towards
the result register is the empty flag of the skid register, which takes a
result only while the port register holds one that has not been taken. No
path from ``res_ready`` or to ``res_data`` therefore reaches the spine within
a cycle. The stage passes one result per cycle while ``res_ready`` is 1, and
adds one edge to a hit (section 2.3).

The registers of the port stage are listed below. The two data registers
load through enables and are not reset.

.. table:: Registers of the result port stage

   ===============  =====  =====  ==================================================
   register         width  reset  loads
   ===============  =====  =====  ==================================================
   res_valid        1      0      every cycle
   collected_ready  1      1      every cycle (0 while the skid register is full)
   res_data         384    none   when ``res_valid`` is 0 or ``res_ready`` is 1
   skid_data        384    none   while ``collected_ready`` is 1
   ===============  =====  =====  ==================================================

6.2 Block fetch and return
--------------------------

Each slice's fetches enter a four-entry queue in the top, which never
overflows because a slice has at most four fetches outstanding. A round-robin
arbiter sends one fetch per cycle while a credit is held. Its grant is
registered, and the queue is popped and the request sent one cycle later,
which keeps the queues' counts off the path to the address. The top computes
the block address from the key and the map's BASE, LOG2_SIZE and FORMAT. The
return is registered and driven to the slice that its tag names. Dropped
returns are counted in DROPPED. From a core reset until the first
``l1_credit`` after it is counted, the top drops every return itself. A slice
can allocate and mark a slot pending before the top holds a credit, since its
fetch waits in the top queue, so a stale return must not reach the slice in
that window (miss protocol document, finding F1).

6.3 Register crossing
---------------------

Every APB access to a core-domain register crosses by a toggle handshake. The
APB side holds the access (write flag, address and data), toggles its request
flag, and waits. The core side synchronises the request flag with two flops,
captures the held access on the flag's edge (scheme ``qualified``), performs
it, and toggles its acknowledge flag with the read data held. The APB side
synchronises the acknowledge with two flops and completes the access.

Each domain resets its crossing flops, and the core side its access engine
with its quiesce sequence, with its own reset combined with the other
domain's reset synchronised into it (asynchronous assertion, synchronous
release). A reset of either domain alone therefore leaves both sides idle. An
access waiting on the APB side completes with ``apb_pslverr`` when the core's
reset reaches it. A descriptor write that has not been applied when the
crossing is reset is cancelled. A cancelled write has no effect, on the
cached blocks too. A write that was applied before a ``presetn`` pulse
reached the core stays applied, although its access does not complete.

6.4 Quiesce
-----------

On a descriptor write or an MBIST start, the core lowers ``req_ready`` and
waits until the top request registers are empty, every slice reports idle for
long enough to cover the registers between them, and the fetch queues are
empty. It then applies the new descriptor, or starts MBIST, raises
``invalidate`` for one cycle, and acknowledges the access.

6.5 Floorplan
-------------

The top places the eight slices in two rows of four, either side of a
horizontal spine that holds the load-return stages, the block return and
the top's own logic. The die follows from the slice's outline, as given in
the table below.

.. table:: Floorplan of the top

   ==================  ========================================  ============
   dimension           rule                                      value
   ==================  ========================================  ============
   slice               LEF outline at 16 tag entries             102.2 x 203.6 um
   edge strips         every side                                10 um
   channels            between slice columns, origins on 0.432   9.69 um
                       um so that slice pins stay on track
   spine               512 load-return wires on M4 and M6,       60 um
                       block return, broadcasts, two power
                       bands
   die width           2 x edge + 4 x slice + 3 x channel        457.8 um
   die height          2 x edge + 2 x slice + spine              487.1 um
   die area            at most 223,500 um2                       223,000 um2
   ==================  ========================================  ============

Pins are grouped by edge. The shader core's requests and results enter at
the south edge, each lane under its slice column, with the clock, reset and
handshakes at the centre. APB, the texture L1 and test are on the north
edge, and the load-return bus crosses from west to east through the spine,
each bit on a straight track to its two stage registers, which stand 100 um
from the west and east edges. The result port's 770 registers are placed in
the south edge strip, each port register above its ``res_data`` pin and its
skid register beside it.

The block return registers (``return_data`` and ``return_slot``, 133 in
all) stand in the spine halfway between the return pins of the outermost
slice columns, at x = 221 um, so that no slice pin is more than about
200 um of wire from them. Their inputs come from the texture L1 pins on the
north edge, about 240 um away, inside the interface's 470 ps input budget.
Left to the placer, they stood by those pins, and each return bit then
ran some 530 um to the far slices (run 07 of the top).

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

.. table:: Clocks

   ==========  ======  ===========  ===========================
   clock       port    period       uncertainty (setup, hold)
   ==========  ======  ===========  ===========================
   core_clk    clk     943 ps       28 ps, 8 ps
   apb_clk     pclk    5.0 ns       28 ps, 8 ps
   ==========  ======  ===========  ===========================

In mode ``shift`` both clocks run at 10 ns.

7.2 Resets
----------

``rst_n`` and ``presetn`` assert asynchronously and are released through a
two-flop synchroniser in their own domain. Only the synchronisers have
asynchronous-reset flops. All other logic uses a synchronous reset or none,
because the kit's scan flops have no reset pin. In ``test_mode`` each
synchronised reset is bypassed by a mux, so that the reset pin controls the
domain during scan. The slices get a registered, synchronous ``rst_n`` from
the top.

A reset lasts at least 20 ns, four ``pclk`` cycles and 21 ``clk`` cycles,
counted with both clocks running. The cycles cover the two-flop synchroniser
of either domain, the reset register to the slices, and the other domain's
synchroniser of the crossing reset.

7.3 Modes
---------

.. table:: Modes and case analysis

   ======  ===================  ==============================================
   mode    clocks               held by case analysis
   ======  ===================  ==============================================
   func    943 ps and 5 ns      test_mode = 0, scan_en = 0, MBIST select off
   shift   both 10 ns           test_mode = 1
   mbist   943 ps and 5 ns      test_mode = 0, scan_en = 0, MBIST select on
   ======  ===================  ==============================================

7.4 Clock distribution of the top
---------------------------------

Each slice carries its own tree, of about 255 ps at SS. The top keeps the
slices' clock pins off its own tree and feeds them from a repeated trunk
that runs from ``clk`` at the south edge centre up the middle channel to
the spine and out along it, so that they are early by the slice's measured
insertion delay. The top's registers are clocked by the tree builder,
except for the groups in the table below, each of which gets a region root
and a tree of its own. A region root is hung on the main tree net whose
arrival leaves room for the region's own insertion, with delay buffers
beside it for the rest. A region with no tree net within 160 um gets a
repeated branch of its own from ``clk``.

.. table:: Clock regions of the top

   ===============================  ============================================  ==================
   group                            reason                                        target
   ===============================  ============================================  ==================
   port registers, in squares of    port budgets count from the mean arrival,     mean arrival
   60 um, and each clock gate       and the ports' skew limit is 47 ps
   that feeds them
   every register in the north      the tree builder reached the edge strips      mean arrival
   and south edge strips            up to 150 ps after the mean
   result lanes' registers and      the slices' ``result_valid`` reaches their    mean + 60 ps at SS,
   pointers                         load enables through a condition across       + 34 ps at FF
                                    the spine, and their outputs have 155 ps
                                    to spare
   ===============================  ============================================  ==================

The tree is estimated on M4 and M5 (``flow/tfu_top/parasitics.tcl``), the
layers to which the router holds it (M4 to M7), and every clock net that
drives only buffers, gates and slice pins is routed at double spacing. The
regions are balanced on placement estimates after the tree, and again on
the global routes before detailed routing, by adding or taking away their
delay buffers or moving them to an earlier tap, until each is within 12 ps
of its target in the mean of SS and FF. Clock nets that would run across a
slice, where no horizontal layer is free, get a buffer in the spine or edge
strip. Run 06 gives the figures in the table below.

.. table:: Region offsets of run 06 (worst, SS or FF)

   ==============================  ============
   stage                           worst offset
   ==============================  ============
   tree, placement estimate        43.9 ps
   tree, corrected                 21.0 ps
   global route                    46.0 ps
   global route, corrected         21.8 ps
   routed, flow's extraction       25.7 ps
   ==============================  ============

8. MBIST
========

A March C- controller in the top tests all 32 SRAMs in parallel. Each run
applies the six elements up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0) over the 64 words, once with a solid background (0 for
"0") and once with a checkerboard (bit b of word a is b mod 2 XOR a mod 2 for
"0"), 1,280 operations in all. The controller broadcasts the operation, the
address and the background code. Each slice registers them at its edge,
expands the background to 256 bits, compares the read data of each SRAM one
cycle after the read, and keeps a sticky fail bit for each SRAM, which
``bist_clear`` and the slice reset clear. Requests are refused while MBIST
runs.

9. Scan and clock gating
========================

Every flop is a mux-D scan flop after the flow's swap. The chains do not mix
clock domains and do not end on a synchroniser's first stage. Each slice has
four chains, and the top has four core chains and one APB chain (interface,
section 9).

Clock gates are ``ICGx*`` cells behind the wrapper ``tfu_clock_gate``, with
the test enable tied to ``scan_en``. Gated groups: the decoder's held, setup
and row stages (three gates, which save about 520 hold multiplexers on
registers that hold for four cycles), the filter, each tag entry's key
register, each SRAM, the MBIST datapath, the descriptors, and each entry of
the top's result FIFOs and fetch queues. Each lane's result register loads
through an enable instead, because a gate's clock comes about 200 ps ahead
of its registers, and the load decision starts at the slices' result valid
and ends on the port stage's ready late in the cycle. The port stage's
registers load through enables for the same reason, since ``res_ready``
arrives 420 ps into the cycle.

10. Power grid
==============

The top is fed only by bumps on a 50 um pitch over the outline, VDD and VSS
alternating as a checkerboard, which gives 41 VDD and 40 VSS bumps on the
457.8 by 487.1 um die. Each bump is a 16 um pad on M9. The slices take their supply at their
own M6 straps, which the top's M7 straps join. The top's own cells stand in
the spine, in the three channels between the slice columns and in the four
edge strips. The requirement allows a static drop of 3% on each rail at 1.25
times the peak workload's power, which is 2.4% at the workload's own power,
where the sign-off judges it. Because the drops of the two levels add, the
top takes 1.9% of it and the slice 0.5%.

10.1 Supply current
-------------------

The peak workload's power is that of the sign-off of run 05 (``test=workload``,
mode ``func``, corner TT). Each slice counts with the power of its own
sign-off run, in which each SRAM counts with 2.0 mW more than its Liberty
power. The currents of each rail at 0.7 V are given in the table below.

.. table:: Supply current

   ============  ==========  ==============  ======================
   load          power       1.25 times      current at 1.25 times
   ============  ==========  ==============  ======================
   one slice     24.85 mW    31.1 mW         44.4 mA
   eight slices  198.8 mW    248.5 mW        355.0 mA
   top cells     24.2 mW     30.3 mW         43.3 mA
   whole top     223.0 mW    278.8 mW        398.3 mA
   ============  ==========  ==============  ======================

Of the top's cells, 16.9 mW stand in the spine, 3.2 mW in the channels and
4.2 mW in the edge strips. The densest 10.8 um columns of the spine hold the
two load-return stages, near x = 100 um and x = 355 um, and draw 3.5 and
4.3 uW per um2, against 1.0 uW per um2 over the whole die. The busiest
10.8 um of a channel draws 0.15 mW.

10.2 Straps
-----------

The floorplan's power-grid step draws the straps in the table below. Each
line gives the straps of one net, and the VDD and VSS straps of a layer lie
side by side in pairs.

.. table:: Supply straps of the top

   ======  ==========  ========  ===========  =========================================
   layer   direction   width     pitch        extent
   ======  ==========  ========  ===========  =========================================
   M1, M2  horizontal  0.018 um  0.54 um      rails of every row
   M5      vertical    0.12 um   2.7 um       spine, channels and edge strips
   M6      horizontal  0.544 um  one band     2 um inside each spine edge, middle of
                                              the north and south edge strips
   M6      horizontal  0.544 um  one band     along the spine's centre, added by the
                                              repair stage
   M6      horizontal  0.288 um  10.8 um      one piece across each channel and the
                                              east and west edge strips
   M7      vertical    0.544 um  10.8 um      whole die, with one more strap in every
                                              10.8 um over the 40 um of each slice next
                                              to the spine
   M8      horizontal  1.6 um    5.4 um       whole die
   M9      vertical    2.0 um    12.5 um      whole die, every fourth pair under a bump
                                              column
   ======  ==========  ========  ===========  =========================================

M8 and M9 carry no signals, so their straps are as dense as the spacing rules
allow. Straps of 1.6 um need 1.0 um between them on M8, which allows 2.0 um at
most, and a pair every 5.4 um leaves 1.1 um. The M9 pair of each bump column
lies under its pads, and the three pairs between the columns lie outside
them, so each bump feeds only the strap of its own net. M7 is shared with
the signals that cross the slices and keeps 10.8 um.

The floorplan's grid gives the spine M6 only in its two bands, so that
every M6 track between them is left to the 512 load-return wires from end
to end. Across the spine the M5 straps alone then carry the rows' current
to the bands, up to 28 um, which sets their pitch. With that grid, run 09's
repaired layout dropped 1.91% (VDD) and 1.95% (VSS) at the spine's centre,
over the top's 1.9%. The repair stage therefore adds a third band pair
along the spine's centre (``flow/tfu_top/eco_grid.tcl``): a copy of the
lower band with its M5-M6 and M6-M7 vias, 1.5 um of the spine's 60 um of
M6 tracks, drawn before the stage routes every net again. The longest M5
run across the spine is then 14 um. In the channels and the east and west edge strips the M6
pieces join the M5 straps to the M7 straps above, and take less than a tenth
of a channel's M6 tracks. Vias between M6 and M7 are drawn at a cut pitch of
0.34 by 0.08 um and those between M8 and M9 at 0.114 um, which the kit's rule
deck needs.

10.3 Current per bump and per strap
-----------------------------------

The currents below are at 1.25 times the peak workload's power, from the
static analysis of run 05's routed cells on this grid (``make top-ir-placed``
with ``TOP_IR_REGRID=1``). Each strap figure is the largest current in one
segment of that layer. The kit gives no current density limits, so they are
not judged.

.. table:: Current at 1.25 times the peak workload's power

   ====================  =========  =========  =====================================
   element               VDD        VSS        where
   ====================  =========  =========  =====================================
   bump, mean            9.7 mA     10.0 mA    398.3 mA over 41 and 40 bumps
   bump, largest         17.8 mA    15.7 mA    at x = 178.9 um, y = 293.5 and 43.5 um
   M9 strap              3.7 mA     2.4 mA     next to a bump
   M8 strap              2.1 mA     1.6 mA     over a slice
   M7 strap              1.3 mA     1.6 mA     over a slice
   M6 band               0.54 mA    0.50 mA    spine
   M6 piece              0.16 mA    0.21 mA    channels and edge strips
   M5 strap              0.21 mA    0.24 mA    spine
   ====================  =========  =========  =====================================

10.4 Path from a bump to a channel row
--------------------------------------

The row of the middle channel at (230.4, 145.0) um lies under the VDD bump at
(228.9, 143.5) um, which feeds the M9 strap right above the row. The table
below gives the resistance of each element on the VDD path from that strap,
from the kit's sheet and cut resistances, with 0.401 ohm per square on M7 to
M9.

.. table:: VDD path from the bump at (228.9, 143.5) um to the row at (230.4, 145.0) um

   ================================  ====================  ==========
   element                           size                  resistance
   ================================  ====================  ==========
   M8-M9 via under the pad           252 cuts              0.03 ohm
   M8 strap to the channel's M7      1.6 by 7.4 um         1.9 ohm
   M7-M8 via                         147 cuts              0.06 ohm
   M7 strap to the nearest piece     0.544 by 1.4 um       1.0 ohm
   M6-M7 via                         6 cuts                1.4 ohm
   M6 piece to an M5 strap           0.288 by 6.6 um       8.7 ohm
   M5-M6 via                         2 cuts                5.9 ohm
   M5 strap to the row               0.12 by 0.7 um        2.7 ohm
   M2 to M5 via stack                3, 2 and 2 cuts       20.2 ohm
   M1 and M2 rails to the cell       0.018 by 0.7 um       19 ohm
   ================================  ====================  ==========

Below M7 the path carries only the channel's own load, about 0.2 mA for each
net and piece at 1.25 times. Without the pieces the same row reached M7
only along 70 um of M5 to the spine's band, 270 ohm for each strap, and run
05 dropped 16.5% there.

10.5 Drop
---------

The table below gives the worst static drop of each rail at the peak
workload's own power, where the top's limit is 1.9%. The estimates come from
``make top-ir-placed``, which feeds the grid at the bumps' feed points with
the cell power of run 05's sign-off. A placed database has no tree or
repair buffers yet, which leaves out 8.9 of the top cells' 24.2 mW, so run
05's routed cells on this grid give the closer estimate. Placed again with
this grid, the top repeats run 05's placement exactly (760,043 um of
half-perimeter wire length), so the two placed rows differ only in the grid.

.. table:: Worst static drop at the peak workload's power

   ===========================  ==========  ======  ======  ===================================
   database                     grid        VDD     VSS     worst place
   ===========================  ==========  ======  ======  ===================================
   run 05 routed, sign-off      run 05      16.53%  16.63%  middle channel (230.4, 145.0)
   run 05 routed cells          this grid   1.51%   1.55%   spine at the first load-return
                                                            stage (100.9, 243.8)
   run 05 placed                run 05      3.76%   3.74%   east edge strip (451.7, 140.7)
   run 05 placed                this grid   0.95%   1.04%   VDD at the first load-return stage
                                                            (100.6, 243.3), VSS at slice 3's
                                                            pins
   run 09 repaired, sign-off    this grid   1.91%   1.95%   spine's centre (224.9, 243.8)
   run 09 repaired cells        with the    1.09%   1.18%   VDD in the middle channel
                                centre                      (227.0, 375.6), VSS at the first
                                band                        load-return stage (99.8, 256.5)
   run 10 repaired, sign-off    with the    1.08%   1.19%   first load-return stage
                                centre                      (99.8, 256.8 and 256.5)
                                band
   ===========================  ==========  ======  ======  ===================================

On run 05's routed cells the M6 pieces alone left 2.53% (VDD) in the middle
of the spine. The denser M8 and M9 straps brought this to 2.23%, with the
slices' pins down from 1.41% to 0.92%, and M5 at 2.7 um then to 1.51%.
Runs 06 to 09 were signed off on this grid, the last at 1.91% and 1.95%
with the L1 return repeaters and the repair stage's delay cells by the
spine's centre. The row "run 09 repaired cells" is ``make top-ir-placed``
on a copy of run 09's repaired layout with the centre band added, and
repeats sign-off's figures on the layout without it; run 10 is signed off
with the band.

11. Verification
================

The testbench ``tfu_tb`` checks the top at its ports against the cases that
the reference model writes (``model/make_cases.py``). Its texture L1 model
keeps the credit rules of the interface document, returns a credit when it
takes a request, and answers after a fixed 16 cycles in the sustained and
peak runs, or after 1 to 40 cycles in any order in the random runs. With 32
blocks in flight at most (four per slice), a 16-cycle latency keeps the
one-block-per-cycle return full.

.. table:: Testbench runs

   =================================  ===============================================
   run                                what it shows
   =================================  ===============================================
   test=workload                      hit throughput and latency, a request
                                      taken in every cycle, hits after
                                      ``res_ready`` stalls of 1, 2, 3, 7 and 20
                                      cycles and of random length (section
                                      10.1), a descriptor write and MBIST start
                                      under sustained hits, then the peak
                                      workload (section 11.2)
   test=random, seeds 1 to 3          random traffic over every map type, format
                                      and ETC2 mode, random ``res_ready`` stalls,
                                      returns out of order
   test=corners                       fold corners and edges at 4, 8 and 2,048
                                      texels, returns at the least round trip,
                                      then the corner and hit cases with
                                      ``res_ready`` toggling in every cycle and
                                      with random stalls (section 11.1)
   test=core_reset                    ``rst_n`` alone in mid-traffic with credits
                                      spent, stale returns, first credit at edge 5,
                                      and a 20 ns reset under sustained hits
   test=apb_reset                     ``presetn`` alone in each cycle of an access,
                                      and during a quiesce with ``res_ready`` low
   test=both_resets, seed 4           both resets together from a random state
   test=descriptor                    descriptor write and MBIST start under
                                      traffic, then each with 11 and with 12
                                      requests outstanding and ``res_ready``
                                      low (section 11.1)
   test=mbist                         MBIST pass, then a planted SRAM fault
   test=registers                     register map, clamping and errors
   test=misses                        stale returns before the first credit,
                                      fetch order after reset and in steady
                                      state, a lone hit with ``res_ready`` low,
                                      one tap missing alone, five entries pending
   =================================  ===============================================

The slice's coverage and mutation checks also run the slice testbench
``tfu_slice_tb``, which drives one ``tfu_slice`` at its ports in place of the
top. Every map is a 4-texel RGB8 map (maps 0 to 3 octahedral, 4 to 7
dual-paraboloid), and both halves of every block return hold the block that
decodes to white, so every result must be white. Its L1 model answers each
fetch after 6 cycles. The bench check does not run it, and it does not count
at a release. Its runs are listed below.

.. table:: Slice testbench runs

   =================================  ===============================================
   run                                what it shows
   =================================  ===============================================
   test=short_reset, seeds 1 and 2    ``rst_n`` low for a single edge at each cycle
                                      from 2 to 40 of a burst of 48 footprints, no
                                      result in the 24 cycles after it, then exactly
                                      one white result for each of 48 new
                                      footprints, and no SRAM access in 16 idle
                                      cycles after every reset and every burst
   =================================  ===============================================

11.1 Results and latency
------------------------

Every result is checked against the case in request order, and a result
taken with no request outstanding fails the run. While ``res_valid`` waits
with ``res_ready`` low, ``res_valid`` and ``res_data`` must hold. The
backpressure passes of ``test=corners`` offer every request of the corner
case (322) and then of the hit case (600) again, once with ``res_ready``
toggling at every edge and once with random stalls. In the corner case
requests are offered in 60% and ``res_ready`` is high in 50% of the cycles,
and in the hit case requests come in every cycle with ``res_ready`` high in
50%. Hits arrive faster than the result port drains them, so the result
FIFOs fill and the slices wait for result credits. Each pass fails unless it
takes exactly as many requests and results as the case holds and holds a
result with ``res_ready`` low at least once.

Hit latency is judged against the limit of 12 cycles from the edge that
takes a request to the edge that takes its result, not against the
pipeline's present figures. The workload run prints the worst sustained
hit as ``hit_latency_cycles``, and the lone hit of ``test=misses`` must
raise ``res_valid`` with ``res_ready`` low by edge 11. The bench drives
``res_ready`` after the falling edge and reads ``res_valid`` only at rising
edges, so no check depends on ``res_valid`` answering ``res_ready`` in the
same cycle.

A stall of ``res_ready`` leaves results waiting in the top. In a stream
offered in every cycle each later result then waits one more cycle for every
edge at which an offered result was refused, until the port next has no
result to offer. The stall passes of the workload run therefore judge every
result by its latency less the refusals since the port was last empty. They
run the hit case, in which every footprint hits, first with one stall of 1,
2, 3, 7 or 20 cycles in a stream offered in every cycle, each from an empty
unit, and then with stalls of 1 to 30 cycles at random while requests are
offered in 50 to 100% of the cycles. The worst of these is printed as
``hit_latency_after_stall_cycles`` and must not exceed 12. The check fails
in particular when the port is empty while a hit's result is still
outstanding 12 cycles after its request. The figures of the bench run of the
port stage (``signoff run signoff/tfu_top.toml --only lock,design,bench``)
are listed below. The whole latency is that of hits taken after the stall
ended. Over the random stalls the latency less refusals is also at most 11.

.. table:: Hits after one res_ready stall, test=workload

   ================  =========================  =============
   stall (cycles)    latency less refusals      whole latency
   ================  =========================  =============
   1                 11                         12
   2                 11                         13
   3                 11                         14
   7                 11                         18
   20                11                         12
   ================  =========================  =============

With ``res_ready`` low the top holds 11 results below the slices: eight in
each lane's result FIFO, the result register and the two registers of the
port stage. The descriptor run offers exactly 11 requests with ``res_ready``
low, waits until every block fetch has returned, and writes a descriptor
with its own value. It repeats this with 12 requests, and then both with an
MBIST start. With 11 the access must complete before any result is taken,
and the MBIST run must also end with the results still held. With 12 one
footprint stays in its slice, so the access must still be waiting after 200
``pclk`` cycles and complete only after ``res_ready`` rises. Every result
must then arrive in order and match the case.

11.2 Peak workload
------------------

The peak case ends the workload run. Each of its 200 requests carries eight
footprints on 2,048-texel maps, six octahedral and two dual-paraboloid, and
each footprint straddles a fold into four blocks that its lane has not used
before, so every tap misses. The eight slices can take more blocks than the
return's one per cycle, so the 128-bit return stays full. The bench flips
exactly 256 of the 512 ``lrb_in`` bits at every edge, in this run as in
every other.

The window between the figures ``peak_start_ns`` and ``peak_end_ns`` leaves
out the first and last 20 requests, and the sign-off's power check takes its
activity from that window at both levels. The bench folds every footprint
itself, by the interface document (section 2.4), and fails the run if a
footprint of the window lands in fewer than four blocks or does not fold,
if the block fetches differ from the blocks of the case, if the return is
idle in any cycle of the window, or if ``lrb_out`` does not toggle half its
bits. The window's figures from the top's bench run (``signoff run
signoff/tfu_top.toml --only lock,design,bench``) are listed below.

.. table:: Peak window of test=workload

   ==========================  ==========  ================================
   figure                      value       count
   ==========================  ==========  ================================
   peak_four_block_share       1.000       1,280 of 1,280 footprints
   peak_return_busy_pct        100.0       5,088 of 5,088 cycles
   peak_lrb_toggle_rate        0.500       256 of 512 bits in each cycle
   ==========================  ==========  ================================

11.3 Coverage and mutants
-------------------------

The sign-off's coverage and mutation checks run on these runs in CI. In the
run of 25 December (``build/signoff/func2``) the runs covered 90% of the
RTL's lines and branches, and every drawn mutant but one was caught or set
aside by the tool's rule. The survivor releases the core side's crossing
reset one ``clk`` cycle early (``u_core_crossing_reset.first_stage`` never
reset). Both sides of the crossing are reset by the same combined reset, and
the APB side holds its request toggle at 0 for at least two ``pclk`` edges,
so the core side sees no request edge in the extra cycle and no port
behaviour can show the change. It stays listed here as a known survivor.

With the stall passes and the cases with results held (section 11.1), the
top's coverage run (``signoff run signoff/tfu_top.toml --only coverage``)
reached 99.7% of the lines (764 of 766) and 99.0% of the branches (393 of
397). Its mutant run (``--only mutants -j 2``) caught 29 of the 30 drawn
mutants and 20 of the 20 in control logic, and the survivor is again the
crossing reset's first stage.

The slice's sign-off run of the 16-entry layout (run 06 of the slice) drew
two more survivors, numbers 23 and 90. Neither can change a port of the top,
so the slice testbench was written for them:

- Mutant 23 holds ``rst_n`` at 1 in the reset of the cache's
  ``texel_valid``. The register ahead of it, ``lookup_valid``, is reset, so
  the two designs differ only when a slice reset of a single edge meets a
  footprint in the SRAM read, and the stale bit then leaves the slice as an
  extra result. The top never gives a slice such a reset, because the slice
  reset is a top register behind the core reset synchroniser (section 7.2),
  and the minimum length of section 7.2 covers only resets at the top's
  pins. The specification gives the slice's own ``rst_n`` no minimum length.
  The slice testbench therefore takes a slice reset of any length, one edge
  included, to clear every footprint, credit and tag entry, since every
  register with a reset clears at the first edge with ``rst_n`` low. Its
  run pulses ``rst_n`` for one edge at each cycle of a burst, so that the
  reset meets footprints in every stage and in the SRAM read, and fails on
  any result that no footprint after the reset asked for.
- Mutant 90 holds the tag head's ``lookup_enable`` at 1. It drives only the
  SRAM clock gates and ``ce_in``, so the SRAMs also read in cycles without a
  lookup, and no result changes. The specification does not state in so
  many words that the SRAMs read only on lookups. It gates each SRAM's clock
  off in every cycle that neither reads nor writes it (sections 4 and 9),
  and by sections 3.2 and 3.3 only a lookup reads and only a fill writes. A
  slice that holds no footprint and no block (``idle`` high) must therefore
  leave every SRAM unaccessed, and the check takes this as its expectation.
  The SRAM model adds each access to a count in ``tfu_sram_watch_pkg``, and
  the slice testbench fails when the count rises over 16 idle cycles.

The mutation check of the slice, branch run of 26 December
(``signoff run signoff/tfu_slice.toml --only mutants -j 2``), caught both
in ``test=short_reset`` of the slice testbench. Its verdicts are compared
with those of run 06 below.

.. table:: Mutation check of the slice

   ===============  ==============================  ==============================
   figure           run 06                          branch run of 26 December
   ===============  ==============================  ==============================
   mutant 23        survived                        caught
   mutant 90        survived                        caught
   all modules      29 of 30                        30 of 30
   control logic    19 of 20, 1 set aside (99)      20 of 20, 1 set aside (99)
   ===============  ==============================  ==============================

No other mutant changed its verdict. The tool notes that ``tfu_tb`` alone,
which is what counts at a release, still catches 96.7% of all the drawn
mutants and 95.0% of those in control logic, since it cannot reach 23 or
90. With the slice testbench, the slice's coverage check of the same day
(``--only coverage -j 2``) reached 100% of the lines (391 of 391) and 99.6%
of the branches (227 of 228), as ``tfu_tb`` does alone.
