.. ===========================================================================
.. interface.rst : ports, registers and transfer rules of tfu_top
.. ===========================================================================

========================
DIKDIK-TFU interface
========================

DIKDIK-TFU filters eight bilinear footprints of environment maps per core
clock cycle. This document gives what is seen at the ports of ``tfu_top`` and
in its registers, fully enough to verify the unit from outside. The inside of
the unit is described in the specification (``doc/spec.rst``).

1. Ports
========

The ports are listed below by interface. Every port except the clocks and
resets is timed against the clock named in the table. An input is sampled at
the rising edge of its clock, and an output changes only after it.

.. table:: Ports of tfu_top

   ================  =====  =========  =========  ==================================================
   port              dir    width      clock      function
   ================  =====  =========  =========  ==================================================
   clk               in     1          core_clk   core clock, 943 ps
   rst_n             in     1          (async)    core reset, active low
   pclk              in     1          apb_clk    APB clock, 5 ns
   presetn           in     1          (async)    APB reset, active low
   req_valid         in     1          core_clk   a request of eight samples is offered
   req_ready         out    1          core_clk   the unit takes the offered request
   req_data          in     320        core_clk   sample of lane k in bits 40k+39 to 40k
   res_valid         out    1          core_clk   a result of eight lanes is offered
   res_ready         in     1          core_clk   the shader core takes the result
   res_data          out    384        core_clk   result of lane k in bits 48k+47 to 48k
   l1_req_valid      out    1          core_clk   block fetch request
   l1_req_addr       out    32         core_clk   16-byte aligned byte address
   l1_req_tag        out    8          core_clk   {slice[2:0], slot[4:0]}
   l1_credit         in     1          core_clk   one request credit returned
   l1_ret_valid      in     1          core_clk   block return
   l1_ret_tag        in     8          core_clk   tag of the request being answered
   l1_ret_data       in     128        core_clk   the 16 aligned bytes, byte i in bits 8i+7 to 8i
   apb_psel          in     1          apb_clk    APB select
   apb_penable       in     1          apb_clk    APB access phase
   apb_pwrite        in     1          apb_clk    APB write
   apb_paddr         in     12         apb_clk    APB byte address
   apb_pwdata        in     32         apb_clk    APB write data
   apb_prdata        out    32         apb_clk    APB read data
   apb_pready        out    1          apb_clk    APB access complete
   apb_pslverr       out    1          apb_clk    APB access error
   lrb_in            in     512        core_clk   load-return bus from the L1 data cache
   lrb_out           out    512        core_clk   load-return bus to the register file
   scan_en           in     1          both       scan shift enable
   test_mode         in     1          (static)   scan test mode
   scan_in           in     37         both       scan chain inputs
   scan_out          out    37         both       scan chain outputs
   ================  =====  =========  =========  ==================================================

In functional use ``test_mode`` and ``scan_en`` are held at 0, and
``scan_in`` is don't care. ``scan_out`` is 0 in the RTL. The chains are
stitched in the netlist (section 9).

2. Requests and results
=======================

2.1 Handshake
-------------

A request is taken at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both 1. A result is taken at an edge at which ``res_valid``
and ``res_ready`` are both 1. ``req_ready`` and ``res_valid`` come from
registers. Once ``res_valid`` is 1, it stays 1 and ``res_data`` stays stable
until the result is taken. ``req_ready`` may fall without a request being
taken. The shader core may change or withdraw an offered request.

Results come back in the order of their requests, and lane k of a result
belongs to lane k of its request. Every request gives exactly one result.
``res_valid`` is set one edge after a result is complete, whether or not
``res_ready`` is 1.

The unit takes one request per cycle while every footprint hits the
decoded-block cache and ``res_ready`` is 1. A lone hit is taken as result 11
cycles after its request is taken (request at edge 0, ``res_valid`` set at
edge 10, result taken at edge 11 with ``res_ready`` high). In a sustained
stream with ``res_ready`` high a hit takes 11 or 12 cycles. A result that
waits behind results held by ``res_ready`` is delayed by the edges at which
``res_ready`` refused an offered result since the port last had no result
to offer, and without those edges every hit meets the bound of 12 cycles.

2.2 Sample
----------

.. table:: Sample of one lane (40 bits)

   ======  =========  ============================================================
   bits    field      meaning
   ======  =========  ============================================================
   17:0    u          horizontal coordinate, unsigned, u / 2^18 of the face width
   35:18   v          vertical coordinate, unsigned, v / 2^18 of the face height
   36      face       dual-paraboloid hemisphere (ignored by octahedral maps)
   39:37   map        map index 0 to 7
   ======  =========  ============================================================

2.3 Result
----------

.. table:: Result of one lane (48 bits)

   ======  =======  ==============================================
   bits    field    meaning
   ======  =======  ==============================================
   11:0    R        red, unsigned, 8 integer and 4 fraction bits
   23:12   G        green
   35:24   B        blue
   47:36   A        alpha
   ======  =======  ==============================================

2.4 Filtering
-------------

Each lane is filtered on its own, from the map that its ``map`` field
selects. Let ``s`` be the map's LOG2_SIZE and N = 2^s its width in texels.
All arithmetic below is on integers.

Texel coordinates and weights. With U = u * 2^s - 2^17 (a signed number),
x0 = floor(U / 2^18) and wx = floor(U / 2^10) mod 256. y0 and wy come from
v in the same way. x0 lies in -1 to N-1. The four taps are
tap 0 = (x0, y0), tap 1 = (x0+1, y0), tap 2 = (x0, y0+1) and
tap 3 = (x0+1, y0+1).

Folding of an octahedral map (TYPE 0). The face is 0. A tap outside in x is
folded first, and the result is then folded in y:

- x = -1 gives x' = 0 and y' = N-1-y. x = N gives x' = N-1 and y' = N-1-y.
  Otherwise x' = x and y' = y.
- y' = -1 gives y'' = 0 and x'' = N-1-x'. y' = N gives y'' = N-1 and
  x'' = N-1-x'. Otherwise the tap is (x', y').

On a 64-texel map the tap (-1,-1) goes to (63,63), (-1,10) to (0,53),
(64,64) to (0,0) and (10,-1) to (53,0).

Folding of a dual-paraboloid map (TYPE 1). Both hemispheres share the x and
y axes, as in the Heidrich-Seidel parameterisation, so the back hemisphere
(face 1) is stored as seen through the front. A tap outside in x, in y or in
both is clamped to 0 to N-1 in each coordinate, and its face is inverted
once. On a 64-texel map the tap (-1,10) of face 0 goes to (0,10) of face 1,
(-1,-1) of face 0 to (0,0) of face 1, and (64,63) of face 1 to (63,63) of
face 0.

Texel fetch. The folded tap (x, y, face) lies in block (x div 4, y div 4) of
its face, at texel (x mod 4, y mod 4) of the block. Its colour is the
block's decoded RGBA8 texel (section 4).

Bilinear filter. For each channel c, with tap colours c0 to c3:

- h0 = c0 * (256 - wx) + c1 * wx
- h1 = c2 * (256 - wx) + c3 * wx
- value = h0 * (256 - wy) + h1 * wy
- result = floor((value + 2048) / 4096)

A result lies in 0 to 4080.

3. Texture L1 channel
=====================

3.1 Block address
-----------------

A block of map m lies at byte address
BASE + (face * 4^(s-2) + (y div 4) * 2^(s-2) + (x div 4)) * B,
modulo 2^32, where B is 8 for the 64-bit formats and 16 for the 128-bit
formats (section 4). Face 1 exists only for dual-paraboloid maps. BASE is
16-byte aligned. The request carries the address with bits 3 to 0 cleared,
and the return carries the 16 bytes there. A 64-bit block whose address has
bit 3 at 0 is in ``l1_ret_data[63:0]``, and one with bit 3 at 1 in
``l1_ret_data[127:64]``.

3.2 Requests and credits
------------------------

The unit sends at most one request per cycle, with ``l1_req_valid`` high for
that one cycle, and only while it holds a credit. Slices with fetches waiting
are served in round-robin order, starting from slice 0 after a core reset. Each request spends one
credit. Each cycle in which ``l1_credit`` is 1 returns one credit. The unit
holds at most 16 credits and has none after a core reset. The L1 must never
return more credits than the requests it has taken plus 16.

After ``rst_n`` rises, the unit counts ``l1_credit`` from the fifth rising edge
of ``clk`` on. Edge 1 is the first rising edge at which ``rst_n`` is sampled
high. The L1 must not set ``l1_credit`` at edges 1 to 4. The L1 grants its
credits after a core reset only once it has delivered every return for
requests taken before that reset.

3.3 Returns
-----------

Returns may come in any order, and at most one per cycle. Outside core reset
the unit takes a return at every edge at which ``l1_ret_valid`` is 1. A
return's tag names the slice (bits 7 to 5) and the block slot (bits 4 to 0)
of its request. A return whose slot has no request outstanding is dropped and
counted in the DROPPED register. A return at the first edge after its request
is allowed. The L1 returns each request exactly once.

After a core reset the unit drops every return, and counts it in DROPPED,
until it has counted the first ``l1_credit`` after that reset. A return at
the same edge as that credit is dropped too. Every return in that window
answers a request from before the reset, since the L1 grants no credit
until it has delivered those, so none can land on a slot that has been
allocated again. Returns sampled at edges 1 to 4 after ``rst_n`` rises may
meet the core domain still in reset and are then ignored without being
counted. From edge 5 on, every dropped return is counted.

4. Block formats
================

The map's FORMAT selects the block format. The 64-bit blocks follow the ETC2
and EAC definitions of the Khronos Data Format Specification (section
"ETC2 Compressed Texture Image Formats"), which read the eight bytes of a
block as one big-endian 64-bit word: the byte at the lowest address holds
bits 63 to 56.

.. table:: Block formats

   ======  ================  =======  ===================================================
   code    format            bytes    decoded RGBA8 texel
   ======  ================  =======  ===================================================
   0       ETC2 RGB8         8        R, G, B of the block, A = 255
   1       ETC2 RGB8A1       8        punch-through: R, G, B, A = 255, or 0, 0, 0, 0
   2       ETC2 RGBA8        16       EAC alpha in bytes 0 to 7, ETC2 RGB in bytes 8 to 15
   3       EAC R11           8        R = R11 div 8, G = 0, B = 0, A = 255
   4       EAC RG11          16       R from bytes 0 to 7, G from bytes 8 to 15, B = 0, A = 255
   ======  ================  =======  ===================================================

Every mode of each format is decoded: individual, differential, T, H and
planar for ETC2, with the opaque flag of RGB8A1, and every table and
multiplier of EAC. EAC R11 and RG11 are the unsigned formats. R11 is the
11-bit value of the EAC definition, clamped to 0 to 2047, and
EAC alpha is the 8-bit value of the EAC definition.

5. APB registers
================

5.1 Access
----------

The APB port follows the AMBA APB protocol with wait states and errors. Every
register is 32 bits wide at a word address, and ``apb_paddr[1:0]`` are
ignored. The ID register belongs to the APB domain and answers in the first
access cycle. Every other register belongs to the core domain, and an access
to it crosses to the core and back, so it takes several ``pclk`` cycles. An
access to an address not listed completes with ``apb_pslverr`` set and no
effect. A write to a read-only register completes without error or effect.

.. table:: Register map

   ===============  =======  =====  ===========  =============================================
   address          name     type   reset        fields
   ===============  =======  =====  ===========  =============================================
   0x000            ID       RO     0x54465530   constant
   0x004            CTRL     WO     0            bit 0 MBIST_START (write 1); reads 0
   0x008            STATUS   RO     0            bit 0 MBIST_DONE, bit 1 MBIST_BUSY,
                                                 bit 2 MBIST_FAILED
   0x00C            FAIL     RO     0            bit 4k+j: SRAM j of slice k failed
   0x010            DROPPED  RO     0            bits 15:0 dropped returns, saturating
   0x100 + 8m       BASE m   RW     0            bits 31:4 BASE of map m, bits 3:0 read 0
   0x104 + 8m       CONFIG   RW     0x00000002   bits 3:0 LOG2_SIZE, bit 4 TYPE,
                    m                            bits 7:5 FORMAT
   ===============  =======  =====  ===========  =============================================

LOG2_SIZE is stored clamped to 2 to 11 (4 to 2,048 texels). A FORMAT of 5 to 7
is stored as 0. TYPE 0 is octahedral and 1 is dual-paraboloid. Bits that the
table does not list read 0.

MBIST_DONE is set when a test run ends and cleared when one starts.
MBIST_BUSY is 1 while it runs. A run keeps MBIST_BUSY at 1 for 1,288 ``clk``
cycles. MBIST_FAILED is the OR of the FAIL bits, which are cleared when a
run starts.

5.2 Descriptor writes and MBIST start
-------------------------------------

A write to a BASE or CONFIG register, or a write of 1 to MBIST_START, first
quiesces the unit. Whatever the traffic, ``req_ready`` falls at most 16
``clk`` cycles after the ``pclk`` edge that samples the setup phase of the
access (``apb_psel`` 1, ``apb_penable`` 0), or, for an access that starts
while the APB domain is in reset, after the third ``pclk`` edge at which
``presetn`` is sampled high. It is held at 0 from that request boundary
until every request taken before it has left the slices and no block fetch is
outstanding. Results of those requests may still wait at ``res_data``:
below the slices the unit holds 11 results (8 in each lane's result FIFO,
the lane's result register and the two registers of the result port). With
``res_ready`` held low, an access therefore completes with at most 11
requests outstanding, and with more it waits until results are taken. The
new value is then applied, every cached block is invalidated, and only then
does the APB access complete. Requests taken before the quiesce are filtered
with the old descriptors, and requests taken after it with the new ones.
``req_ready`` is 1 again at the latest at the first ``clk`` edge after a
descriptor write's access completes, and one ``clk`` edge after MBIST_DONE
is set at the end of a run. A write of 1 to MBIST_START while a run is busy
completes without effect. A start that meets the end of a run either starts
a new run or has no effect, and a read of STATUS after it completes tells
which.

6. Clocks and resets
====================

``core_clk`` and ``apb_clk`` are asynchronous to each other. Both resets are
asynchronous to both clocks. Either clock may run slower than its rated
period, and may stop while its domain is idle. ``pclk`` may also stay
stopped while ``presetn`` is held low. A reset lasts at least 20 ns, four
``pclk`` cycles and 21 ``clk`` cycles, counted with both clocks running.

.. table:: Resets

   ========  ===================  ==========================================================
   reset     minimum low time     what it clears
   ========  ===================  ==========================================================
   rst_n     20 ns, 4 ``pclk``    every core register: requests, results, cached blocks,
             and 21 ``clk``       credits, descriptors, MBIST status, DROPPED
             cycles
   presetn   20 ns, 4 ``pclk``    the APB interface and its pending access
             and 21 ``clk``
             cycles
   ========  ===================  ==========================================================

Either reset also clears the register crossing between the two domains in both
domains, so a reset of either domain alone leaves both sides idle. While the
core domain is in reset:

- ``req_ready`` and ``res_valid`` are 0 and ``l1_req_valid`` is 0;
- ``l1_credit`` and returns are ignored;
- an APB access to a core register completes with ``apb_pslverr`` set and no
  effect, and so does an access that was waiting for the core when the reset
  came.

An access that starts after ``rst_n`` rises completes normally. One whose
setup phase is sampled at the last ``pclk`` edge before ``rst_n`` rises may
complete either way.

An APB access that starts while the APB domain is still in reset waits with
``apb_pready`` at 0 until the domain leaves reset, and then completes
normally. A presetn pulse during a descriptor write that has not been applied
cancels the write. The core then resumes taking requests with the old
descriptor. A cancelled write has no effect, on the cached blocks too. A
write that was applied before the pulse reached the core stays applied,
although its access does not complete.

The load-return bus is not reset.

7. Load-return bus
==================

``lrb_out`` equals ``lrb_in`` as sampled two rising edges of ``clk`` earlier,
when ``scan_en`` was 0 at both edges, through both resets. While ``scan_en``
is 1 the two stages shift as part of chains 32 to 35.

8. Test modes
=============

.. table:: Modes

   ======  ===========  =========  ==============================================
   mode    test_mode    scan_en    use
   ======  ===========  =========  ==============================================
   func    0            0          normal operation
   shift   1            free       scan shift and capture, both clocks at 10 ns
   mbist   0            0          MBIST run started over APB
   ======  ===========  =========  ==============================================

9. Scan chains
==============

There are 37 chains. ``scan_in[4k+j]`` and ``scan_out[4k+j]`` are chain j of
slice k, for k = 0 to 7 and j = 0 to 3. Chains 32 to 35 hold the top's
core-domain registers and chain 36 its APB-domain registers. The chain
lengths and their order are written by the flow to the build folder. A
chain's output is the inverse of its last register when that register has an
inverting scan output.
