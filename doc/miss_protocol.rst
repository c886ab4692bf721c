.. ===========================================================================
.. miss_protocol.rst : model check of the slice miss protocol
.. ===========================================================================

=============================
DIKDIK-TFU miss protocol
=============================

1. Protocol
===========

A slice fetches a missing block by allocating a tag entry for its key. The
entry turns pending, a return buffer entry is reserved, and the fetch goes to
the top's fetch queue with the entry's slot as its tag. The top sends one
fetch per cycle to the texture L1 while it holds a credit, and routes each
return to the slice and slot named by its tag. A return for a pending slot
enters the return buffer, the decoder takes the oldest buffered block, and
the entry turns valid once both SRAM words of the block are written. The
footprint in F2 and the head (together, the window) wait in order until all
their slots are valid and then read the SRAMs.

Two Murphi models check this protocol before its RTL is written. Both are in
``model/murphi`` and are run by ``make model``, which calls
``model/murphi/run.sh``.

.. table:: Models

   ====================  ==============================================================
   model                 contents
   ====================  ==============================================================
   miss_messages.m       messages between the tag stage, the top's fetch path and the
                         L1, with credits, returns in any order, the return buffer,
                         drops and core resets, as atomic steps
   tag_pipeline.m        the tag stage cycle by cycle, with the tag array, head, F2,
                         victim pointer, result credits, return buffer, decoder
                         writes, SRAM words and invalidate
   ====================  ==============================================================

The messages and the state in which each one is expected are listed below.
A message that arrives in any other state stops the check with an error.

.. table:: Messages

   =================  ===========  ===========  ==============================================
   message            from         to           expected when
   =================  ===========  ===========  ==============================================
   fetch              tag stage    top queue    a return buffer entry is free to reserve
   l1_req             top          L1           the top holds a credit
   l1_credit          L1           top          the top holds fewer than L1_CREDITS
   l1_ret, kept       L1           slice        the slot is pending and its block has not
                                                arrived, and the top has counted a credit
                                                since the last core reset
   l1_ret, dropped    L1           slice        the slot is not pending, or no credit has
                                                been counted since the last core reset
   block taken        buffer       decoder      the decoder is idle
   fill               decoder      SRAM, entry  the entry is pending for the block's key
   =================  ===========  ===========  ==============================================

2. Tag stage timing
===================

The second model follows the tag stage edge by edge. Every decision of a
cycle is taken from the registers at the start of that cycle, and its effect
is seen from the next cycle. The decisions of one cycle are listed below in
order of priority.

.. table:: Decisions in one cycle

   ====  ===================  ================================================================
   #     decision             condition
   ====  ===================  ================================================================
   1     fill write           a decoder block in its fourth or sixth cycle after its take
   2     head to read         every head slot valid, no fill write
   3     F2 to read           every tap has a slot, all valid, result credit free, head
                              empty, no fill write
   4     F2 to head           every tap has a slot, result credit free, F2 not going to
                              read, head empty or going to read in this cycle
   5     allocation           key of the lowest missing tap registered in the cycle before
                              (a tap missed, reservation free), victim exists, so one key
                              is allocated every second cycle
   6     block taken          buffer not empty, last take four or more cycles back
   7     return kept          slot pending and its block not yet arrived
   ====  ===================  ================================================================

The SRAM address of a footprint going to read is latched at the end of its
lookup cycle, and its texels are registered one cycle later. The model
requires that no fill writes a slot of that footprint in either cycle.

Decision 5 is that of the RTL, which registers no miss in a cycle in which
it allocates. The model allocates in the cycle of the miss (section 6).

3. Rules decided by the model
=============================

The specification leaves the points below open. The models use these rules,
and the RTL and the testbench must follow them.

- R1. The top drops every return from a core reset until it counts the first
  ``l1_credit`` after that reset, including a return at the edge of that
  credit. Such a return is counted in DROPPED.
- R2. At a core reset the L1 counts all its credits as returned. It grants at
  most 16 afterwards, and the first only after its last return for a request
  taken before the reset.
- R3. An allocation serves the lowest-numbered missing tap. Taps with the
  same key share it. The new pending entry is seen by lookups from the next
  cycle, so a footprint leaves F2 at the earliest in the cycle after its last
  allocation.
- R4. The victim is the lowest-numbered invalid entry that may be evicted.
  Without one, it is the first entry that may be evicted after the last
  allocated entry, in increasing order with wrap. Every allocation moves the
  pointer to the allocated entry.
- R5. An entry is used by the head while the head holds it at the start of
  the cycle, so the head's slots stay protected in the cycle in which it goes
  to read. A footprint that has gone to read is not protected.
- R6. The footprint in F2 may become the head in the cycle in which the head
  goes to read. At most one footprint goes to read per cycle, the head first.
- R7. A result credit is spent when a footprint leaves F2, to the head or to
  the read.
- R8. The decoder takes the oldest buffered block when its last take is four
  or more cycles back, which frees the block's reservation. A block taken at
  edge 0 writes word 0 at edge 4 and word 1 at edge 6, and its entry is seen
  valid from the cycle after edge 6. The decoder therefore holds up to two
  blocks.
- R9. ``invalidate`` clears every entry and its key. It is raised only while
  the slice holds no footprint, pending entry, buffered block or decoding
  block.

4. Findings
===========

The findings are listed below. Finding F1 changes the interface, and the
others correct or confirm statements of the specification.

.. table:: Findings

   ====  ==========================================================  ==========================
   #     finding                                                     consequence
   ====  ==========================================================  ==========================
   F1    A stale return can land on a reused slot even when the L1   Rule R1. Interface 3.3
         keeps its credit contract. After a core reset the slice     and specification 3.3 and
         allocates and marks a slot pending before it holds a        6.2 must state it.
         credit, because the fetch waits in the top queue. A
         return from before the reset then finds the slot pending
         and is kept. Bench case B1.
   F2    When the L1 grants a credit after a reset while a return    Contract of interface 3.2
         from before it is outstanding, that return lands on a       confirmed as necessary.
         reused slot even with rule R1. Bench case B2.
   F3    Pending entries can outnumber the return buffer entries,    Specification 3.2 must
         by the blocks in the decoder. The bound "at most 4          give the bound as 6, the
         pending" of the specification does not hold.                buffer and two decoder
                                                                     blocks.
   F4    Every pending entry is used by the head or by the           Victims exist whenever
         footprint in F2. The entries in use are therefore at most   TAG_ENTRIES is above 8.
         the 8 taps of the window, and a pending entry is never      The pending test in the
         a victim candidate.                                         victim choice may stay.
   F5    A read is never held by a fill write. Every fill is for a   The hold costs no
         block that the window waits on, and fills write on          throughput. It is kept
         alternate cycles, so a slot turns valid in a cycle          as specified.
         without a write.
   F6    The first fill write of a block comes at least six cycles   The least round trip of
         after its allocation even with a return in the cycle after  specification 3.3 holds
         the fetch. A footprint that has gone to read is never       with margin.
         overwritten before its texels are registered.
   ====  ==========================================================  ==========================

The ownership, data, order and liveness properties hold in both models with
rule R1 in place. Credits stay within L1_CREDITS, the return buffer never
overflows, keys stay unique in the tag array, and every footprint in the
window can complete.

5. Bench cases
==============

Each counterexample is given below as a sequence of events at the ports of
``tfu_top``. Maps 0 and 1 are 4-texel octahedral maps in ETC2 RGB8 (CONFIG
0x2) with BASE 0x0000 and 0x1000, holding blocks of clearly different
colours. A sample at u = v = 0x20000 lands all four taps in block (0,0) of
its map, so slice k fetches it with tag 32k and slot 0.

5.1 B1: stale return before the first credit
--------------------------------------------

1. Write BASE and CONFIG of maps 0 and 1. Grant 16 credits.
2. Send a request with every lane at u = v = 0x20000, map 0. Eight fetches
   go out for address 0x0, tags 0x00, 0x20 to 0xE0. The L1 holds them.
3. Hold ``rst_n`` low for 20 ns and release it. Grant no credit.
4. Write the descriptors again, since the reset cleared them.
5. Send the same request with map 1. Every slice allocates slot 0 again.
6. Return the eight held fetches with the data of address 0x0.
7. Grant credits. The unit fetches address 0x1000 with the same tags, and
   the L1 returns it.

The step 6 returns must be dropped, DROPPED must read 8, and the result of
step 5 must be filtered from the blocks of map 1. Without rule R1 the
result is filtered from map 0.

5.2 B2: credit granted before a stale return
--------------------------------------------

Steps 1 to 5 are those of B1. The L1 then grants a credit at edge 5 after the
reset, before returning the held fetches, and then returns the data of
address 0x0. The unit keeps the stale return and filters map 0 texels for
map 1. This breaks the L1 contract, so
it is not a stimulus for the unit. The bench's L1 model must refuse it: it
must flag a credit granted after a core reset while a return for a request
from before that reset is still owed.

5.3 B3: five entries pending
----------------------------

This case comes from a cover of finding F3. Map 0 is a 64-texel octahedral
map. Lane 0 sends a sample at u = v = 0, whose taps fold into blocks (15,15),
(15,0), (0,15) and (0,0), followed by a sample in block (5,5). The L1 holds
the first four fetches and then returns one. While the decoder holds that
block, slice 0 must send the fifth fetch, and both results must be correct.

6. Sizes and limits of the models
=================================

The models run at the smallest size at which two footprints compete for
entries, keys, buffer entries and credits. The sizes are listed below next
to the design's.

.. table:: Sizes

   ================  ===========  ===========  ======
   parameter         messages     pipeline     RTL
   ================  ===========  ===========  ======
   TAG_ENTRIES       3            3            16-32
   return buffer     2            2            4
   L1_CREDITS        2            (none)       16
   RESULT_CREDITS    (none)       2            8
   taps              2            2            4
   keys              4            4            2^22
   decoder blocks    2            2            2
   core resets       2            (none)       any
   ================  ===========  ===========  ======

The models leave the following out:

- one slice only, so the arbiter over eight slices and the tag's slice field
  are not checked;
- reset is one atomic step, so returns and credits while ``rst_n`` is low are
  not modelled apart from those after it;
- the message model lets any allowed entry be the victim and any step happen
  in any order, which covers the timing of the RTL but not its liveness under
  a fair schedule;
- the pipeline model has no reset, no L1 credits and no top queue, and the L1
  may return a block in any cycle after its allocation;
- the register between a miss and its allocation: the RTL allocates one
  cycle later, and at most every second cycle;
- liveness is checked as Rumur's "from every state a good state can be
  reached", so a starved footprint under an unfair L1 is not found;
- APB, descriptor writes, quiesce, MBIST and the block address are left out,
  and block data is represented by its key.

7. Runs
=======

``run.sh`` builds each model with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. The two variants with a
flag set false must fail on the named property, which keeps counterexamples
B1 and B2 reproducible. They run on one thread so that their traces repeat,
and the passing runs on two. A time-out, a missing tool or a missing state
count fails the run. The results of the last run are listed below.

.. table:: Runs

   ====================  ==============================  ==========  ============  ======
   run                   expected                        states      rules fired   time
   ====================  ==============================  ==========  ============  ======
   miss_messages         pass                            290,055     1,090,920     25 s
   stale_before_credit   fail, buffer within             2,084       5,629         0 s
                         reservations (B1)
   l1_credit_contract    fail, buffer within             3,601       10,356        0 s
                         reservations (B2)
   tag_pipeline          pass                            209,604     5,824,972     113 s
   ====================  ==============================  ==========  ============  ======

With the invariant "buffer within reservations" removed, both variants fail
on "return matches its slot" with a block of another key in the slot, which
is the wrong result of B1 and B2.

Each model was also run with planted faults, to show that its checks fail.
The results are listed below. None of the faults is left in the models. For
the last fault the assertions of finding F5 and one cover were removed,
because they fail first.

.. table:: Planted faults

   ===============  =============================================  =================================
   model            fault                                          failed on
   ===============  =============================================  =================================
   miss_messages    entries of the head allowed as victims         head slots owned, 10 rules
   miss_messages    head read only while F2 is empty               deadlock, 13 rules
   tag_pipeline     entries of the head allowed as victims         head slots owned, 11 cycles
   tag_pipeline     entry valid after the first word, and the      texels of another block or a
                    second word never written                      partly written block, 9 cycles
   tag_pipeline     head read only while F2 is empty               footprints complete (liveness),
                                                                   after 311 s
   ===============  =============================================  =================================
