.. ===========================================================================
.. protocol.rst : model checking of the request, tag and staging protocol
.. ===========================================================================

=============================================
Gwalior-RFD Protocol Models
=============================================

1 Models
========

The ordering rules of Gwalior-RFD are checked in two Murphi models. The
first model (``murphi/rfd_protocol.m``) covers the messages between the MC
arbiter, the per-core queues, the configuration path, the tag ring and the
fabric. The second (``murphi/rfd_staging.m``) follows the staging buffer and
the dispatcher as written in ``rtl/rfd_stage.sv`` and ``rtl/rfd_dispatch.sv``,
cycle by cycle. Both are explicit-state models, and ``make model`` checks them
with Rumur outside CI. Section 5 names the testbench run that covers each
error trace, or states that none does yet.

Both models use the smallest sizes at which requests collide. The sizes are
listed below against the design's own.

.. table:: Model sizes

   ====================== ========== =============== ================
   Size                   Design     Messages model  Staging model
   ====================== ========== =============== ================
   Cores                  4          2               (none)
   Queue entries a core   4          2               (none)
   Tags                   512        4               4
   Frame slots            16         2               (none)
   Watermark range        16 bits    0 to 1          (none)
   Segments a window      1 to 1280  1 to 2          (none)
   Window descriptors     6          2               (none)
   Partitions             4          (none)          4
   Credits a partition    64         (none)          1
   Resets in one run      any        1               1
   ====================== ========== =============== ================

2 Messages Model
================

2.1 Normal operation
--------------------

A core's request transfers only in a state in which that core's ready bit is
high, and a transfer into a full queue is an error. A request begins to issue
when it heads its queue, its watermark holds in the frame table, no other
request is issuing, no configuration write is pending and a window
descriptor entry is free. Any released head may start, which covers every
round-robin order. Reads then take consecutive tags, one at a time, while
the front end holds a free tag. The fabric answers the outstanding reads in
any order. Staged segments leave in tag order, go straight to assembly
against the oldest open window, and free their tag, which reaches the front
end some steps later.

Core 1 writes the frame in slot 0 and reads only slot 1. It advances the
watermark of slot 0 by one row after each of its own windows returns, or
freely once it has no reference reads left. Software writes slot 1's
watermark to any value and lowers it at most once in a run. Each core sends
three requests in a run, so every run ends, and a run that ends with a
request still open is a deadlock.

2.2 Checks
----------

The checks below are made in every reachable state or transition. A
response that a state does not expect is an error rather than a drop,
because the modelled fabric keeps the interface rule of answering every read
once within 4,096 cycles.

.. table:: Checks of the messages model

   ========== ===================================================================
   Kind       Check
   ========== ===================================================================
   Ownership  a tag is allocated only while the block holds it free and the
              fabric owes no response for it, fresh or stale
   Ownership  free tags, tags on their way back and tags in use add up to the ring
   Data       every segment carries the core, request and segment index of the
              read issued for it, and never a stale response's data
   Order      segments reach assembly in issue order, and a core's windows
              return in the order of its requests
   Watermark  a request that begins to issue satisfies the latest watermark
              written before it, not only the frame table's value
   Deadlock   a run never stops with an open request
   Messages   a fresh response finds its tag outstanding, and a stale response
              arrives only inside the drain window
   ========== ===================================================================

2.3 Reset
---------

A reset clears the queues, the frame table, the tag ring and every open
window, and turns every response still owed by the fabric into a stale one.
The drain window then ends only once no stale response is owed, which is what
the 4,096-cycle answer bound and a window of the same length guarantee.
During the window every response is dropped, no request begins to issue and
no read is issued, while requests and configuration writes are accepted.

3 Staging Model
===============

3.1 Cycle
---------

One rule is one clock cycle. Its inputs are a fabric response (none, a fresh
response for a read that the fabric has taken, or a stale one),
a read from the front end, ``fab_req_ready`` and the set of partitions that
return a credit. The registers are those of the RTL: the request register
with its one-cycle-late view of the transfer, the north port register, the
outstanding and staged bits of every tag, the two single-port banks
(bank = tag[0]), the head tag with its copies of the head's and the next
tag's bits, the bank read in flight, the deal pointer, the per-partition
credits, the registered ``segment_ready``, the stage's ``tag_free`` register,
the two spine registers that carry it south and the front end's count of
tags in use.

Every decision of a cycle is taken from the register values at its start, as
listed below.

.. table:: Decisions in one cycle

   ===== ====================================================================
   Step  Decision
   ===== ====================================================================
   1     A beat in the north port register is kept if its tag is
         outstanding, and is dropped otherwise. A kept beat clears the
         outstanding bit, is written to bank tag[0] at address tag[8:1] and
         sets the staged bit.
   2     The segment offered to the dispatcher is the bank read data when a
         read was issued in the previous cycle, else a beat whose tag is the
         head while the head is outstanding (the bypass).
   3     The dispatcher takes the offered segment when ``segment_ready`` is
         high. The take clears the head's staged bit, winning over the bit
         that the bypassed beat's own write sets, and advances the head.
   4     A bank read is issued when ``segment_ready`` is high and the tag to
         read is staged. That tag is the head, or the next tag in a cycle in
         which the head is taken. The read waits while a beat in the north
         port register, kept or dropped, holds its bank.
   5     The deal pointer moves on with every take. ``segment_ready`` for the
         next cycle is set from the credit of the partition that the next
         segment goes to, counting a credit returned in this cycle.
   6     The take is registered as ``tag_free``, which crosses two spine
         registers before the front end counts the tag as free.
   7     A read transfers to the fabric in a cycle in which
         ``fab_req_valid`` and ``fab_req_ready`` are high, and its tag turns
         outstanding one cycle later. ``fab_req_valid`` is low in that cycle,
         so the same read is not sent twice.
   8     A response is captured in the north port register only outside the
         drain window.
   ===== ====================================================================

3.2 Checks
----------

The staging model checks that every segment is taken by the dispatcher
exactly once, in tag order, with the data of the read issued for its tag,
and never with a stale response. A bypass that coincides with bank read data,
a bank that is written and read in one cycle, a read of an entry that holds
no segment, a staged entry that is overwritten, a fresh response dropped as
not outstanding and a take for a partition without a credit are errors. A
tag must not be allocated while it is outstanding, staged, held in the
request or north port register, offered to the dispatcher, or owed by the
fabric. A free must never reach a front end that has no tag in use. Two
invariants hold in every state: partition credits are conserved, and the
head's copies of the staged and outstanding bits equal the bits themselves.
Reads of an undefined value are errors in the checker, so data taken from an
entry that was never written, or whose segment has already left, is caught.
Deadlock is checked by Rumur's stuck-state detection together with a
liveness property that every segment can still be dispatched.

4 Decisions
===========

The plan left the points below open. Each is stated as the RTL decides it,
and the staging model follows PD-1 to PD-4.

.. table:: Decisions for the RTL

   ===== =========================================================================
   Id    Decision
   ===== =========================================================================
   PD-1  A bank read is issued in every cycle in which ``segment_ready`` is high
         and the tag to read is staged, so reads follow one another at one a
         cycle. Read data is valid only in the cycle after the read. If
         ``segment_ready`` has fallen by then, the data is not taken and the
         head is read again once ``segment_ready`` is high. No read starts
         while ``segment_ready`` is low, to avoid reading a stalled head in
         every cycle.
   PD-2  A kept beat bypasses the banks when its tag is the head and the head is
         outstanding. The bypass never coincides with bank read data, because
         a head that has been read is staged and no longer outstanding. Every
         kept beat is written to its bank, bypassed or not. If the dispatcher
         takes the bypass, the staged bit set by that write is cleared in the
         same edge. If it does not, the beat stays staged and is read later.
   PD-3  A tag is freed when the dispatcher takes its segment
         (``tag_free <= segment_taken``). The dispatcher has no input
         register, and a taken segment goes to a partition with no tag, so no
         tag-indexed state outlives the take.
   PD-4  The drop decision for a response (drain window, tag not outstanding)
         uses the drain flag captured with the beat and the outstanding bit
         when the beat leaves the north port register. A dropped beat still
         holds its bank's port for that cycle.
   PD-5  No request begins to issue during the drain window, so no window
         descriptor reaches the assembler before reads can flow.
   PD-6  No request begins to issue while a configuration write is pending. A
         request that is already issuing finishes, because its watermark was
         checked when it began.
   PD-7  ``mc_req_ready[c]`` is computed from the queue fill after the edge, so
         it falls in the same edge that takes the last free entry.
   ===== =========================================================================

5 Counterexamples
=================

Each switch below turns one rule of the design into a variant that breaks it,
and ``make model-fault`` checks that the model then fails with the message
given. The traces of the staging model are those of the RTL's own rules.

.. table:: Counterexamples

   ======================= ====================================================
   Switch                  Scenario and message
   ======================= ====================================================
   SHARED_READY            Core 0 fills its queue with requests held on slot
                           0, which core 1 is writing. One shared ready falls,
                           core 1's reference read never transfers and the
                           watermark never advances (deadlock).
   ARBITER_HOLDS           The arbiter holds core 0's third request on the
                           port while core 0's ready is low, so core 1 never
                           reaches the port (deadlock).
   DRAIN_WINDOW, messages  Core 1 issues tag 0, reset follows, and the old
                           tag-0 response arrives after reset with no drain
                           window (stale response after the drain window).
   CFG_BLOCKS_ISSUE        Slot 1's watermark is written to 1 and then to 0,
                           and a queued request issues on the table's old
                           value before the second write lands (request
                           released on a watermark that a later write
                           replaced).
   FREE_AT_DISPATCH        The tag is freed when its response arrives, while
                           the segment is still staged, so a tag can be
                           reissued before it is read (every tag is free,
                           owned or on its way back).
   WRITE_WINS              Tag 1 waits in bank 1 for a partition credit. In
                           the cycle in which the credit returns and its read
                           is issued, the response for tag 3 holds bank 1
                           (bank written and read in one cycle).
   STAGED_CLEAR_WINS       Tag 0 is answered first and bypasses the banks, but
                           the staged bit set by its own write survives the
                           take. Once its free reaches the front end, tag 0 is
                           issued again (tag allocated while its segment is
                           still in the staging buffer).
   FREE_AT_TAKE            The tag is freed when its response is kept. Tag 1
                           is answered ahead of tag 0, the ring allocates tags
                           2 and 3 and then tag 0 again (tag allocated while
                           its read is still outstanding).
   READY_LOOKS_AHEAD       ``segment_ready`` is set from the partition just
                           served, before its credit is spent. With no credit
                           returned, tags 0 to 3 take the single credit of
                           partitions 0 to 3, and the next tag 0 goes to
                           partition 0 (segment dispatched to a partition
                           without a credit).
   DRAIN_WINDOW, staging   Tag 0 transfers, reset follows, and tag 0 is issued
                           again while the fabric still owes the old response
                           (tag allocated while the fabric still owes its
                           response).
   ======================= ====================================================

Both deadlock traces first spend the run's one reset, because the checker
counts a pending reset as a way out of a stuck state.

The testbench runs that cover each scenario are listed below. A scenario
counts as covered only when a run reaches it and a check of the bench would
fail if the rule were broken. The port assertions are those of the
testbench's protocol checker, which is active in every run.

.. table:: Coverage by the testbench runs

   ======================= ===================================================================
   Switch                  Run or assertion
   ======================= ===================================================================
   SHARED_READY            ``test=watermark``. Core 0 fills its queue with windows held on
                           slot 2 while core 1's twelve windows on the same slot must
                           return, and ``mc_req_ready[0]`` must be low. A shared ready
                           stalls core 1 and the run fails on the missing windows.
   ARBITER_HOLDS           The assertion "mc_req_valid with the core's ready low", in every
                           run. It is a rule on the arbiter, and the bench arbiter offers
                           only cores whose ready is high, so the trace is never driven.
   DRAIN_WINDOW, messages  ``test=reset``, which resets with all 512 tags outstanding and
                           answers the stale reads across the drain window up to the last
                           cycle allowed, and ``test=reset_short``. The assertion
                           "fab_req_valid in the drain window" holds in every run.
   CFG_BLOCKS_ISSUE        ``test=watermark``. A window held at watermark 0, with three more
                           windows of its core held behind it, is released by a write of 40
                           rows, and the next packet lowers the watermark to 20. The window
                           may begin to issue only up to the cycle of the second data word.
                           Its core's ready bit stays low until it begins and rises at most
                           three cycles later, so a first rise more than three cycles after
                           that data word fails the run. Two more windows transfer after the
                           second data word, need 32 rows and must stay held until the
                           watermark is raised again.
   FREE_AT_DISPATCH        ``test=wrap``. After the wrap traffic the ring is filled with 512
                           outstanding reads. Every tag but the oldest is then answered,
                           newest first, and the oldest is held for 200 cycles more. No
                           segment can leave the staging buffer meanwhile, so a read issued
                           in that time fails the run. An early free reissues the oldest
                           tag first, which the tag reuse check also catches, and then
                           answered tags, whose staged data the new answers would overwrite
                           before the output compare.
   WRITE_WINS              ``test=workload``, ``test=random`` (seeds 1 and 2), ``test=wrap``
                           and every other run except ``test=latency``. A read of a bank
                           held by a response is lost to the macro's write, and the output
                           compare fails on the wrong data.
   STAGED_CLEAR_WINS       ``test=wrap``, and every run past 512 reads. Each run has bypasses,
                           and after a wrap the stuck bit makes the head read its old beat
                           when the new answer for that tag comes after the head reaches it.
                           The output compare then fails.
   FREE_AT_TAKE            ``test=wrap``, by the full ring case given for FREE_AT_DISPATCH.
                           A tag freed when its answer is kept lets the ring reissue the
                           oldest tag while its read is still outstanding.
   READY_LOOKS_AHEAD       ``test=random`` (seeds 1 and 2), the only runs in which a
                           partition's credits run out. A take without a credit overflows
                           the partition's segment queue, whose assertion fails the run.
   DRAIN_WINDOW, staging   ``test=reset`` and ``test=reset_short``, and the assertion
                           "fab_req_valid in the drain window".
   ======================= ===================================================================

Two paths of the RTL that the model reaches are not reached by any run. A
bypass offered while ``segment_ready`` is low, so that the beat stays staged,
occurs in no run. Bank read data lost to a fallen ``segment_ready``, so that
the head is read again, occurs only in ``test=random``.

With every switch at its value in the RTL, neither model finds an error. The
results are given below. Times are with four threads.

.. table:: Results

   ============== ============ ============= ======== ======
   Model          States       Rules fired   Time     Result
   ============== ============ ============= ======== ======
   rfd_protocol   8,801,796    45,528,926    46 s     no error
   rfd_staging    101,008      1,573,345     38 s     no error
   ============== ============ ============= ======== ======

Cover points show that each collision of interest is reached. In the
messages model they are a request issuing past a core held on its watermark,
a tag ring wrap with responses out of order, a stale response dropped in the
drain window, and the writer's window returning while its frame holds a
reader. In the staging model they are a read waiting behind a response to its
bank, a bypass taken, a bypassed beat staged while the dispatcher is not
ready, read data lost to a fallen ready, bank reads in consecutive cycles, a
segment answered ahead of the head, a dispatcher stall on credit, and a stale
response dropped in the drain window.

6 Limits
========

The messages model was cut down after a first version with a watermark of
two rows, a ready bit that rose some steps after an entry was freed, a
decode buffer and a liveness property ran past five minutes. The models
leave out the points below, which the testbench covers.

* Address arithmetic, base and pitch snapshots, the chroma watermark rule
  and rows wider than one segment are reduced to a required watermark of one
  row and one or two segments a window.
* Ready rises in the same step that frees the entry. The three cycles of
  delay in the interface only hold requests back longer.
* A request begins to issue only while no other request is issuing. The
  block starts a request up to two windows ahead of the read port, so its
  queue entry is free while an earlier window's reads still go out
  (Gwalior-RFD Interface Specification, section 4.2). Reads still leave in
  start order with consecutive tags, and the watermark and configuration
  rules apply at the start, but the model does not explore those extra
  orders. The testbench's request checks and the directed steps of
  ``test=watermark`` cover them.
* Only one configuration write is in flight at a time, and reads of the
  configuration registers, DROPPED and MALFORMED are not modelled.
* In the messages model, the spine registers between the front end and the
  staging buffer, and between the staging buffer and the partitions, are
  reduced to steps of any length.
* In the staging model, the two spine registers between the front end and
  the request register are left out, so a read reaches the stage in the cycle
  in which its tag is allocated. Because a read may be issued in any cycle
  that the front end's count allows, the earliest allocation of every tag is
  still checked. The fabric may answer a read in the cycle after its
  transfer, the earliest that the interface allows.
* The decode partitions and the assembler's beat packing are reduced to a
  queue of one segment a partition. In the staging model a partition returns
  its credit in any later cycle, which covers the spine registers on the way.
  The order in which the assembler draws from the four return streams is not
  modelled.
* The staging model has no port block. The port block holds the fabric
  ports only around a reset, which the model takes as one step.
* One reset a run, so a reset inside the drain window is not covered, and a
  fabric that breaks the 4,096-cycle bound or answers a read twice is not
  modelled.
* The order of windows of one core is tracked relative to its oldest open
  request, which is exact for the queue and descriptor sizes above.

The staging model was also run once with eight tags and two partitions. It
found no error in 1,766,656 states in 422 s, which is too long for
``make model``.

7 Running
=========

``make model`` generates the C verifier of each model with Rumur, compiles it
with ``cc -O2 -mcx16`` and runs it with a limit of five minutes, failing on
any error, time-out or missing checker. ``make model-fault`` builds each
broken copy in ``build/murphi`` and fails unless the checker reports the
expected error. Rumur comes from the Debian package ``rumur``, which the
target checks for and never installs.
