.. ===========================================================================
.. design_review.rst : review findings against the plan
.. ===========================================================================

========================
DIKDIK-TFU design review
========================

1. Findings
===========

The plan was examined before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
slice boundary and the corners, the clock and power plans, and the design's
own hazards. Each finding below names its failing case, the fix that the
specification carries, and the test or run that covers it. A run marked
*open* has not been made yet, and its row says so.

.. table:: Review findings

   =====  ========  ==========================================  ==========================================  ==========================================
   id     severity  failing case                                fix                                         covered by
   =====  ========  ==========================================  ==========================================  ==========================================
   DR-1   serious   Two sample credits with a registered        Sample buffer of 6 and result FIFO of 8     bench ``test=workload``:
                    return give a 5-edge loop, so a lane        entries, each at least its credit loop      ``hit_footprints_per_cycle`` 8.0;
                    takes 0.4 footprints per cycle. The result  (specification 2.4), both bypassed when     ``test=corners`` with ``res_ready``
                    loop is 8 edges.                            empty.                                      toggling every cycle
   DR-2   serious   After one APB write both toggles are 1. A   Crossing flops of both domains reset by     bench ``test=apb_reset`` and
                    core reset alone replays the write, an      either reset, synchronised into each        ``test=core_reset``: each reset alone
                    APB reset alone writes zeros, and a         domain; a pending access ends with          in each cycle of a transfer, and an
                    pending access sees a false acknowledge.    ``apb_pslverr``.                            access right after each reset
   DR-3   serious   A fetch for slot 7 is outstanding at a      Credits are zero after reset and granted    bench ``test=core_reset``: reset with
                    core reset. After reset slot 7 is pending   only after every earlier return; a return   every credit spent, stale returns
                    for a new key, and the old return is        to a slot that is not pending is dropped    dropped and counted; Murphi
                    filtered as the new block. Old and new      and counted.                                ``miss_messages``
                    credits add up to 32.
   DR-4   serious   Two footprints miss four blocks each. The   A return buffer entry is reserved when      Murphi ``miss_messages`` and
                    buffer fills, a fifth return finds no       the fetch is sent and freed when the        ``tag_pipeline``; bench
                    entry and is lost, its entry stays          decoder takes the block.                    ``test=corners`` (least round trip)
                    pending and the unit stops.                                                             and ``test=workload`` (peak)
   DR-5   serious   A descriptor is rewritten while hits        Quiesce at a request boundary, wait for     bench ``test=descriptor``
                    stream. The invalidation waits for a        idle slices, apply, invalidate, then
                    drain that never comes, and a miss mixes    complete the access.
                    old and new texels. MBIST start likewise.
   DR-6   serious   Tap (-1,-1) on a 64-texel octahedral map    Fold x, then fold the result in y;          bench ``test=corners``; model
                    folded once lands at (0,64), outside the    (-1,-1) goes to (63,63).                    self-test ``model/test_model.py``
                    map.
   DR-7   serious   Slice views written with the driving cell   Views from an SDC without                   views of run 06 written one corner a
                    add 25 ps to every arc, so the top clocks   ``set_driving_cell``, one corner a          session; top run 05 balances the slice
                    the slices early and boundary paths miss    session; 30 ps top hold margin.             trunk on them (-18.8 ps SS, +20.7 ps
                    hold in flat timing.                                                                    FF); ``make flat-timing`` on the routed
                                                                                                            top of run 05: hold through the slice
                                                                                                            pins -37.4 ps at FF, run 06 -10.2 ps,
                                                                                                            run 07 +0.9 ps on the views with the
                                                                                                            earliest clock-to-output at FF, run 08
                                                                                                            +9.2 ps with 30 ps held on slice paths
                                                                                                            by the repair stage, run 09 +6.4 ps
                                                                                                            with delay cells on path branches,
                                                                                                            run 10 +8.1 ps, run 11 +5.6 ps, run
                                                                                                            12 +9.2 ps, run 13 +8.7 ps at FF and
                                                                                                            +32.0 ps at SS (result FIFO registers
                                                                                                            behind the slices' ``result_data``),
                                                                                                            setup and hold met flat from run 12
                                                                                                            on; failed by the script under 30 ps
                                                                                                            at FF; margin *open*
   DR-8   serious   The sign-off adds 2.0 mW to each SRAM's     Count stated as conservative; each SRAM's   IR at both levels from the peak
                    own 2.85 mW, 155 mW for 32 SRAMs.           clock gated off when idle; split            workload: slice 0.27% in run 06 and
                                                                re-derived after the first IR runs.         its rebuild (limit 0.5%); top run 05
                                                                                                            16.5% VDD, 16.6% VSS in the channels,
                                                                                                            run 10 1.08% VDD, 1.19% VSS (limit
                                                                                                            1.9%); ``make check-targets`` on run
                                                                                                            10: sum 1.35% and 1.45% (limit 2.4%)
   DR-9   minor     The latency count left out a register,      Edge table with both FIFOs bypassed: the    bench ``test=workload``:
                    so ``res_valid`` came after edge 11.        result is taken at edge 10.                 ``hit_latency_cycles`` at most 12
   DR-10  minor     The early SRAM clock was sized for 775      Offset sized from the 50 ps hold at FF,     slice sign-off of run 06 and of its
                    inputs and the tag array was placed in      about 35 ps; one place for the tag array.   rebuild by ``make signoff``: setup
                    two places.                                                                             +1.7 ps and hold +1.1 ps at SS, TT and
                                                                                                            FF in every mode
   DR-11  minor     An ``ICGx1`` into a 22-flop key register    Gates sized or their groups buffered by     sign-off ``clocks`` of run 06 and of
                    gives 90 ps of clock slew.                  the tree; long leaves split.                its rebuild: worst clock-pin slew 32.5
                                                                                                            ps at TT (limit 60 ps)
   DR-12  minor     Without a stated L1 latency the block       L1 model latency fixed at 16 cycles,        bench ``test=workload`` prints the
                    return can't be shown full.                 within what 32 blocks in flight cover.      return's busy percentage, 100.0
   DR-13  serious   A 64-bit block at 0x1008 is returned in     Requests carry the 16-byte aligned          bench ``test=random`` (formats 0, 1
                    bits 127:64 by one L1 and 63:0 by           address; the block is in bits 63:0 or       and 3 at odd block columns);
                    another, so every odd block decodes as      127:64 by address bit 3 (interface 3.1).    model self-test
                    its even neighbour.
   DR-14  serious   Credits pulsed in the cycles after          The L1 may grant from the fifth edge        bench ``test=core_reset`` grants the
                    ``rst_n`` rises are ignored while the       after ``rst_n`` rises, and the unit         first credit at exactly that edge
                    domain is still in reset, and are lost      counts every credit from there
                    for good.                                   (interface 3.2).
   DR-15  serious   The dual-paraboloid fold gave no texel      Both hemispheres share the x and y axes;    bench ``test=corners``; model
                    for an edge tap, and folding a corner in    an outside tap is clamped and its face      self-test (worked examples of
                    x and then y returned to the same face.     inverted once (interface 2.4).              interface 2.4)
   DR-16  serious   A ``presetn`` pulse during a quiesce        The quiesce sequence and its completion     bench ``test=apb_reset``: ``presetn``
                    leaves the core to finish the cancelled     are crossing state, cleared by either       during a quiesce with ``res_ready``
                    write and toggle its acknowledge, so the    reset; an unapplied write is cancelled.     low, then a second write checked by
                    next write completes before it is applied.                                              its results
   =====  ========  ==========================================  ==========================================  ==========================================

2. Result port stage
====================

The result port stage (specification 6.1) was examined against the
requirements, the specification and the change alone, before its RTL was
taken: a formal proof of the stage on its own (no result lost, duplicated,
reordered or changed while held, and empty after a reset edge), a
simulation of the whole top against the RTL before the change (13,293
results, random and toggling ``res_ready``, a long stall, MBIST and both
resets with the skid register full) and a four-state run. The findings and
what covers each are listed below.

.. table:: Findings on the result port stage

   =====  =============  ==========================================  ==========================================  ==========================================
   id     severity       finding                                     fix                                         covered by
   =====  =============  ==========================================  ==========================================  ==========================================
   DR-17  risk           Nothing in the flow places the stage at     ``flow/tfu_top/result_port_place.tcl``      top run 06: 770 registers placed
                         the south edge, on which its benefit        puts each port register above its pin and   (FLW-0910); output setup of
                         rests.                                      its skid register beside it.                ``res_data`` in the top's sign-off
   DR-18  risk           ``res_ready`` still crosses about 220 um    The strip's registers are one clock         setup from ``res_ready`` in the top's
                         along the edge to 386 loads.                region each 60 um, balanced to the mean.    sign-off of run 06
   DR-19  risk           ``res_valid`` still has a path from the     None; it is a register output gated by      output setup of ``res_valid`` in the
                         reset synchroniser in the spine.            the synchronised reset.                     top's sign-off of run 06
   DR-20  risk           The hit latency equals the bound of 12      None; a request-side stage would exceed     bench ``test=workload``:
                         cycles.                                     the bound.                                  ``hit_latency_cycles`` 12 and
                                                                                                                 ``hit_latency_after_stall_cycles`` 11
                                                                                                                 after stalls of 1 to 20 cycles
   DR-21  documentation  Interface 2.1 named the result register     Interface 2.1 says when ``res_valid`` is    text
                         as driving the port and gave 12 cycles      set and how held results delay the ones
                         after any stall.                            behind them.
   DR-22  documentation  With ``res_ready`` low a descriptor write   Interface 5.2 gives the 11 results held     bench ``test=descriptor``: a write and
                         or MBIST start now completes with up to     below the slices.                           an MBIST start with 11 requests
                         11 requests outstanding (9 before), and                                                 outstanding complete, with 12 they wait
                         this was stated nowhere.                                                                until results are taken
   DR-23  risk           The stage adds about 3,000 cells and 770    None; the cell counts are estimates.        top run 06 synthesis count and the
                         flops clocked every cycle.                                                              peak workload's power and IR in its
                                                                                                                 sign-off
   DR-24  documentation  Flow comments and names still described     The comments in ``post_detail_place.tcl``   text; lands with the rebuild that the
                         the result registers as driving the port.   and ``config.mk`` name the result port      new slice views need
                                                                     stage.
   DR-25  documentation  The README's timing row mixed the design    The README gives run 06's figures.          text
                         before and after the stage.
   =====  =============  ==========================================  ==========================================  ==========================================
