.. ===========================================================================
.. protocol.rst : model checking of the request, tag and staging protocol
.. ===========================================================================

=============================================
Gwalior-RFD Protocol Models
=============================================

1 Models
========

The ordering rules of Gwalior-RFD are checked in two Murphi models before
the RTL of the request front end and the staging buffer is frozen. The first
model (``murphi/rfd_protocol.m``) covers the messages between the MC arbiter,
the per-core queues, the configuration path, the tag ring and the fabric. The
second (``murphi/rfd_staging.m``) covers the staging buffer and the
dispatcher cycle by cycle. Both are explicit-state models, and ``make model``
checks them with Rumur outside CI. Every error trace of section 5 becomes a
case of the testbench.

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
   Window descriptors     32         2               (none)
   Partitions             4          (none)          2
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
response for an outstanding tag or a stale one), a front-end read and the set
of partitions that return a credit. The registers are the north port
register, the outstanding and staged bits of every tag, the two single-port
banks (bank = tag[0]), the read pointer, the bank read in flight, the
dispatcher's input register, the deal pointer, the per-partition credits, and
the two registers that carry a freed tag south.

The order of decisions within a cycle is given below.

.. table:: Decisions in one cycle

   ===== ====================================================================
   Step  Decision
   ===== ====================================================================
   1     The dispatcher register leaves for partition (deal pointer) when that
         partition holds a credit, so ``segment_ready`` is high when the
         register is empty or leaving.
   2     Bank read data from the previous cycle loads the dispatcher register.
   3     A kept beat in the north port register whose tag equals the read
         pointer bypasses the banks into the dispatcher register, if
         ``segment_ready`` is high and no bank read data loads it.
   4     Any other kept beat is written to bank tag[0] at address tag[8:1],
         and its staged bit is set.
   5     The tag at the read pointer is read if it is staged, ``segment_ready``
         is high, nothing loads the dispatcher register in this cycle and its
         bank is not written. A write always wins, and the read waits.
   6     A bank read or a bypass advances the read pointer, clears the staged
         bit and frees the tag.
   7     A response is captured in the north port register only outside the
         drain window, and clears its outstanding bit there.
   ===== ====================================================================

3.2 Checks
----------

The staging model checks that every segment leaves the dispatcher exactly
once, in tag order, with the data of the read issued for its tag, and never
with a stale response. It also checks that a bank is never written and read
in one cycle, that bank read data never finds the dispatcher register full,
that the bypass and a bank read never load that register together, that a
staged entry is never overwritten, that no tag is allocated while it is
still owned, and that at most one tag is freed in a cycle, as the one-bit
freed-tag path needs. Reads of an undefined value are errors in the checker,
so a read of an entry that was never written, or was read before, is caught.
Deadlock is checked by Rumur's stuck-state detection together with a
liveness property that every segment can still be dispatched.

4 Decisions
===========

The plan left the points below open, and each was decided in the models as
follows. An RTL that decides them otherwise is outside what the staging
model shows.

.. table:: Decisions for the RTL

   ===== =========================================================================
   Id    Decision
   ===== =========================================================================
   PD-1  A bank read is issued only when ``segment_ready`` is high and the
         staging buffer presents no segment in the same cycle, because read
         data is usable in the next cycle only and can't be held. Bank reads
         therefore come at most every second cycle, which is above the peak
         dispatch rate of one segment in 3.2 cycles at LANES = 5.
   PD-2  The bypass is taken when the beat in the north port register carries
         the tag at the read pointer, ``segment_ready`` is high and no bank read
         data is presented in that cycle. Otherwise the beat is written to its
         bank as usual. A bypassed beat is never written.
   PD-3  A tag is freed when its segment leaves the bank (read issued or beat
         bypassed), not when it leaves the dispatcher. The dispatcher register
         is therefore never looked up by tag, because the tag may already be
         reissued while the segment waits for a credit.
   PD-4  The drop decision for a response (drain window, tag not outstanding)
         is taken at capture into the north port register, which then holds
         kept beats only.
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

Each switch below turns one rule of the design into the variant that was
considered, and ``make model-fault`` checks that the model then fails with
the message given. Every error trace is the scenario that its bench case must
reproduce against the RTL. The bench cases are named here and are to be
written with the testbench.

.. table:: Counterexamples

   ======================= ==================================================== ==========================
   Switch                  Scenario and message                                 Bench case
   ======================= ==================================================== ==========================
   SHARED_READY            Core 0 fills its queue with requests held on slot    ``shared_ready_writer``
                           0, which core 1 is writing. One shared ready falls,
                           core 1's reference read never transfers and the
                           watermark never advances (deadlock).
   ARBITER_HOLDS           The arbiter holds core 0's third request on the      ``arbiter_no_hold``
                           port while core 0's ready is low, so core 1 never
                           reaches the port (deadlock).
   DRAIN_WINDOW, messages  Core 1 issues tag 0, reset follows, and the old      ``reset_midtraffic``
                           tag-0 response arrives after reset with no drain
                           window (stale response after the drain window).
   DRAIN_WINDOW, staging   Tag 0 is issued, reset follows, and tag 0 is issued  ``reset_midtraffic``
                           again while the fabric still owes the old response
                           (tag allocated while still owned).
   CFG_BLOCKS_ISSUE        Slot 1's watermark is written to 1 and then to 0,    ``watermark_lowered``
                           and a queued request issues on the table's old
                           value before the second write lands (request
                           released on a watermark that a later write
                           replaced).
   FREE_AT_DISPATCH        The tag is freed when its response arrives, while    ``ring_wrap_backpressure``
                           the segment is still staged, so a tag can be
                           reissued before it is read (every tag is free,
                           owned or on its way back).
   BYPASS_YIELDS_READ      Tag 1 is read from its bank while tag 2 arrives as   ``bypass_collision``
                           the next in order, and both load the dispatcher
                           register in one cycle (bypass and bank read data
                           load the dispatcher in one cycle).
   WRITE_WINS              Tag 2 waits in bank 0 and its read falls in the      ``bank_write_read``
                           cycle in which the reissued tag 0 is written to
                           bank 0 (bank written and read in one cycle).
   ======================= ==================================================== ==========================

Both deadlock traces first spend the run's one reset, because the checker
counts a pending reset as a way out of a stuck state.

With every switch at its specified value, neither model finds an error. The
results are given below. Times are with four threads.

.. table:: Results

   ============== ============ ============= ======== ======
   Model          States       Rules fired   Time     Result
   ============== ============ ============= ======== ======
   rfd_protocol   8,801,796    45,528,926    48 s     no error
   rfd_staging    18,064       215,041       2 s      no error
   ============== ============ ============= ======== ======

Cover points show that each collision of interest is reached: a request
issuing past a core held on its watermark, a tag ring wrap with responses
out of order, a stale response dropped in the drain window, the writer's
window returning while its frame holds a reader, a read waiting behind a
write to its bank, the bypass, a beat arriving as next in order while bank
read data loads, a dispatcher stall on credit, and a tag reissued while its
segment waits in the dispatcher.

6 Limits
========

The messages model was cut down after a first version with a watermark of
two rows, a ready bit that rose some steps after an entry was freed, a
decode buffer and a liveness property ran past five minutes. The models
leave out the points below, which the testbench covers.

* Address arithmetic, base and pitch snapshots, the chroma watermark rule
  and rows wider than one segment are reduced to a required watermark of one
  row and one or two segments a window.
* Ready rises in the same step that frees the entry. The up to three cycles
  of delay allowed by the interface only hold requests back longer.
* Only one configuration write is in flight at a time, and reads of the
  configuration registers, DROPPED and MALFORMED are not modelled.
* The spine registers between the front end and the staging buffer, and
  between the staging buffer and the partitions, are reduced to steps of
  any length. In the staging model a read can be answered one cycle after it
  is issued, which is shorter than in the design.
* The decode partitions and the assembler's beat packing are reduced to a
  queue of one segment a partition. The order in which the assembler draws
  from the four return streams is not modelled.
* One reset a run, so a reset inside the drain window is not covered, and a
  fabric that breaks the 4,096-cycle bound or answers a read twice is not
  modelled.
* The order of windows of one core is tracked relative to its oldest open
  request, which is exact for the queue and descriptor sizes above.

7 Running
=========

``make model`` generates the C verifier of each model with Rumur, compiles it
with ``cc -O2 -mcx16`` and runs it with a limit of five minutes, failing on
any error, time-out or missing checker. ``make model-fault`` builds each
broken copy in ``build/murphi`` and fails unless the checker reports the
expected error. Rumur comes from the Debian package ``rumur``, which the
target checks for and never installs.
