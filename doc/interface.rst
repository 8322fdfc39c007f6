.. ===========================================================================
.. interface.rst : ports, formats, registers and ordering of Gwalior-RFD
.. ===========================================================================

=====================================
Gwalior-RFD Interface Specification
=====================================

1 Overview
==========

Gwalior-RFD returns windows of decoded reference-frame samples to the
motion-compensation (MC) arbiter of a four-core video decoder. It reads
compressed 256-bit row segments from the memory fabric, decodes them and
packs the requested window into 256-bit beats. Everything in this document
is visible at the ports of ``rfd_top`` and is enough to verify the block
without its RTL.

All ports are synchronous to the rising edge of ``clk`` (0.9374 ns). A
*cycle* is the interval between two rising edges, and a signal's value in
cycle *t* is the value that the registers sample at the end of cycle *t*.
Every interface uses valid/ready: a transfer happens in a cycle in which
valid and ready are both high. A sender holds valid and its data stable until
the transfer, except on the MC request port (section 4.2) and at a reset
(section 6).

2 Data formats
==============

2.1 Segment
-----------

A segment holds 64 consecutive 10-bit samples of one row of one plane. Bits
not listed are reserved and ignored. Every bit pattern is a legal segment.

.. table:: Segment fields

   =========== ========================= ==========================================
   Bits        Field                     Meaning
   =========== ========================= ==========================================
   [9:0]       first                     sample 0, raw
   [41:10]     step[g], g = 0..7         4 bits each, step[0] at [13:10]
   [230:42]    res[i], i = 1..63         3 bits each, two's complement, res[1] at [44:42]
   [255:231]   reserved                  ignored
   =========== ========================= ==========================================

Sample *i* (1 to 63) belongs to group *i* / 8 (integer division), and is
reconstructed as::

   recon[0] = first
   recon[i] = clip(recon[i-1] + res[i] * 2^step[i/8], 0, 1023)

The product is computed without overflow (a step of 15 gives a term of
-131072 to +98304), so a large step saturates at 0 or 1023.

2.2 Request
-----------

A request is 64 bits on ``mc_req_data``. Height and width are encoded minus
one, so every window is between 1 x 1 and 256 x 256 samples.

.. table:: Request fields

   =========== ============ =====================================================
   Bits        Field        Meaning
   =========== ============ =====================================================
   [7:0]       tag          returned with the data, tag[7:6] is the core (0..3)
   [11:8]      slot         frame slot (0..15)
   [12]        plane        0 luma, 1 chroma (interleaved 4:2:0 Cb/Cr)
   [25:13]     x0           first sample column
   [38:26]     y0           first row of the plane
   [46:39]     width - 1    window width minus one
   [54:47]     height - 1   window height minus one
   [63:55]     reserved     ignored
   =========== ============ =====================================================

Rows are counted in the plane's own rows, so a chroma row *y* is luma rows
2y and 2y + 1.

2.3 Segment list and address
----------------------------

A window covers rows y0 to y0 + height - 1, and in each row the segment
columns ``s = x0 / 64`` to ``(x0 + width - 1) / 64``, so 1 to 5 segments a row.
Its reads are issued row by row, and from left to right within a row. The
byte address of the segment of row *y* and column *s* is::

   address = (base[slot][plane] + y * pitch[slot] + s * 32) mod 2^40

with ``base`` and ``pitch`` from the frame table (section 5). Column and row
arithmetic is not limited to the frame: a window past the frame's right or
bottom edge reads whatever the addresses hold.

2.4 Output beat
---------------

Each beat carries up to 25 samples. Sample *k* (0 to 24) lies at bits
[10k+9:10k], and bits [255:250] are zero. Every window row starts a new
beat, so a row of width *w* takes ceil(w / 25) beats. Beat *j* of a row
holds the window's columns x0 + 25j to x0 + 25j + 24. Positions past the
window's last column are zero. The beats of a window's rows follow in row
order, and the window's last beat asserts ``mc_rsp_last``. ``mc_rsp_tag``
carries the request's tag in every beat of the window.

3 Ports
=======

The ports are listed below by interface. Directions are those of
``rfd_top``.

.. table:: Ports of ``rfd_top``

   ==================== ===== ====== ============================================
   Port                 Dir   Width  Function
   ==================== ===== ====== ============================================
   clk                  in    1      the only clock, 1.0667 GHz
   rst_n                in    1      synchronous reset, active low
   fab_req_valid        out   1      segment read request valid
   fab_req_ready        in    1      fabric accepts the read
   fab_req_addr         out   40     segment byte address, bits [4:0] zero
   fab_req_tag          out   9      read tag
   fab_rsp_valid        in    1      segment data valid
   fab_rsp_ready        out   1      block accepts the data
   fab_rsp_data         in    256    segment
   fab_rsp_tag          in    9      tag of the read answered
   mc_req_valid         in    1      window request valid
   mc_req_data          in    64     request (section 2.2)
   mc_req_ready         out   4      one ready bit a core, indexed by mc_req_data[7:6]
   mc_rsp_valid         out   1      output beat valid
   mc_rsp_ready         in    1      arbiter accepts the beat
   mc_rsp_data          out   256    output beat (section 2.4)
   mc_rsp_tag           out   8      request tag
   mc_rsp_last          out   1      last beat of the window
   cfg_in_valid         in    1      configuration word valid
   cfg_in_ready         out   1      block accepts the word
   cfg_in_data          in    32     configuration word
   cfg_out_valid        out   1      read response valid
   cfg_out_ready        in    1      host accepts the response
   cfg_out_data         out   32     read response
   scan_en              in    1      scan shift enable, 0 in functional mode
   scan_in              in    20     scan chain inputs
   scan_out             out   20     scan chain outputs
   ==================== ===== ====== ============================================

In functional mode ``scan_en`` is held at 0, ``scan_in`` may take any value
and ``scan_out`` carries no function.

4 Interfaces
============

4.1 Fabric
----------

The block issues one read for each segment of a window (section 2.3). Tags
are allocated in order, 0, 1, ..., 511, 0, ... from the end of each reset. A
tag is *outstanding* from the transfer of its read until the transfer of its
response, and is not issued again until its segment has left the staging
buffer, so at most 512 reads are outstanding or staged. The fabric answers
every read exactly once, within 4,096 cycles, in any order.

``fab_req_valid`` does not wait for ``fab_req_ready``. Once high, it stays
high with the same address and tag until the read transfers, and it is low
in the cycle after each transfer, so at most one read transfers in two
cycles. The tag ring is full while 512 tags are outstanding or staged.

``fab_rsp_ready`` is high in every cycle outside reset, so the fabric never
waits. A response whose tag is not outstanding is accepted and dropped. Outside
the drain window (section 6) it also increments the DROPPED register.

4.2 MC request
--------------

A request transfers in a cycle in which ``mc_req_valid`` is high and
``mc_req_ready[c]`` is high, with *c* = ``mc_req_data[7:6]``. The arbiter
asserts ``mc_req_valid`` only in a cycle in which the ready bit of the
request's core is high. It samples the ready bits early in the cycle and may
present a different core's request in the next cycle, so a request that
finds its core's ready low is never held on the port. A valid request with
its core's ready low is a protocol error; the block ignores it.

Each core has its own queue of four requests. A request waits in its
core's queue from its transfer until it *starts*, which is the cycle in which
the front end takes it for issue and samples its slot's base and pitch
(section 5.3). Let *T* be the cycle of a request's transfer and *S* the
cycle of its start. A request of core *c* can start in cycle *S* when all of
the following hold:

* it is the oldest of core *c*'s requests that have not started, *S* is at
  least three cycles after *T*, and at least three cycles after the start of
  core *c*'s previous request;
* its watermark condition (section 5.2) holds on the registers as written by
  every configuration write whose data word transferred before *S*, and *S*
  is none of the three cycles that follow the transfer of a write's data
  word. A header alone, and a write that section 4.4 counts as malformed,
  hold no start;
* the drain window has ended, and *S* is at least *L* + 4109 (section 6);
* the front end has room. It holds at most two started windows in address
  setup ahead of the read path, and at most five window descriptors ahead
  of the assembler's beat register. A window keeps its place in address
  setup until its reads begin, and its descriptor until its last beat
  enters the beat register, once the beat before it has left that
  register. Neither is shown at the ports, so a start can come later than
  the other conditions allow while nothing waits on a neighbour.

A request starts in the first cycle in which these conditions hold and round
robin selects its core among the cores that can start. At most one request
starts in a cycle, and a core that can start waits for at most three starts
of other cores. Room in address setup can space starts further apart.
For example, one write whose data word transfers in cycle *W* releases
full queues of one-segment windows on four cores, with ``fab_req_ready``
and ``mc_rsp_ready`` high and every read answered two cycles after it. The
cores' first windows start in *W* + 4, *W* + 5, *W* + 9 and *W* + 10,
because the third start waits for the first window to leave address
setup. No order
between cores is promised to the user. Writes delay starts, and a stream of
write packets whose data words follow each other within three cycles holds
every start while it lasts.

A start is not shown at the ports. Windows present their first reads on
``fab_req`` in the order in which they start, each no earlier than eight
cycles after its start. The first read comes later while the reads of
earlier windows are ahead of it and while the tag ring is full (section
4.1), and otherwise in cycle *S* + 8. Once a window presents its first
read, its reads follow one another with consecutive tags, and no other
window's read is issued between them.

A queue entry is free from the cycle after its request starts.
``mc_req_ready[c]`` comes from a register and counts a request that may be
transferring in the same cycle. It is low from cycle F + 2 to L + 11 of a
reset and high in cycle L + 12 (section 6). In any other cycle *n* + 1 it is
high exactly when *Q* + *R* < 4, where

* *Q* is the number of core *c*'s requests that transferred before cycle *n*
  and did not start before cycle *n* - 1, counting only requests that
  transferred after cycle F + 1 of the last reset, and
* *R* is ``mc_req_ready[c]`` in cycle *n*.

A reset discards every request that transferred up to cycle F + 1 of it and
every started window, and these count in no bound below. While four
requests of a core wait and none starts, the bit is low. While three wait
and none starts, it is high in every second cycle, so a core held on its
watermark stops only its own requests. When four requests wait and the
oldest starts in cycle *S*, the bit is high in cycle *S* + 3, which is at
least five cycles before that window presents its first read.

The table below gives what a user sees of the requests between their
transfer and their first read.

.. table:: Requests between transfer and first read

   =============================================== ===================================
   Quantity                                        Bound
   =============================================== ===================================
   requests of one core waiting, not started       at most 4
   windows started, first read not transferred     at most 6, over all cores together
   requests of one core transferred, first read    at most 10, of which at most 4
   not transferred                                 wait and the rest have started
   cycles from the ready rise caused by a start    at least 5, when the queue was full
   to that window's first read
   =============================================== ===================================

4.3 MC data
-----------

Windows are returned whole, in the order in which they started, so the
beats of two windows never interleave. The windows of one core therefore
return in the order of its requests. Two windows that cover the same segments
read and decode them separately, and both return correct data.

``mc_rsp_ready`` may be held low for any number of cycles. The block then
holds the beat, and reads, decoding and acceptance of new requests continue
until the internal buffers are full.

4.4 Configuration
-----------------

Configuration words arrive on ``cfg_in`` and form packets. The first word of
a packet is a header.

.. table:: Header word

   ========== ========= ==========================================================
   Bits       Field     Meaning
   ========== ========= ==========================================================
   [31:28]    opcode    1 write, 2 read, any other value is malformed
   [27:24]    slot      frame slot, ignored for registers 8 and 9
   [23:20]    register  register index (section 5)
   [19:0]     reserved  ignored
   ========== ========= ==========================================================

A write is two words: the header and the data word. The word after a write
header is always taken as its data, whatever it holds. A read is one word,
and its response is one word on ``cfg_out``, returned in the order of the
reads. Packets take effect in the order of their words, so a read after a
write to the same register returns the written value.

A malformed word is dropped and increments MALFORMED. A header with opcode 1
or 2 and an undefined register, or a write to a read-only register, is also
counted as malformed, once for the packet. Such a write still consumes its
data word, changes no register and does not hold the issue of requests
(section 5.3), and such a read returns 0.

``cfg_in_ready`` is high outside reset in every cycle in which
``cfg_out_valid`` is low, and may be low while ``cfg_out_valid`` is high.

5 Registers
===========

5.1 Register map
----------------

The frame table has 16 slots. Each slot has the registers below, and the two
status registers are global. All registers reset to 0.

.. table:: Registers

   ===== =========== ====== ======================================================
   Index Name        Access Contents
   ===== =========== ====== ======================================================
   0     LUMA_LO     RW     luma base address [31:0], bits [4:0] read as zero
   1     LUMA_HI     RW     luma base address [39:32] in bits [7:0]
   2     CHROMA_LO   RW     chroma base address [31:0], bits [4:0] read as zero
   3     CHROMA_HI   RW     chroma base address [39:32] in bits [7:0]
   4     PITCH       RW     bytes from one row to the next, bits [23:0], [4:0] read as zero
   5     WATERMARK   RW     luma rows completed by the frame's writer, bits [15:0]
   8     DROPPED     RO     fabric responses dropped outside the drain window, 16 bits, saturating
   9     MALFORMED   RO     malformed configuration words, 16 bits, saturating
   ===== =========== ====== ======================================================

Unused bits read as zero. A read of DROPPED counts every response dropped
at least 16 cycles before the read's header transfers.

5.2 Watermark release
---------------------

A request for a window of rows y0 to y0 + height - 1 may start once the
slot's watermark covers its last row::

   luma:    y0 + height <= WATERMARK[slot]
   chroma:  2 * (y0 + height) <= WATERMARK[slot]

The comparison is unsigned and uses the full width of each side. A
watermark can be written to any value, lower ones included.

5.3 When a configuration write takes effect
-------------------------------------------

A write takes effect for every request that starts after the cycle *W* in
which its data word transfers on ``cfg_in`` (section 4.2). To achieve this
the block starts no request in the three cycles that follow *W*. A request
starts at least three cycles after its transfer in cycle *T*, so a write
governs every request with *T* >= *W* - 2. For an earlier request whose
first read is presented in cycle *P*, the older values apply if *W* >=
*P* - 8, and either may apply when *W* lies between *T* + 3 and *P* - 9. A
lowering WATERMARK write in that span may also hold the request, which then
presents no read until the watermark is raised again.

A request takes its slot's base and pitch when it starts, and uses them for
all its reads. A base is written in two packets, so a request of the slot
that starts between them uses the new half of one and the old half of the
other. Software must therefore change a slot's base or pitch only while
WATERMARK holds every request of that slot. A slot is reused in this order:
wait for the windows of the old frame, write WATERMARK to 0, write the bases
and the pitch, then advance WATERMARK as rows are written.

6 Reset
=======

``rst_n`` is sampled by one register beside its pin, and reaches no output
and no other register. It is registered once more, and the internal reset
is stretched from there, so that a reset of any length, one cycle included,
clears all internal state. The ready and valid outputs are cut by registers
alone. Let cycle *F* be the first cycle of a reset in which ``rst_n`` is low
and cycle *L* the last. With ``scan_en`` low:

* cycles F and F + 1 are ordinary cycles at every port, and a transfer in
  them happens as in any other cycle;
* every ready output (``mc_req_ready``, ``fab_rsp_ready``, ``cfg_in_ready``)
  and every valid output (``fab_req_valid``, ``mc_rsp_valid``,
  ``cfg_out_valid``) is low in every cycle from F + 2 to L + 11. A valid
  output that is high in F + 1 falls in F + 2 whether or not its transfer
  took place;
* the top's internal reset is asserted from F + 3 to L + 11, and that of
  each partition from F + 5 to L + 13. The partitions take no part in any
  transfer at the ports before the drain window ends;
* the reset ends with cycle L + 11. In cycle L + 12 ``mc_req_ready[3:0]``,
  ``cfg_in_ready`` and ``fab_rsp_ready`` are high, and a transfer on those
  ports in that cycle is accepted;
* cycles L + 12 to L + 4107 are the drain window. Every fabric response in it
  is accepted and dropped without being counted, and no read is issued
  (``fab_req_valid`` is low). Requests are accepted and queued, and
  configuration packets take effect and reads are answered as at any
  other time;
* no state survives: the frame table, the counters, the queues, the tag ring
  and every window in flight are cleared, and no beat of a window accepted
  before the reset is returned after it.

The outcome of a transfer in F or F + 1 follows from that. The table below
gives it for each port.

.. table:: Transfers in the first two cycles of a reset

   ================ ==========================================================
   Port             Outcome of a transfer in cycle F or F + 1
   ================ ==========================================================
   mc_req           the request is accepted and returns no beat
   mc_rsp           the beat is delivered; no further beat of its window follows
   fab_req          the read is issued, answered in the drain window and dropped
   fab_rsp          the segment is accepted and dropped with the staging buffer
   cfg_in           a write is lost with the frame table; a read gets no response
   cfg_out          the response is delivered; no further response follows
   ================ ==========================================================

The fabric must answer every read within 4,096 cycles, so no response to a
read issued up to cycle F + 1 arrives after the drain window.

A reset ends every transfer that was waiting. A sender into the block may
withdraw a word or request that it offered in F + 2 to L + 11, and the first
word to transfer on ``cfg_in`` from L + 12 on is always taken as a header,
so a host must restart any packet that it began before L + 12.

Resets that follow each other close together act as their union. The
outputs are low in every cycle that lies in F + 2 to L + 11 of any reset,
and the ready outputs rise in the first cycle that no reset covers. The
drain window counts from the end of the last reset.

The timing above holds in functional mode. In shift mode the registers that
cut the outputs are on the scan chains, and the outputs carry no function.
After power-up, or after a scan load, the outputs in F and F + 1 follow the
registers' unknown state, so the chip must hold the fabric, the arbiter and
the configuration host off the block's outputs in the first two cycles of
such a reset, for example by resetting them for at least as long.

Release 1.0 cut the outputs straight from the ``rst_n`` pin, low from cycle
F, with a 200 ps input budget for ``rst_n``. From release 1.1 ``rst_n`` has
the MC request port's budget of 610 ps.

7 Performance
=============

The block decodes 4 x LANES samples a cycle at its peak, 20 at the built
LANES = 5. With every core's queue kept full of 64-aligned windows of at
least eight segments, ``fab_req_ready`` and ``mc_rsp_ready`` held high and
every read answered within 16 cycles, the steady-state rate of window
samples delivered is at least 19.4 a cycle. At most six windows are on
their way from start to last beat while ``mc_rsp_ready`` stays high, and
eight while it holds beats back, so windows of fewer segments or later
answers give less. Windows of eight segments whose reads are answered 16
to 32 cycles after them give 19.3 to 19.5.

The table below gives the rate in samples a cycle for 64-aligned windows
of one size, with every core's queue kept full, both ready inputs high and
each read answered 8 to 16 cycles after it.

.. table:: Steady-state rate by window size

   ======== ====== ====== ====== ====== ====== ====== ======
   Width    1 row  2 rows 3 rows 4 rows 5 rows 6 rows 8 rows
   ======== ====== ====== ====== ====== ====== ====== ======
   64       3.8    6.7    9.6    12.4   15.0   17.5   20.0
   128      6.6    12.3   17.4   20.0   20.0   20.0   20.0
   256      12.4   20.0   20.0   20.0   20.0   20.0   20.0
   ======== ====== ====== ====== ====== ====== ====== ======

Latency is counted from the cycle in which a segment's response transfers
at the fabric port to the cycle in which the last output beat carrying any
of its samples transfers. With no other traffic, ``mc_rsp_ready`` high and
the fabric answering a window's reads in tag order, it is at most 83
cycles for any window of one row, the widest included. In a window of more
than one row a segment can also wait for lanes and output beats that the
window's earlier segments hold, and that wait is added as well. A segment
answered ahead of an older tag waits in the staging buffer for that tag,
and the wait is added to its latency.

8 Ordering cases
================

The cases below can meet on one address or resource. Each has a defined
outcome or is stated to be free.

.. table:: Ordering cases

   ================================================== ====================================================================
   Case                                               Outcome
   ================================================== ====================================================================
   two windows over the same segment                  each issues its own reads; both return correct data
   WATERMARK write while the slot's requests queue    governs requests that start after it (section 5.3)
   base or pitch write while a request is queued      values at its start apply, so WATERMARK must hold it
   base or pitch write after a request has started    that request keeps the values it started with
   configuration read and write in flight together    processed in packet order
   fabric response in the drain window                accepted, dropped, not counted
   fabric response for a tag that is not outstanding  accepted, dropped, DROPPED incremented
   second response for one tag                        the tag is no longer outstanding: dropped and counted
   staging bank written and read in one cycle         the write proceeds; the read waits one cycle; no data is lost
   mc_rsp_ready held low                              beats held, upstream buffers fill, then requests stall by core
   requests of different cores ready together         round robin, order free
   request whose core's ready is low                  protocol error, ignored
   ================================================== ====================================================================
