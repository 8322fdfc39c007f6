.. ===========================================================================
.. specification.rst : design specification of Gwalior-RFD
.. ===========================================================================

=================================
Gwalior-RFD Design Specification
=================================

1 Design
========

Gwalior-RFD is the reference-frame decompressor of a four-core 8K video
decoder. The decoder cores keep their reference frames in DRAM as
fixed-ratio compressed row segments of 64 samples. The block takes window
requests from the motion-compensation (MC) arbiter, waits until the
frame's writer has finished the rows that a window covers, reads the
segments from the memory fabric, decodes them in 4 x LANES serial lanes and
returns the window's samples.

The block is built in ASAP7 on a single clock of 1.0667 GHz (0.9374 ns),
which is one eighth of the LPDDR5X-8533 data rate used by the fabric. It
has two levels of hierarchy. The top ``rfd_top`` holds the spine logic and
four placements of the hardened decode partition ``rfd_decode``. LANES is
a parameter of ``rfd_pkg``, planned at 4, and values from 3 to 5 are
allowed once synthesis results are in.

1.1 Targets
-----------

The targets that the block is signed off against are listed below.

.. table:: Targets

   ======================== ===================================================
   Item                     Target
   ======================== ===================================================
   Clock                    1.0667 GHz, period 0.9374 ns, the only clock; a
                            1.2 GHz grade (0.8333 ns) on the same layouts,
                            section 11
   Peak throughput          4 x LANES samples a cycle, 20 at the built LANES = 5
   Sustained throughput     as given in the interface specification, section 7
   Latency                  at most 83 cycles, fabric beat to last output beat,
                            in a window of one row (section 3.2)
   Setup corner             SS, 0.63 V, 100 C, 5% OCV, 28 ps uncertainty
   Hold corners             SS and FF, 8 ps uncertainty
   Modes                    functional, scan shift at 100 MHz
   Size                     about 25,000 cells per partition, 20,000 at the top
   Macros                   16 SRAM macros as placed
   Outline                  2:1 rectangle, long edges north and south
   Partition utilization    52% at the start
   Channels                 at most 12 um between partition instances
   Routing layers           M1 to M5 in a partition, M1 to M7 at the top
   Power layers             M8 and M9
   SLVT share               at most 28% of the cells at each level
   Static IR drop           at most 2% per rail, each SRAM at 6 mW when active
   ======================== ===================================================

1.2 Formats
-----------

The segment, request, segment address and output beat formats are defined
in the Gwalior-RFD Interface Specification, sections 2.1 to 2.4, and the
configuration packets and registers in its sections 4.4 and 5. This
document does not repeat them. Every bit pattern is a legal segment, so
random segments are valid test data.

2 Units and Pipeline
====================

The block contains six units. Segments keep one order through all units,
the order of their tags, so the staging buffer is the only place where
data is reordered.

.. table:: Units

   ================== ================= ========= =========================================
   Unit               Module            Level     Contents
   ================== ================= ========= =========================================
   Request front end  ``rfd_req_fe``    top       capture registers, four queues of four
                                                  requests, watermark check, tag ring,
                                                  segment address generation
   Staging buffer     ``rfd_stage``     top       four 256x128 macros in two banks, a valid
                                                  bit per tag, fabric port registers
   Dispatcher         ``rfd_dispatch``  top       one credit counter of 64 per partition
   Decode partition   ``rfd_decode``    partition segment queue, LANES lanes, two
                                                  reconstruction banks, return stream
   Block assembler    ``rfd_assemble``  top       two segment slots per partition, cropping
                                                  and packing, output register
   Packet decoder     ``rfd_cfg_dec``   top       configuration parser, frame table of
                                                  16 slots, status counters
   ================== ================= ========= =========================================

2.1 Request front end
---------------------

Requests are captured in registers at the south pins. Each core has a
queue of four requests and a ready bit of its own, ``mc_req_ready[c]`` with *c*
= tag[7:6]. A request held on its watermark therefore stalls only the core
that sent it. A single shared ready would let a core that waits on a frame
fill the queue and block the reference reads of the core that is writing
that frame, which is a deadlock.

A request at the head of its queue is released when the slot's watermark
covers its last row. Among released heads the choice is round robin. The
request takes its slot's base and pitch when it starts and keeps them for
all its reads. Up to two started windows wait in the address setup while
the reads of an earlier window go out, and their reads follow in start
order, each window's reads with consecutive tags, row by row and left to
right. No request starts while a configuration write is still on its way
to the frame table, so that a write governs every request transferred
after it (Gwalior-RFD Interface Specification, sections 4.2 and 5.3).

Tags come in order from a ring of 512, the capacity of the staging buffer.
A tag is free again only after its segment has left the staging buffer. The
read requests travel north through two skid registers in the spine, and the
freed tags travel south through two registers. At its start the front end
passes a window descriptor (tag, offset, width, height and segments per
row) to the assembler through two register slices of two windows each.
With the assembler's walk register, five descriptors can wait ahead of its
beat register, and a request starts only when there is room for its
descriptor.

2.2 Staging buffer and dispatcher
---------------------------------

The staging buffer is two banks selected by tag[0], each made of two
256x128 macros side by side for 256 bits, addressed by tag[8:1]. A valid
bit per tag records which segments have arrived. Segments are read out in
tag order. When a bank is written and read in the same cycle the write
proceeds and the read waits one cycle, because ``fab_rsp_ready`` is high
outside reset and a fabric beat cannot be held.

The dispatcher deals segment *n* to partition *n* mod 4 on one 256-bit bus
with a valid bit per partition. It holds a credit counter of 64 per
partition, one credit for each entry of the partition's segment queue.

2.3 Decode partition
--------------------

A partition receives segments into its 64 x 256 segment queue. When the
next lane is idle an arriving segment bypasses the queue and goes straight
to the lane. Segments go to the lanes in round-robin order. Each lane
holds the next segment while it decodes the current one, so it starts a
new segment without a bubble. The add, clip and feedback of one sample
take one cycle.

A lane packs its reconstructed samples into 128-bit words, five to a
segment (640 bits). The words of a segment go to the reconstruction bank
given by the parity of the segment's index within the partition, so the two
banks carry equal load at any LANES. The partition returns segments in
arrival order on its 128-bit return bus, under credits from the assembler.
Words 0 to 3 of a segment are read out while its lane finishes, so only the
write and read of word 4 lie on the latency path.

The partition's ports are listed below. Their budgets and pin order are
fixed before partition closure and are given in the floorplan document.

.. table:: Ports of ``rfd_decode``

   ============== ===== ====== ==========================================
   Port           Dir   Width  Function
   ============== ===== ====== ==========================================
   clk            in    1      clock
   rst_n          in    1      registered reset from the top, active low
   dsp_valid      in    1      segment valid on the dispatch bus
   dsp_data       in    256    segment
   dsp_credit     out   1      one segment queue entry freed
   ret_valid      out   1      return word valid
   ret_data       out   128    reconstructed word
   ret_credit     in    1      one word credit from the assembler
   scan_en        in    1      scan shift enable
   scan_in        in    3      scan chain inputs
   scan_out       out   3      scan chain outputs
   ============== ===== ====== ==========================================

2.4 Block assembler
-------------------

The assembler takes segments from the four return streams in dispatch
order. It holds two segments (ten words) per partition and returns one
credit for each word that it frees. It crops each row to the window, packs the
samples into 25-sample beats and sends a beat as soon as the words that it
needs are present. Windows leave whole and in issue order.

2.5 Packet decoder
------------------

The packet decoder parses configuration packets into the frame table (luma
base, chroma base, pitch and watermark for each of 16 slots) and answers
register reads on ``cfg_out``. It keeps the MALFORMED counter, returns the
DROPPED counter kept by the staging buffer, and signals the front end while
a write is in flight.

3 Throughput and Latency
========================

3.1 Throughput
--------------

Peak throughput is 4 x LANES samples a cycle, which is 16 samples a cycle
or 17.1 Gsamples/s at LANES = 4. The design is built at LANES = 5 (section
8.8), which gives 20 samples a cycle or 21.3 Gsamples/s. For 64-aligned
windows of at least eight segments the lanes set the rate, because the
other stages have more capacity, as section 8 shows. Smaller windows are
limited first by the windows on their way from start to last beat
(Gwalior-RFD Interface Specification, section 7). The workload run prints
the sustained rate as ``FIGURE samples_per_cycle N``.

3.2 Latency
-----------

Latency is counted from the cycle in which a segment's fabric beat is
accepted to the cycle in which its last output beat is accepted. The
budget below is for an idle block and a single-segment window.

.. table:: Latency of a single-segment window

   ========== ====================================================
   Cycle      Step
   ========== ====================================================
   0          fabric beat taken into the north port register
   1          write into the staging bank
   2 to 3     staging read in tag order, dispatcher register
   4          spine register at the partition's pin edge
   5          partition input register
   6          queue bypass into the idle lane
   7 to 70    samples 0 to 63 reconstructed, one a cycle
   67 to 70   words 0 to 3 leave on the return bus
   71         word 4 written to its reconstruction bank
   72 to 73   word 4 read, partition return register
   74         spine return register
   75         assembler segment slot
   76         output register
   77         last output beat accepted
   ========== ====================================================

A single-segment window therefore takes 77 cycles against the limit of 83.
The queue bypass is required to reach this figure.

Of the windows of one row, the widest is the worst case. A row 256 samples
wide that starts at x0 mod 64 of 51 or more covers five segments, and its
first beat needs the last word of its first segment. If the five segments
arrive in consecutive cycles, the first beat leaves in cycle 77 and the
eleventh in cycle 87, which is 83 cycles after the fifth segment's beat.
The widest row thus has no margin. The RTL should win back two cycles,
preferably with a staging bypass in which a segment whose tag is the next
to dispatch is written straight into the dispatcher register.

A window of more than one row can take longer. Its reads leave one every
two cycles, so a row of four segments is read in 8 cycles but leaves in 11
beats, and the 20 lanes take a segment every 3.2 cycles. The later segments
of a tall window therefore wait for lanes and output beats that its earlier
segments hold. In an idle block with ``mc_rsp_ready`` high and the reads of
a 256-wide window with x0 a multiple of 64 answered in tag order 24 cycles
after each read, the worst segment takes 78 cycles at 2 rows, 84 at 4, 105
at 8 and 147 at 16.

The bound holds when the fabric answers a window's reads in tag order. A
segment that arrives ahead of an earlier tag waits in the staging buffer,
and that wait adds to its latency. The latency run answers in tag order and
prints its worst segment as ``FIGURE latency_cycles N``. No other run prints
that figure.

4 Memories
==========

The design contains 16 macros, listed below. They are instantiated only
through the wrappers ``rfd_sram_256x128`` and ``rfd_sram_64x256``.

.. table:: SRAM macros

   ======================= ===================== =========== ============== =====
   Use                     Macro                 Level       Size (um)      Count
   ======================= ===================== =========== ============== =====
   Staging buffer          ``fakeram_256x128``   top         16.72 x 84.0   4
   Segment queue           ``fakeram7_64x256``   partition   33.25 x 46.8   1 x 4
   Reconstruction bank     ``fakeram_256x128``   partition   16.72 x 84.0   2 x 4
   ======================= ===================== =========== ============== =====

Both macros come from the PDK's fakeram set with a typical Liberty only.
Their timing is therefore derated by 10%, their setup and hold are taken as
50 ps at all corners, and figures that depend on them are
estimates. Each macro input needs about 50 ps of hold repair, so room for
buffers is kept near the pins.

The project keeps a simulation model of both macros. The PDK ships no
model of ``fakeram7_64x256``, and its model of ``fakeram_256x128`` ORs a
write into the old word and drives X while idle, which would corrupt the
staging buffer after 512 segments and a reconstruction bank after 51. In
the project's models a write replaces the word, and read data is valid only
in the cycle after the read. In any other cycle the model inverts its
output, so logic that relies on held read data fails in simulation.

All macro pins are on M4 at the macro's west edge. Macros are placed R0 or
MY and are not rotated.

5 Clocking, Reset and Modes
===========================

5.1 Clock and modes
-------------------

``clk`` is the only clock, with the SDC name ``clk`` in both modes. There
are no asynchronous crossings.

.. table:: Modes

   ========== ========== ===================
   Mode       Period     Case analysis
   ========== ========== ===================
   ``func``   0.9374 ns  ``scan_en`` = 0
   ``shift``  10.0 ns    ``scan_en`` = 1
   ========== ========== ===================

5.2 Reset
---------

``rst_n`` is synchronous and active low. It is registered twice near its
pin, and the internal reset is then stretched by eight cycles, so a reset
of any length, one cycle included, clears the top and the partitions. The
partitions receive the internal reset through one register at the top and
one at their edge, two cycles after the top. A partition's outputs can
therefore still carry a return word or credit for up to three cycles after
the top has entered reset. The
stretch holds the top in reset well past those cycles, so the spine
registers clear them and nothing stale reaches the top after its reset
ends.

Every ready and valid output is cut by a register of its edge
(``block_north``, ``block_south``, ``block_west``) from the second cycle
after ``rst_n`` falls, a cycle before the top's internal reset, so no port
accepts a transfer while the logic behind it is in reset. From release 2.0
``mc_req_ready`` is one register a bit, loaded in every cycle with the next
values of its queue's ready register and of ``block_south``, with no reset
and no enable of its own (section 11.3). ``rst_n`` reaches the first
pipeline register and nothing else. In release 1.0 ``rst_n`` also
cut every output through one gate from its first low cycle. Every clock gate is forced open while the internal
reset is asserted, so gated registers are reset too. No internal state
survives a reset. The port-visible timing of a reset is given in the
interface specification, section 6.

After a reset the block drops all fabric responses for 4,096 cycles and
issues no read, because the fabric may still answer reads issued before
the reset and a stale response must not be taken for a new read with the
same tag. The fabric answers each read within 4,096 cycles, so no stale
response arrives later. MC requests and configuration packets are accepted
and queued during that window.

5.3 Scan, clock gating and threshold voltage
--------------------------------------------

Scan is full scan with the PDK's ``SDFH`` flops. Their only output is QN,
so chains invert between flops. Scan flops are swapped in after the
floorplan and stitched by location after the first global placement. Each
partition has three chains and the top has eight. Chain *j* of partition
*i* runs from ``scan_in[3i+j]`` to ``scan_out[3i+j]``, and chains 12 to 19
hold the top's flops.

Clock gates are ``ICGx*`` cells behind ``rfd_clock_gate``, with the test
enable on ``scan_en``. Flops are RVT, the clock gates and the clock tree's
buffers SLVT (section 6.5, where some of the top's tree buffers take LVT or
RVT), logic is LVT, and SLVT is kept below 28% of the cells at each level.

6 Floorplan and Clocking Summary
================================

The floorplan is given in full in the floorplan document. This section
gives the arrangement that the data flow sets.

6.1 Die
-------

The die is a 2:1 rectangle with its long edges north and south. A spine of
top-level logic runs from the north edge to the south edge, and the four
partitions sit two on each side of it as listed below. Each partition's
pin edge faces the spine. The plain channel between the two partitions on
one side is at most 12 um wide.

.. table:: Partition placement

   ============= ============ ===========
   Instance      Position     Orientation
   ============= ============ ===========
   ``u_decode0`` north-west   R0
   ``u_decode1`` south-west   R0
   ``u_decode2`` north-east   MY
   ``u_decode3`` south-east   MY
   ============= ============ ===========

The interfaces enter at the edges and with the budgets below. Port names
are given in the interface specification, section 3.

.. table:: Pin edges and port budgets

   ======================== ====== =====================================
   Interface                Edge   Input and output delay (ns)
   ======================== ====== =====================================
   Fabric, ``fab_*``        north  0.420
   MC request, ``mc_req_*`` south  0.610
   MC data, ``mc_rsp_*``    south  0.470
   Configuration, ``cfg_*`` west   0.375
   ``clk``, ``rst_n``       south  set by the project
   Scan                     west   set by the project, shift mode only
   ======================== ====== =====================================

6.2 Spine
---------

The spine follows the data flow from north to south. The staging macros
stand at its north end under the fabric pins, in two facing pairs with
their pins toward a logic column between them, and the dispatcher sits
below them. Segment reads travel north inside the spine. The request
front end's capture registers, the assembler and its output register sit
at the south end above the MC pins. The dispatch bus leaves the spine at
the upper half of each partition's pin edge and the return buses enter it
at the lower half. No top-level bus crosses a partition, and each
pipeline register of a crossing sits in area that the top owns. The
configuration and scan pins enter at the west end of the channel between
``u_decode0`` and ``u_decode1``.

6.3 Partition
-------------

A fakeram blocks M1 to M4, and M5 is the only other layer that a partition
routes on, so no wire can cross a macro from east to west. The segment
queue therefore stands at the pin edge, flush with the partition's north
edge. The reconstruction macros stand away from the pin edge so that they
do not wall off the dispatch pins, and their placement and orientation are
given in the floorplan document. The return register sits at the lower
half of the pin edge, within one cycle of the reconstruction macros. Any
strip narrower than 14 um beside a macro gets a placement blockage,
because its rows would get no tap cells.

6.4 Routing layers
------------------

Layers are assigned to the two levels as follows.

.. table:: Routing layers

   =========== ======================================== =================
   Level       Signals                                  Supplies
   =========== ======================================== =================
   Partition   M1 to M5, pins on M4 at the pin edge     M1, M2 and M5
   Top         M1 to M7                                 M1, M2, M5 to M9
   =========== ======================================== =================

6.5 Clock tree
--------------

``clk`` enters at the south edge of the die (x = 250 um). The top's tree
feeds each partition at its clock pin, in the middle of the partition's
pin edge, and each partition has a tree of its own below that pin. Port
budgets count from the mean clock arrival at the registers of a level, so
insertion delay cancels out of a port path, and what remains is the skew
of the two registers and the 5% derates on the clock paths that they do
not share. An input or output budget has no shared path, so its derates
grow with the insertion delay of both levels. The trees are therefore
kept short, and hold is met by placing the clock where the data flow
allows rather than by padding. The sections below give the plan of
release 1.2. Release 1.1's trees and padding are described in the run
record Clock Trees, Hold Padding and Power, Release 1.1.

6.5.1 Cells and layers
~~~~~~~~~~~~~~~~~~~~~~

Tree buffers are ``BUFx4`` to ``BUFx16f`` of the SLVT library, and the
clock gates, copies included, take the SLVT ``ICGx*`` cell of their size
before the tree is built, so that a gated leaf arrives with a free one. At
the top, the sizing step of section 6.5.3 sets some tree buffers to LVT or
RVT, within the same sizes.
At SS a stage of these takes 20 to 35 ps, against 35 to 45 ps for the RVT
cells of release 1.1. Flops stay RVT. The tree cells and gates are about
350 in a partition and 900 at the top, near 2% of the cells, so the SLVT
share stays far below 28%. The slew aim at the registers is 60 ps at SS.
Clock wires run on M4 and M5 in the partition and on M4 to M7 at the top.

6.5.2 Partition tree
~~~~~~~~~~~~~~~~~~~~

The root buffer stands at the clock pin and drives a trunk to the middle
of the lane area. Below it the tree builder clusters the registers into
leaves of up to 64 pins, about 20 on average. The 22 clock gates of the
RTL (four in each of the five lanes, for its two segment slots, its sample
packer and its word register, one on the input register and one on the
return stage) are copied next to their register groups, so that each copy
is the leaf driver of its group. A gate copied at the leaf needs no subtree
of its own, and the builder balances the gated leaves against the free
ones, which take one more buffer stage.

6.5.3 Top tree and partition entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's root buffer stands at the clock pin. The tree builder reads
each partition's insertion from the ``max_clock_tree_path`` arc of its
Liberty view and balances the top's registers to it, so that shortening
the partition's tree shortens the top's by the same amount. The west
partitions' clock pins lie about 180 um (south) and 300 um (north) from the
clock pin, and the east ones about 127 um and 245 um.

Each partition's clock pin then gets an entry buffer of its own, just off
its pin face, in place of the tree's stage that drove the pin and fed from
that stage's input, so that the pin keeps about the arrival that the
builder balanced the top's registers to. The entry buffer takes the size
(``BUFx2`` to ``BUFx16f``) and threshold that bring the partition's clock
pin nearest the balance at SS: the top's register mean less the
partition's own register mean, which the partition's views carry. It is
sized at the tree on placement estimates, before repair, so that hold and
setup repair see the partitions where they will be, and again in the ECO
stage on the routed and extracted top, where a change of size is placed
and its two nets routed again.

The builder balances the branches behind the top's 22 clock gates against
the free-running ones only coarsely. In the first 1.2 layout the gated
registers came 9 ps later than the free ones on average, and the top's
registers spread 39.4 ps at SS. Each top tree buffer is therefore set,
from the root down, to the size (one step either way, within ``BUFx4`` to
``BUFx16f``) and threshold (SLVT, LVT or RVT) that bring the mean arrival
of its registers nearest the register mean, wherever it lies more than
3 ps off at SS or FF. Thresholds scale apart from SS to FF, so a choice is
judged by its larger distance over the two corners. The slew at the
buffer's loads stays within the tree's 60 ps. This is done after the SRAM
and capture taps below, whose long wires slow the other branches of their
nets, and again on the first global routes, which put the clock wires on
their layers. The placement estimate alone left the latest branches 10 to
15 ps later once routed. The capture registers of section 6.5.5 are left
out of the means, and the buffers above them, a partition or an SRAM keep
their size, so that the taps stand. The partition's tree keeps the
builder's sizes, since its skew met its target without this step.

6.5.4 SRAM clock taps
~~~~~~~~~~~~~~~~~~~~~

The SRAM clock pins are taken off the net before the tree is built, so
that the builder does not put them on a tree of their own. Each SRAM then
gets a buffer of its own at its pin face, fed from the free-running net on
its pin side whose arrival, with the buffer's own delay and 0.25 ps a
micron of wire, comes nearest the register mean less the SRAM's planned
offset at SS, distance weighed at 0.1 ps a micron. The offsets are set on
the tree's placement estimate, and routing takes the registers earlier
and the SRAMs' long feeds later, so the final offsets come 10 to 35 ps
smaller. An earlier clock eases the SRAM's hold time of 50 ps,
55 ps with its 10% derate, and costs its input paths the same setup. The
offsets are chosen from the setup that each SRAM's inputs keep. These
setup figures, like every SRAM figure, rest on typical-only models and are
estimates.

.. table:: SRAM clock offsets, ahead of the register mean at SS

   ============================ ========== ======================================================
   SRAM                         Offset,    Reason
                                estimate
   ============================ ========== ======================================================
   partition segment queue      60 ps      inputs keep over 200 ps of setup at SS, outputs 326 ps
   partition reconstruction     15 ps      write data keep 14 ps (bank 0) and 47 ps (bank 1) at
                                           SS, so they come to about the mean
   top staging macros           50 ps      written by the response capture registers, which
                                           come ahead of the mean (section 6.5.5); the macros'
                                           inputs keep 72.8 ps of setup or more at SS at 1.2 GHz
   ============================ ========== ======================================================

A fakeram blocks M1 to M4, and the top's clock routes on M4 to M7, so a
wire to a top SRAM's buffer can cross the macro on M5 to M7 and the buffer
may take its tap on either side of the macro. Taps nearer the mean left
macros clocked after the capture registers, whose write data then took
232 to 583 hold cells, so the staging taps are aimed 50 ps ahead. On the
layout of the 1.2 GHz grade the macros come 30.4 to 40.0 ps ahead of the
mean at SS and 12.1 to 24.3 ps at FF, and their feeds run 13 to 74 um.
At SS they come 4.3 to 17.7 ps ahead of the capture registers of section
6.5.5. At FF bank 1 comes 6.6 to 10.7 ps ahead of them and bank 0 0.8 to
5.6 ps after them, and the top's SRAM inputs take 14 hold cells.

6.5.5 Port capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input's hold is checked from the reference register of its budget,
read early, to its capture register, read late, with no credit for the
stages that they share. At the top's FF corner this took 44 ps in release
1.1, and the inputs carried about five hold cells each. The capture
registers of ``fab_rsp_data`` and ``fab_rsp_tag``, 265 of the top's 370
inputs, are therefore clocked ahead of the mean, 12 to 35 ps at SS and 5
to 25 ps at FF. Where a buffer leaf clocks other registers too, the
capture registers get a copy of the leaf buffer of their own. Then the
highest tree cell whose registers are all capture registers, the buffer
ahead of the response register's clock gate in the built tree, is fed
from a free-running tap, as the SRAMs are. The taps are ranked by how near
their arrival, with the cell's own delay to its registers and 0.25 ps a
micron of wire, brings the registers' mean to 24 ps ahead of the register
mean at SS, distance weighed at 0.1 ps a micron, and the first of them
that keeps every capture register within 32 ps of the mean at SS and
22 ps at FF is taken. Lifting the gate's leaves one stage, as first
planned, left them 1 to 6 ps after the mean, because the gated branches
came late (section 6.5.3).

Routing moves these registers against the tree's estimate, by 10 ps or
more at SS, so the route stage sets them again on the global routes,
ahead of its repairs, and the ECO stage once more on the extracted routed
database. Each time, the cells that clock every capture register and
nothing else (the tapped buffer, the clock gate and the buffer after it)
take, by threshold alone, the flavours that bring the registers' mean
nearest 24 ps ahead of the register mean at SS, with every register
within the targets' window at both corners and the slew at their loads
within 60 ps. A threshold keeps a cell's footprint and pins, so the
routed database needs no new wires. No hold repair follows the ECO stage,
so a change there must also keep the 5 ps hold margin at the registers'
D pins. Both stages report the registers' span against the window, and
the ECO stage's is the routed figure.

Sign-off allows a port register 5% of the period (46.9 ps, 41.7 ps at
1.2 GHz) off the mean at every corner. These inputs have 937.4 - 420 - 28
= 489 ps for their paths (385 ps at 1.2 GHz) and use under 100 ps of it,
so the offset costs them nothing that they need. The response register's
clock gate takes its enable from ``fab_rsp_valid`` under a 420 ps budget,
which leaves over 300 ps for the enable logic once the gate's clock comes
some 40 to 100 ps earlier, one or two stages ahead of its registers. The
offset moves the hold of the paths that the capture registers launch by
the same amount: the response data go to the staging macros and the
dispatcher's bypass, and those paths take the difference.

The configuration inputs take no offset: their capture registers share
leaves with the configuration output registers, whose load enable comes
from ``cfg_out_ready`` under 375 ps, and a trial layout that lifted those
leaves left that enable 8 ps of setup at SS. The capture registers of the
MC request inputs and ``rst_n`` take no offset either, for the reasons
given in section 11.4, which states how their clock and padding are built.

6.5.6 Scan order
~~~~~~~~~~~~~~~~

A scan hop runs from QN to SI with no logic between, so it meets the skew
and the unshared derates of its two registers whole. Right after the tree
is built, each chain keeps its flops and its ends and is reordered: the
flops of one leaf follow each other, and the leaves follow a depth-first
walk of the tree from the clock pin, so that two consecutive leaves share
every stage but their last wherever the tree allows. The walk takes
branches in the order of their drivers' places, west to east and south to
north, so the chain stays local.

6.5.7 Targets
~~~~~~~~~~~~~

The targets below are those of release 1.2, measured on the final
databases by ``make clock-table`` with the flow's extraction. Insertion
is the clock arrival at the register clock pins, SRAMs and partitions left
out, and skew its spread (max less min) over the registers without a
planned offset. The derivation follows the table.

.. table:: Clock targets of release 1.2 (release 1.1 in brackets)

   ==================================== ============== ============== ========================
   Figure                               SS             FF             Release 1.1 (SS, FF)
   ==================================== ============== ============== ========================
   partition registers, mean            at most 260    about 145      325.8, 178.9
   partition registers, skew            at most 37     at most 30     37.7, 30.4
   top clock at each partition pin      balance +/- 5  balance +/- 10 208.0 to 210.8, 120 to 128
   top registers, mean                  at most 420    about 230      507.8, 291.3
   top registers, skew (no offset)      at most 33     at most 25     33.5, 20.6
   top port capture registers, offset   -12 to -35     -5 to -25      none
   partition queue SRAM, offset         -25 to -50     -15 to -30     none
   ==================================== ============== ============== ========================

The balance is the arrival at a partition's clock pin that puts the
partition's register mean on the top's: the top's register mean less the
partition's own, from its views, about 130 to 160 ps at SS. The partition's
mean follows from eight stages of SLVT buffers and gates at 25 to 30 ps
each at SS. The top's registers are balanced by the builder to the
partitions' latest registers, about 20 ps past their mean, so their mean
comes to the partition entry (120 to 160 ps at SS, three stages over up to
300 um) plus the partition's mean (205 to 230 ps) and those 20 ps, 345 to
410 ps at SS, under the 420 ps bound. The FF figures scale with the
measured ratio of the SLVT trees, 0.62 to 0.72, which is higher than
release 1.1's 0.58 to 0.61 because more of each stage is wire. The top's
buffers that the sizing step sets to LVT or RVT scale nearer release 1.1's
ratio, so that step judges every choice at SS and FF together (section
6.5.3), and the top's FF skew target stands for the mixed tree.

7 Power
=======

7.1 Grid
--------

The grid is built per level, as listed below.

.. table:: Power grid

   ========== ================ ===============================================
   Level      Layers           Function
   ========== ================ ===============================================
   Partition  M1, M2           followpin rails
   Partition  M5               straps, which are the partition's supply pins
                               and reach the macros' M4 pins
   Spine      M1, M2, M5       own rails and straps, reaching the staging
                               macros' M4 pins
   Top        M6, M7           straps over the whole die
   Top        M8, M9           mesh, connected down to the partitions' M5 pins
   Bumps      M9               one array per rail at 40 um pitch
   ========== ================ ===============================================

Each bump is given to sign-off as source points spread over its pad's
footprint on the M9 straps. A single source point per bump on the thin M9
straps reads about twice the drop, as the figures below show.

7.2 IR-drop budget
------------------

The drops of the two levels add, so the limit of 2% per rail is shared out
as 0.3% in the partition and 1.7% at the top. Sign-off of each level holds
it to its share, with each SRAM taken at 6 mW.

The die is estimated to draw 150 to 180 mW, of which a partition draws 30
to 36 mW on about 14,300 um2. The density over a partition is therefore
2.1 to 2.5 W/mm2, against at most 1.8 W/mm2 for the die as a whole. The
top's drop grows with the square of the bump pitch and in proportion to the
density. The sign-off command's closing notes, section "asap7, at 20,000
cells and more", report 1.3% at 1.6 W/mm2 for bumps 50 um apart fed over
the pad footprints, and 2.7% for one source point per bump. Scaled to the
partition's worst density at 40 um this gives::

   1.3% x (40 / 50)^2 x (2.5 / 1.6) = 1.3%

which leaves 0.4% of the top's 1.7%. At 50 um pitch the same scaling gives
2.0% over a partition, which is why the pitch is 40 um. The same notes put
a block's own drop near 0.2%, inside the partition's 0.3%.

The top's sign-off draws each partition's current at the middles of its M5
supply pins, one row of points across the partition, so the top's grid
feeds that row directly. An M6 and an M8 strap pair run across each
partition's middle, and the M9 straps stand at 6 um pitch, two or three of
a rail under each pad (Gwalior-RFD Floorplan, section 11). The measured
drops are given in Gwalior-RFD Integration Notes, section 6.2.

8 Sizes and Margins
===================

8.1 MC request port
-------------------

The MC request port has 610 ps of outside delay in each direction. With
28 ps of setup uncertainty the block's side of the path gets::

   937.4 - 610 - 28 = 299 ps

This must cover the wire, the input buffering and the setup time of a
capture register, or the clock-to-output time of a ready flop and its wire
to the pin. The capture registers and the flops that drive ``mc_req_ready``
must therefore sit within a few microns of the south pins.

``mc_req_ready`` is driven by a flop through one gate, which
``block_south`` forces low in a reset. From release 2.0 each bit is a
register of its own with the gate folded into its input (section 11.3). In release 1.0 that gate also took
``rst_n``, which made ``rst_n`` to ``mc_req_ready`` a path from pin to pin
that had to fit in the same 299 ps together with the 200 ps input delay of
``rst_n``. From release 1.1 ``rst_n`` reaches only the reset pipeline's
first register beside its pin, under the MC request port's 610 ps.

8.2 Lane and spine paths
------------------------

A lane's add, clip and feedback take about 500 ps of the 909 ps left after
setup uncertainty. A spine crossing from the dispatcher to a partition edge
or back is about 230 um and fits in one cycle with repeaters, which is why
each crossing has one register stage at the partition edge.

8.3 Tag ring reach
------------------

A tag is held from the issue of its read until its segment leaves the
staging buffer. At 16 samples a cycle the block consumes a segment every 4
cycles, so the ring of 512 tags covers 512 x 4 = 2,048 cycles (1.9 us) of
fabric round trip and staging wait at full rate. At LANES = 5 it covers
1,638 cycles. Any longer round trip limits the rate to 512 x 64 samples per
round trip. At the fabric's worst case of 4,096 cycles this is 8 samples a
cycle.

The ring's reach applies to windows of 128 segments or more (256 x 32 or
64 x 128, for example). Smaller windows are limited first by the windows
on their way (Gwalior-RFD Interface Specification, section 7). With every
core's queue kept full of windows of 16 segments (64 x 16 or 256 x 4) and
each read answered 400 cycles after it transfers, the rate is 9.6 samples
a cycle, and 4.4 at 1,000 cycles.

8.4 Memory busy fractions
-------------------------

A segment takes one write and one read in a staging bank, at most one
write and one read in a segment queue (none with the bypass), and five
writes and five reads in a reconstruction bank. With *s* = 4 x LANES / 64
segments a cycle into the block, the fractions below follow. Each bank of
a pair carries half its level's segments, and each partition a quarter of
the block's.

.. table:: Busy fraction of each single-port memory

   ====================== ===================== =========== ===========
   Memory                 Accesses a cycle      LANES = 4   LANES = 5
   ====================== ===================== =========== ===========
   Staging bank           2 x *s* / 2           25%         31%
   Segment queue          2 x *s* / 4           12.5%       16%
   Reconstruction bank    10 x *s* / 8          31%         39%
   ====================== ===================== =========== ===========

No memory is more than 39% busy. Choosing the reconstruction bank by lane
instead of segment parity would put three of five lanes on one bank, 47%
busy at LANES = 5.

8.5 Return buses and the assembler
----------------------------------

A return bus carries one 128-bit word a cycle, and a segment of 64 samples
takes five words, so one bus delivers 12.8 samples a cycle. The lanes
produce 16 samples a cycle at LANES = 4 and 20 at LANES = 5. The assembler
therefore draws from two partitions at once, which gives 25.6 samples a
cycle. This works because consecutive segments of a row are dealt to
consecutive partitions. A partition produces a segment every
64 / LANES cycles, 12.8 cycles at LANES = 5. With one slot per partition
the credit round trip would leave one idle cycle in about 13 there, and
the second slot hides it.

On the output side a beat carries 25 samples. A row of a 64-aligned window
takes ceil(w / 25) beats, which is at least 21.3 samples a beat (w = 64 or
128), above 4 x LANES for any allowed LANES.

8.6 Partition and die size
--------------------------

The partition outline is set from its synthesized area with scan at 52%
utilization, macros included, and is fixed at RTL freeze. The first
estimate is derived below with 0.09 um2 as the average cell area.

.. table:: Partition area estimate

   ========================================================= ===========
   Item                                                      Area (um2)
   ========================================================= ===========
   Cells, 25,000 x 0.09                                      2,250
   Segment queue, 33.25 x 46.8                               1,556
   Reconstruction banks, 2 x 16.72 x 84.0                    2,809
   Cells and macros at 52% utilization                       12,720
   Allowance for keep-outs, blocked strips and hold repair   1,590
   Outline, 146 x 98 um                                      14,308
   ========================================================= ===========

The top holds about 8,000 named flops. With hold repair on the 552 inputs
of the staging macros and with scan, it comes to about 20,000 cells rather
than the 15,000 first assumed.

The first estimate of the die is about 452 x 226 um, which keeps the 2:1
ratio. Its height holds two partitions and the channel between them
(2 x 98 + 12 = 208 um) with about 9 um to spare at the north and south
edges. Its width holds two partitions and a spine of about 150 um with
about 5 um to spare at the east and west edges. The four staging macros and
20,000 cells fill about 7,400 um2 of the spine's 34,000 um2, so the spine's
width is set by the aspect ratio and not by its contents.

8.7 Scan load time
------------------

A partition holds 4,377 flops in three chains of about 1,460, and the top
about 12,870 in eight chains of about 1,610. The longest load takes about
1,610 x 10 ns = 16 us at 100 MHz.

8.8 Synthesized size, lane count and outlines
---------------------------------------------

The first synthesis at LANES = 4 gave 9,733 cells a partition. LANES = 5,
the largest value allowed, gave 11,723 and comes nearest the planned
25,000, so the design is built with five lanes. No logic was added to
reach a size. The top's own logic synthesized to 39,765 cells, twice the
plan's 20,000, mostly because the block assembler holds eight segments in
5,120 flops and crops them through a rotator (about 13,900 cells), and
because the frame table takes about 5,000. As placed, the design holds
4 x 13,082 + 44,774 = 97,102 cells, or about 112,000 with the tap cells,
against the requirement's 115,000.

The outlines are fixed at RTL freeze. The table below gives them with the
figures they come from.

.. table:: Outlines

   ============== ===================== ===============================================
   Level          Outline (um)          Derivation
   ============== ===================== ===============================================
   ``rfd_decode`` 122.958 x 105.840     6,767 um2 of cells with scan and macros at 52%
   ``rfd_top``    447.120 x 223.560     two partitions and an 11.856 um channel high, 2:1
   ============== ===================== ===============================================

8.9 Size account
----------------

The requirement gives about 115,000 cells as placed and 16 SRAMs. The
figure that section 8.8 compares with it (97,102, from earlier placements)
is the count at placement, that is the standard cells after placement and
its design repair, before the clock tree, hold repair and the repairs
after routing, with tap and fill cells left out. The table
below follows the final layouts through the flow (partition routed with the
flow of commit 730f2bd and rebuilt byte-identical since, top routed with the
flow of commit 3498de1). Synthesis
counts come from the synthesis cell report of each level, with the SRAMs
and partition instances taken out. Placement and final counts are the
components of the placed and final DEF less taps, fill, SRAMs and
partitions. The final counts agree with the CELLS lines of ``make
clock-table`` on the same layouts, which count the macros too (15,710 and
57,722).

.. table:: Standard cells by stage, final layouts

   ========================= ============ ============ ================== ==========
   Stage                     rfd_decode   rfd_top      Total, 4 x + top   Taps
   ========================= ============ ============ ================== ==========
   Synthesis                 11,720       39,916       86,796             none
   Placement                 13,090       45,058       97,418             14,650
   Final, routed             15,707       57,714       120,542            14,650
   ========================= ============ ============ ================== ==========

The taps are 2,035 a partition and 6,510 at the top. With them the design
holds 112,068 cells at placement and 135,192 when routed. The 16 SRAMs are
three in each partition and four at the top, as section 4 lists.

Against the requirement the placement count, 97,418, stands 15% under
115,000, and the routed count stands 4.8% over it. The routed count is the
one that the chip's area and power accounting should take, since the clock
tree, hold repair and the repairs after routing add 23,124 cells to the
placement count.

The final cells of each level are split by origin below. A hold buffer is
a cell that hold repair or the flow's padding put in, classed as in the
clock table. Repair buffers are the instances named ``rebuffer*``,
``load_slew*``, ``max_length*``, ``port_buffer*``, ``split*`` and ``wire*``
in the final DEF. Clock cells are the tree buffers, the SRAM clock buffers
and the copied clock gates.

.. table:: Final cells by origin, final layouts

   ================================= ============ ============
   Origin                            rfd_decode   rfd_top
   ================================= ============ ============
   From synthesis                    11,613       39,719
   Clock tree and gate copies        407          770
   ``clkgate_enable*``, ``remap*``   98           141
   Hold, port input                  467          2,123
   Hold, SRAM input                  817          125
   Hold, partition input             0            0
   Hold, output port                 65           51
   Hold, scan hop                    166          597
   Hold, other                       243          1,802
   Repair, ``rebuffer*``             1,360        5,382
   Repair, ``load_slew*``            170          6,839
   Repair, ``max_length*``           0            22
   Repair, ``port_buffer*``          301          10
   Repair, ``split*``                0            0
   Repair, ``wire*``                 0            133
   Total                             15,707       57,714
   ================================= ============ ============

Hold buffers come to 1,758 a partition and 4,698 at the top, where hold
repair uses buffers alone, and repair buffers to 1,831 and 12,386. The
top's ``load_slew*`` buffers grow from 100 at placement to 6,839, because
the design repair that follows global routing buffers nets for slew and
load.

9 Sign-off Names
================

The locked limits use the names below, so they must not change.

.. table:: Names used by sign-off

   ==================== ================================================================
   Item                 Name
   ==================== ================================================================
   Levels               ``rfd_top``, ``rfd_decode``
   Limits               ``signoff/rfd_top.limits.toml``, ``signoff/rfd_decode.limits.toml``
   1.2 GHz grade        ``rfd_top_1200``, ``rfd_decode_1200``, on the same layouts
   Partition instances  ``u_decode0`` to ``u_decode3``
   Sizing parameter     ``LANES`` in ``rfd_pkg``
   Modes                ``func``, ``shift``
   Port prefixes        ``fab_``, ``mc_req_``, ``mc_rsp_``, ``cfg_``
   Bench figures        ``samples_per_cycle`` (workload run), ``latency_cycles`` (latency run)
   ==================== ================================================================

10 Verification
===============

10.1 Testbench
--------------

The specification and a reference model come before the RTL. The
self-checking testbench of ``rfd_top`` is written from this specification
and the interface specification, separately from the RTL. It uses no DPI
and runs both in the simulator and under sign-off. A memory model in the
testbench derives each segment's data from its address, so no large data
file is needed. Assertions in the testbench check that no handshake occurs
on any port during reset, and that the arbiter model raises
``mc_req_valid`` only for a core whose ready bit is high.

The runs are listed below.

.. table:: Testbench runs

   ==================== ==========================================================
   Run                  Purpose
   ==================== ==========================================================
   test=workload        sustained 64-aligned windows, prints ``samples_per_cycle``
                        and records the activity for power analysis
   test=latency         idle single-segment windows and widest rows, responses
                        in tag order, prints ``latency_cycles``
   test=random          random windows, slots, fabric order and delay, and output
                        stalls against the reference model, seeds 1 and 2
   test=watermark       held requests, per-core ready, equal low tag bits on two
                        cores, a full held queue beside another core's reads,
                        slot reuse with a write one cycle before a request
   test=config          register writes and reads, malformed words, read-only
                        and undefined registers, ``cfg_out`` held off
   test=backpressure    ``mc_rsp_ready`` held low until requests stall by core,
                        then released, and a sweep of segment arrival times at
                        partition 0 in which each lane finishes words in the
                        same cycle as other lanes writing to its bank
   test=wrap            the tag ring and each reconstruction bank wrapped at
                        least twice
   test=reset           reset in mid-traffic with 512 tags outstanding, then
                        requests and configuration words in the first cycle
                        after reset
   test=reset_short     one-cycle resets in mid-traffic
   test=stale           late responses in the drain window, responses for tags
                        not outstanding and second responses, with DROPPED checked
   test=golden          fixed segments checked against hand-computed samples,
                        clipping at 0 and 1023 and a step of 15 included
   ==================== ==========================================================

10.2 Protocol models
--------------------

The request, tag and watermark protocol and the staging pipeline are
model-checked in Murphi before their RTL is written. ``make model`` runs
the models outside CI. What they cover and leave out is given in the
protocol model document, and each counterexample they found is a testbench
run.

10.3 Implementation checks
--------------------------

Sign-off of each level runs the testbench on the RTL and the netlists,
coverage, mutants, equivalence, timing in both modes at both corners with
extracted parasitics, port budgets, electrical rules, the layout and power
grid checks, static IR drop, DRC and LVS. CI runs the lock, design and
testbench checks, the flow of the partition through global placement with
an equivalence proof of its netlist, and the early checks of each level.
Scripts of the project cover the checks listed below.

.. table:: Project checks

   ========================== ===================================================
   Script                     Check
   ========================== ===================================================
   Scan shift simulation      a pattern shifted through every chain, chain
                              lengths reported
   Four-state simulation      no control output unknown after reset, starting
                              from all flops unknown
   Flat timing                both levels with extracted parasitics at both
                              corners, budgeted against flat slack per port
   IR-drop sum                the two levels' drops added against 2% per rail
   Floorplan check            utilization, channel width, aspect ratio, keep-outs,
                              pin sides, macro orientation, chains, routing layers
   Vt mix                     SLVT share at each level
   ========================== ===================================================

11 Speed Grade 1.2 GHz
======================

The block is also sold at 1.2 GHz (0.8333 ns), one eighth of the
LPDDR5X-9600 data rate. The function, the ports and their cycle
behaviour, the outline, the top's pins, the layers and LANES = 5 are those
of the 1.0667 GHz grade. One layout of each level is built for 0.8333 ns
and signed off at both grades, each grade with configurations of its own
(section 9), so a die that meets 1.2 GHz is also sold at 1.0667 GHz. Every
setup path gains 104 ps at the lower grade, and no hold check depends on
the period.

The neighbours' delays at the ports stay as they are in picoseconds, so
the block's share of the cycle at every interface shrinks by 104 ps. The
table below gives that share after 28 ps of setup uncertainty.

.. table:: The block's share of the cycle at each interface, ps

   ================ ============== ============ ==========
   Interface        Outside delay  1.0667 GHz   1.2 GHz
   ================ ============== ============ ==========
   fabric           420            489.4        385.3
   MC request       610            299.4        195.3
   MC data          470            439.4        335.3
   configuration    375            534.4        430.3
   ================ ============== ============ ==========

11.1 Constraints
----------------

Both grades read one set of constraint files. ``constraints/rfd_grade.sdc``
sets the period and the partition budgets of the grade that
``RFD_GRADE`` names (1067 or 1200), each sign-off configuration sets it
for its modes, and make passes the layout's grade to synthesis and every
layout stage, which build at 1200. A reader that sets no grade gets the
1.0667 GHz one.

11.2 Fixes by class
-------------------

The release 1.2 layouts, timed at 0.8333 ns, missed setup at SS by
30.2 ps in the partition and 68.9 ps at the top. A trial that built the
unchanged RTL with the flow's period at 0.8333 ns passed sign-off's setup
at both levels, by 27.2 ps and 10.3 ps, so no class needs more pipeline
stages. The causes are given in the run record Diagnosis at 1.2 GHz of
the 1.2 Layouts. The table below gives the fix of each class.

.. table:: Fixes of the failing classes

   ======================== ========== ================================= =====================================
   Class                    Level      Cause                             Fix
   ======================== ========== ================================= =====================================
   lane loop                partition  sizing of the sample to word      layout at 0.8333 ns; the add, clip
                                       register and residual paths       and feedback stay in one cycle
   return stage logic       partition  LVT                               layout at 0.8333 ns
   return outputs           partition  budget, output hold padding       budgets of the grade (Gwalior-RFD
                                                                         Partition Port Budgets, section 4)
   MC request inputs        top        hold padding against a late       padding sized per input against its
                                       capture clock                     setup, section 11.4
   reset input              top        as the MC request inputs          as the MC request inputs
   configuration inputs     top        registers 147 um from the pins,   layout at 0.8333 ns sizes the
                                       enable fan-out of 30              enable tree; fence unchanged
   MC request outputs       top        port block gate after the ready   one register for each ready bit,
                                       register                          section 11.3
   front end, assembler,    top        LVT, 16 to 21 stages              layout at 0.8333 ns, SLVT by repair
   staging logic
   register skew            top        47.4 ps in the first trial        padding recovery (section 11.5),
                                                                         sizing step of section 6.5.3
   ======================== ========== ================================= =====================================

The lane loop's failing paths run from the sample register into the
word register and from the slot select into the residual term. The add,
clip and feedback alone, about 500 ps (section 8.2), kept more. The SRAM
inputs kept +18.3 ps in the partition and +11.4 ps at the top on the
release 1.2 layouts at 0.8333 ns, figures that rest on typical-only
models. The write-data figures of section 6.5.4 were the plan's on
release 1.1's layout.

The configuration registers cannot move nearer the pins: the channel
that the pins face is 11.9 um wide, under the 14 um below which rows get
no taps, so it holds no cells.

11.3 RTL change and latency
---------------------------

``mc_req_ready`` was the AND of each core queue's ready register with the
south port's block register, through an inverter and the gate ahead of
the port buffer. Each bit becomes one register in the front end, loaded
with the AND of the next values of those two registers, which stay for
their other loads. The register has no reset and no enable, and is loaded
in every cycle: reset to 0 it would be low in the first cycle after a
reset, reset to 1 high while the front end is in reset, and under an
enable an idle core's bit would stay high for two cycles after ``rst_n``
falls. Written so, it holds in every cycle the value that the gate
formed, so the port's cycle behaviour, reset included, is unchanged
(Gwalior-RFD Interface Specification, sections 4.2 and 6), and the ready
output is a register, its port buffer and the wire. The register stands
in the MC request fence beside the south pins.

No stage is added, so the latency run's worst segment stays at its
measured 79 cycles against the bound of 83, and the workload run's rate
at 20.01 samples a cycle. That run divides the samples of the windows that
complete between its 10th and 90th percentile by those cycles, so a
window begun before the first is counted whole and the figure can pass
the peak of 20 by that much.

11.4 MC request port
--------------------

Setup at SS starts from 195.3 ps after the mean clock arrival. The
reference register of the budget is read late and the capture register
early, which took 50.8 ps between them in the trial (35 ps of derates on
the top's 353 ps mean, the rest the two registers' places in the tree),
and the capture register's setup time is 14 ps. The pin-to-D path (port,
hold cells, 4 um of wire) thus has about 130 ps at SS.

Hold at FF needs the capture register's late arrival less the reference's
early one, 36.3 ps in the trial, plus 8 ps of uncertainty and 8.4 ps of
hold time, so the path needs about 53 ps at FF. The padding costs about
1.8 times its FF delay at SS, some 95 ps, which leaves about 35 ps to
share between the two checks. In the trial the worst bits read +10.3 ps
of setup and +2.4 ps of hold.

A clock offset ahead of the mean widens this window a little on paper: a
tap X ps ahead at SS comes about X / 1.45 ahead at FF, saves about 1.24 X
of padding at SS and costs X of setup, a gain of 0.24 X. In the layouts of
the grade the routed offset spread over 18 ps across the port's registers,
which took more than that gain, and 41.6 ps ahead one input missed setup
by 0.9 ps (run record Layouts of the 1.2 GHz Grade). The capture registers
of ``mc_req_valid``, ``mc_req_data`` and ``rst_n`` therefore stay on the
tree. The window is shared in the top's ECO stage on the routed and
extracted database, where a hold cell of an input that is short of setup
at SS takes a faster threshold or size, and one that is short of hold at
FF a slower one, as long as the other check keeps its target. The targets
are setup of 5 ps or more at SS and hold of 2 ps or more at FF on every
bit. On the layout of the grade the inputs kept +5.5 ps and +4.3 ps in
sign-off, and ``rst_n`` +5.9 ps and +12.8 ps.

``mc_req_ready`` has the same 195.3 ps at SS less the derates of its two
clock paths, about 35 ps. The ready register's clock-to-output into its
port buffer took 117 ps at SS on an ``SDFHx1``, and the buffer and wire
some 35 ps, which leaves about 10 ps before the change. Without the
inverter and the gate it keeps 40 to 50 ps. Its hold at FF against the
``-min`` of 0 is over 100 ps.

11.5 Hold padding and clocks
----------------------------

The trees and taps of section 6.5 are kept and built at the grade. In the
trial the chip took 7,101 hold cells against the target of 5,865. The top's
inputs took 2,592, of which 2,139 on ``fab_rsp_data``, whose bits kept more
than 30 ps of hold at FF with eight or nine hold cells each: the padding is
placed at the tree on placement estimates, before routing takes the
registers earlier, and no later stage takes padding back. Both levels
therefore recover padding on the global routes, after their repair: a hold
cell whose removal leaves every path through it at least the level's hold
margin at FF, with its own delay and a 3 ps guard taken off, is removed,
one cell of a chain a round. The routed repair adds back what extraction
asks for. The layout of the grade takes 781 hold cells a partition (231
port inputs, 269 SRAM inputs, 10 outputs, 1 scan hop, 270 other) and
1,145 at the top (1,071 port inputs, 14 SRAM inputs, 10 scan hops, 50
other), 4,269 in the chip.

The top's register skew came to 47.4 ps at SS in the first trial against
33.5 ps, and to 32.7 ps at SS and 19.7 ps at FF on the layout of the
grade, with the tree-buffer sizing of section 6.5.3 unchanged. The cause
of the first figure was not isolated, so the skew is judged on every
layout. The west partitions' clock pins come within 0.8 ps of the balance
at SS, but the east ones 5.8 ps and 10.7 ps ahead, since their entry
buffers' feeds arrive early for any size of buffer; three attempts to
move them (run record Layouts of the 1.2 GHz Grade) left the other targets
worse. At FF every pin is within 8.5 ps.

11.6 Threshold voltage
----------------------

Flops and clock buffers stay as in section 6.5.1, synthesis maps logic to
LVT, and timing repair may use SLVT. The trial came to 9.2% SLVT in the
partition and 13.4% at the top, against 28% at each level. The plan is at
most 15% at each level.

11.7 Power and IR drop
----------------------

Every SRAM is taken at 6.75 mW at 1.2 GHz, the specification's 6 mW
scaled with the clock. The dynamic power of the rest also scales with the
clock, and leakage, 0.42 mW a partition at TT, does not. From release
1.2's figures a partition comes to about 36.6 mW and the chip to about
210 mW at 1.2 GHz, estimates that rest on typical-only SRAM models. The
static drop scales with the current: the partition's 0.230% and 0.242%
(VDD, VSS) come to about 0.26% and 0.27% against its share of 0.3%, and
the top's 1.376% and 0.980% to about 1.55% and 1.10% against 1.7%, so the
sums come to about 1.86% and 1.42% against 2%. At 1.0667 GHz the layout of
the grade, with more SLVT and larger cells, is expected within 3% of
release 1.2's power.
