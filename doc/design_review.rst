.. ===========================================================================
.. design_review.rst : review findings of Gwalior-RFD and their fixes
.. ===========================================================================

=========================
Gwalior-RFD Design Review
=========================

1 Scope
=======

The architecture of Gwalior-RFD was reviewed before design work against
its requirements, by working concrete cases through it and recomputing its
budgets. Each finding was shown with a failing case. The fixes are now
part of the design specification, the interface specification or the
floorplan document, and no target was relaxed.

A finding is critical when it breaks function or a target in normal
operation, major when it does so in a reachable case or leaves a target
without margin, and minor when it costs margin, test time or clarity.

2 Findings
==========

The findings, their fixes and the runs that cover them are listed below.
Section numbers refer to the design specification unless another document
is named.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - DR-1
     - Reset in mid-traffic with tags 0 to 299 outstanding. After reset the
       ring restarts at tag 0 and reissues tag 17 within 50 cycles, and the
       late response to the old tag 17 is stored as the new segment.
     - critical
     - The fabric answers within 4,096 cycles. For 4,096 cycles after reset
       every fabric response is dropped and no read is issued. Later, a
       response for a tag that is not outstanding is dropped and counted
       (section 5.2).
     - test=stale, test=reset
   * - DR-2
     - The PDK's model of ``fakeram_256x128`` ORs a write into the old word
       and drives X while idle. Tag 517 reads a mix of its own segment and
       that of tag 5, and a reconstruction bank wraps after 51 segments, so
       a workload run fails after about 400 segments.
     - major
     - The project keeps its own models of both macros. A write replaces the
       word and read data is valid for one cycle only (section 4).
     - test=wrap, test=workload
   * - DR-3
     - The latency table returned one word per segment instead of five.
       Returning a segment after its last word puts the last beat at 81 to
       83 cycles, and at 85 without the queue bypass. The widest row
       reaches 83 cycles with no margin.
     - major
     - Words 0 to 3 return while the lane finishes, so only word 4 is on
       the latency path. The queue bypass is required, and two more cycles
       are to be won with a staging bypass (section 3.2).
     - test=latency
   * - DR-4
     - With one segment slot per partition in the assembler, the credit
       round trip at LANES = 5 leaves one idle cycle in 13, or 19.7 samples
       a cycle against 20. On the widest row the fifth segment waits for
       the first one's slot in partition 0.
     - major
     - The assembler holds two segments per partition (section 2.4).
     - test=workload, test=latency
   * - DR-5
     - Core 0 sends tag 9 and is held on its watermark. Core 1 sends tag 9
       and is released. The first response with tag 9 belongs to core 1,
       and nothing on the port shows it.
     - major
     - Tag bits [7:6] carry the core, so tags are unique across cores, and
       ``mc_req_ready[3:0]`` is indexed by them (section 2.1).
     - test=watermark
   * - DR-6
     - A clock-gated pointer is not clocked during reset because its enable
       is low. After reset the read pointer waits for tag 250, which is not
       requested again, and the ring stalls. In a four-state run the
       pointer stays unknown.
     - major
     - Every clock gate is forced open while the internal reset is asserted
       (section 5.2).
     - four-state simulation, test=reset
   * - DR-7
     - Ready follows the second reset stage one cycle late, so a transfer
       in the first cycle of reset is accepted into logic that is being
       cleared.
     - minor
     - Every ready output is low in any cycle in which ``rst_n`` or any
       stage of its pipeline is asserted (section 5.2).
     - test=reset, test=reset_short
   * - DR-8
     - A partition draws more than 2 W/mm2 against about 1.8 for the die.
       Scaled from the sign-off closing notes, the top's drop over a
       partition at 50 um bump pitch is 1.9 to 2.3%, which leaves nothing
       for the partition's drop. A top grid that starts at M6 does not
       reach the staging macros' M4 pins.
     - critical
     - Bumps at 40 um pitch for each rail, given to sign-off over each
       pad's footprint. The limit is shared as 0.3% in the partition and
       1.7% at the top. The spine has its own rails and M5 straps over the
       staging macros (section 7).
     - sign-off IR drop at both levels, IR-drop sum script
   * - DR-9
     - The segment queue (46.8 um) and the two reconstruction macros
       (84 um each) cannot all stand at the 98 um pin edge. A fakeram blocks
       M1 to M4, so macros at the pin edge wall off the dispatch pins, with
       650 to 790 wires for about 650 tracks in the band left.
     - major
     - The queue stands at the pin edge, flush north. The reconstruction
       macros stand away from the pin edge, and the return crosses the
       partition in one cycle (section 6.3).
     - floorplan check script, partition placement, global route
   * - DR-10
     - The top's named registers come to about 8,000 flops. With hold
       repair on the 552 staging macro inputs and scan, the top is near
       20,000 cells, not 15,000. At 25,000 cells the partition outline
       first planned (130 x 98 um) leaves too little room for the cells
       once the macros' keep-outs are taken off.
     - major
     - The top is planned at about 20,000 cells. The partition outline is
       set from its synthesized area at RTL freeze. The first estimate is
       146 x 98 um per partition and about 452 x 226 um for the die
       (section 8.6).
     - first synthesis of both levels, floorplan check script
   * - DR-11
     - Choosing the reconstruction bank by lane parity puts lanes 0, 2 and
       4 on one bank at LANES = 5, 47% busy against 39%. At LANES = 3 the
       split is 2 to 1 and usable capacity falls to about 76 segments.
     - minor
     - The bank is the parity of the segment's index within the partition
       (section 2.3).
     - test=backpressure, test=workload
   * - DR-12
     - With four chains per partition (about 780 flops each) and four at
       the top (about 2,000 each), a load takes 20 us on a top chain
       against 7.8 us on a partition chain.
     - minor
     - Three chains per partition and eight at the top, about 1,000 flops
       each, on the same 20 scan pins (section 5.3).
     - scan shift simulation
   * - DR-13
     - A slot is being reused. The data word of a WATERMARK write is
       accepted at the west edge in cycle 0, and a request for that slot at
       the south edge in cycle 1. The write has not reached the frame
       table, so the request could be released on the old frame's
       watermark.
     - major
     - A write governs every request transferred after the cycle of its
       data word. The front end releases no request while a write is on its
       way, and the order of slot reuse is stated (interface specification,
       section 5.3).
     - test=watermark
   * - DR-14
     - The arbiter holds a request on the shared request port while that
       core's ready bit is low. The other cores' requests cannot pass it,
       which brings back the watermark deadlock.
     - critical
     - The arbiter raises ``mc_req_valid`` only for a core whose ready bit
       is high, and a testbench assertion checks this (interface
       specification, section 4.2).
     - test=watermark (full held queue while another core's reads
       proceed), ``make model`` (deadlock variant)
   * - DR-15
     - A reset of one cycle. The partition's extra reset register lags the
       top by a cycle, so a return word or credit could reach the top after
       the top has left reset.
     - major
     - The internal reset is stretched to at least eight cycles for any
       length of ``rst_n``, and every ready output stays low throughout
       (interface specification, section 6).
     - test=reset_short
   * - DR-16
     - The 299 ps budget of ``mc_req_ready`` leaves out clock insertion
       delay.
     - minor
     - Port budgets count from the mean clock arrival at the registers,
       the sign-off convention of this project, so insertion delay cancels
       except for the skew of the ready flops against the mean.
       Insertion-delay targets for both levels and an early branch for the
       ready flops are set at clock tree synthesis (section 6.5).
     - sign-off timing at the routed stage
   * - DR-17
     - The two reconstruction macros cannot both face the lanes in the
       planned partition outline, 98 um high.
     - major
     - The banks stand as a facing pair at the far edge, flush south, with
       a 22 um routing channel north of them (floorplan document).
     - floorplan check script, partition placement

2.1 Review of the First Layouts
-------------------------------

The routed layouts of both levels were reviewed in the same way once the
first whole sign-off had run. Its findings are named R2 and are listed
below with their fixes.

.. list-table:: Findings on the first layouts
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R2-1
     - At SS the partition's registers sat 372 ps behind its clock pin and
       the top's 580 ps behind its clock port. Under 5% OCV every path
       between registers that share little of the tree pays about 30 ps on
       each side, which cost 4,093 hold buffers in a partition and 11,302
       at the top, and left the MC request capture inputs 6.5 ps short of
       setup at SS behind eight hold buffers each.
     - major
     - Clock gates are copied next to their register groups, scan chains
       are reordered by clock leaf after the tree, and hold repair may use
       delay cells. Insertion targets for both levels and corners stand in
       the partition budget document, section 3.
     - runs/closure_clock.rst, whole sign-off of both levels
   * - R2-2
     - The partition's own report gave 341 ps of clock latency and the
       top's view of it 431 ps, so the top balanced its registers to a
       figure 90 ps over the partition's.
     - minor
     - The views are written one corner a session, from constraints
       without a driving cell on the clock port. The view's clock tree arc
       is the latest register's, under the top's late derate, and the
       remaining difference to the mean is stated in the partition budget
       document, section 3.
     - views of the final partition, runs/closure_clock.rst
   * - R2-3
     - ``ret_valid`` read +16.0 ps in flat timing against +186.7 ps
       budgeted, on the path that carries every returned word.
     - major
     - The budget misstates the top's side of the path: in the top
       ``ret_valid`` is the load enable of a 129-register spine stage, which
       takes 570.2 ps of the 562 ps on the final layouts, and output budgets
       carry no OCV (60.5 ps). Each port's difference is explained in the partition
       budget document, section 2. The budgets stay as they are, and the
       misstatement stands in the pending list.
     - ``make flat-timing`` on the final layouts
   * - R2-6
     - Eight M4 spacing markers (M4.S.2) at the pin face of
       reconstruction bank 1 inside ``u_decode1``, in the partition's own
       stream, seen only by the top's sampled deck run.
     - major
     - An M5 supply strap lay across the bank's pin face at x 44.39 um, and
       its vias onto the bank's M4 supply pins came 36 nm from the router's
       pin access. The straps move to an offset of 2 um, and the power grid
       step refuses any strap within 0.5 um of a macro's pin face, at both
       levels.
     - power grid step; drc of the top's whole sign-off, which samples
       207 of 1,035 windows

2.2 Review of the Release 1.1 Reset Change
------------------------------------------

Release 1.1 takes ``rst_n`` off every output path: the ready and valid
outputs are cut by the ``block_*`` registers alone, from cycle F + 2 of a
reset, and ``rst_n`` reaches only the first register of the reset
pipeline. Before the patches were written, the change was reviewed against
the requirements and the interface specification alone, by working a
transfer on each port in the first low cycle, a reset of one cycle, a reset
in mid-window, a read in flight across the reset and scan shift through it
cycle by cycle. Its findings are named R11.

.. list-table:: Findings on the reset change
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R11-1
     - After power-up, with ``rst_n`` low from cycle 0, every register is
       unknown in cycles 0 and 1, so ``fab_req_valid`` can issue a read at
       an arbitrary address before ``block_north`` rises in cycle 2. In
       shift mode the ``block_*`` registers carry chain data and the
       outputs toggle.
     - major
     - The reset timing is stated for functional mode. After power-up or a
       scan load the outputs in F and F + 1 follow the registers' unknown
       state, and the chip holds the fabric, the arbiter and the host off
       them for those two cycles (Gwalior-RFD Interface Specification,
       section 6, and Gwalior-RFD Integration Notes, section 4).
     - four-state check of the ECO's netlist (``make check-xprop-eco``), no
       ready or valid unknown from F + 2 of the power-up reset
   * - R11-2
     - A write header transfers in F + 1, its data word waits until L + 12
       and is taken as a header by the freshly reset decoder, so the host's
       next read header becomes that write's data and gets no response. The
       same holds in 1.0 with the header in F - 1.
     - major
     - A reset ends every waiting transfer. A sender may withdraw what it
       offered from F + 2, and the first word on ``cfg_in`` from L + 12 is
       always a header, so the host restarts any packet begun before it
       (Gwalior-RFD Interface Specification, section 6).
     - test=reset, write header in F + 1 followed by a header at L + 12
   * - R11-3
     - The proposal said only that F and F + 1 are ordinary cycles, which
       leaves the outcome of a configuration read accepted in F open, and
       said nothing of windows accepted or reads issued in F and F + 1.
     - major
     - The Gwalior-RFD Interface Specification, section 6, gives the outcome of a transfer on each
       port in F or F + 1 in a table: a request returns no beat, a read is
       answered in the drain window and dropped, a configuration write is
       lost and a configuration read gets no response.
     - test=reset, every port transferring in F and in F + 1 with a
       one-cycle and a six-cycle reset
   * - R11-4
     - The proposed assertion "outputs low while any internal reset is
       asserted" fails on a correct design at L + 12 and L + 13, where the
       partitions are still in reset and the ready outputs must be high.
     - major
     - The top's reset (F + 3 to L + 11) holds every output low. A
       partition's reset (F + 5 to L + 13) holds every valid output low and
       the ready outputs low up to L + 11. Both windows are modelled in the
       bench from ``rst_n``, since the bench does not reach inside the
       design.
     - protocol checker, every run
   * - R11-5
     - Several proposed checks either failed on a correct design (every
       output high at L + 12, where the valid outputs have nothing to send)
       or passed on the 1.0 RTL and on a drain window a few cycles short.
     - major
     - Only the ready outputs are checked high at L + 12, ``fab_req_valid``
       low from L + 12 to L + 4107, every transfer offered in F and F + 1
       must complete, a read issued in F + 1 is answered 4,096 cycles later,
       and stale responses at L + 4107 and L + 4108 must leave DROPPED at 1.
     - test=reset. Each new check was seen to fail on the 1.0 RTL or on a
       copy of the design with a deliberate fault, such as the reset one
       cycle late or early
   * - R11-6
     - With a one-cycle reset, ``mc_rsp_valid`` held against a low
       ``mc_rsp_ready`` falls in F + 2 without a transfer, a cycle in which
       ``rst_n`` is already high again, which a monitor that exempts only
       low ``rst_n`` flags.
     - minor
     - The hold rule of the Gwalior-RFD Interface Specification, section 1, is lifted
       at a reset, and a valid output high in F + 1 falls in F + 2 whether
       or not it transferred.
     - protocol checker, every run
   * - R11-7
     - Resets in cycles 100 and 102 contradict "F and F + 1 ordinary" and
       "ready at L + 12" for each reset taken alone.
     - minor
     - Resets close together act as their union: the outputs are low in
       every cycle of any reset's F + 2 to L + 11, and the drain window
       counts from the last reset.
     - test=reset_short, resets inside and right after another's window

The review also worked reads issued in F + 1 (answered 10 cycles before the
drain window ends), 512 reads outstanding, a reset in mid-window, the
credits between the top and the partitions, the arbiter's same-cycle use of
ready, and configuration writes in F or F + 1, and found no fault in them.

2.3 Third Review
----------------

The third review read the records and the sampled checks of release 1.0.
Its findings are named R3 and are listed below.

.. list-table:: Findings of the third review
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R3-1
     - The clock record's "after" tables gave the top routed with the flow
       of 445d4e3 (mean insertion 500.6 ps at SS, 4,833 hold cells), while
       the README and runs/clock_hold_after.txt gave the final layout of
       3498de1 (507.8 ps, 4,698).
     - minor
     - The record's tables now give the final 1.0 layout of 3498de1 and
       name it. ``make clock-table`` was run again on a rebuild of that
       layout and gave runs/clock_hold_after.txt unchanged.
     - runs/closure_clock.rst, section 4
   * - R3-2
     - The DRC of each stream rested on one draw of windows, 207 of the
       top's 1,035 and 36 of the partition's 143.
     - major
     - Four more draws of each stream, with ``--seed`` 1 to 4, each in a
       run of its own with its own output folder (``signoff run ... --only
       drc --seed N``), on the 1.1 top and on the partition. Every draw
       found no marker outside the rules that stock blocks break, so no
       ECO was needed.
     - runs/drc_draws_rfd_top_eco.txt, runs/drc_draws_rfd_decode.txt,
       section 3

2.4 Review of the Request Port Wording
--------------------------------------

The bench's run ``test=watermark`` failed in the team's simulator at cycle
9,444 while it passed in the sign-off command's simulator. The failure and
the bench's dependence on process order are named R4-1 and R4-2. Their
cause lay in the wording of the Gwalior-RFD Interface Specification,
section 4.2, which did not say when a queue entry is free in terms of the
ports. The section was rewritten, and the new wording was reviewed against
the requirements and the interface specification alone, by working a full
queue whose head starts while the fabric holds its first read, a release in
the cycle of a transfer and a reset in between, cycle by cycle. Those
findings are R4-3 to R4-10. R4-11 was found when the reviewed text was
compared with the design's pipeline.

.. list-table:: Findings on the request port
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R4-1
     - In ``test=watermark``, core 3 held four released windows behind
       other cores' traffic when the step for refused requests began. The
       step took them for its held windows and went on at once. The block
       started the oldest in cycle 9,433, while another core's window was
       still issuing reads, raised ``mc_req_ready[3]`` in 9,436 and took a
       fifth request. The first read of the started window came in 9,455,
       so in 9,444 the bench counted five windows waiting and failed.
     - major
     - The block keeps its queue of four and starts windows ahead of the
       read port by design. The bench was wrong twice: it counted released
       windows as held, and it counted a started window as queued until
       its first read. Section 4.2 now defines the start and bounds it from
       the ports, and the bench checks those bounds in every run.
     - test=watermark, steps with the first read held and beside a long
       window, request checks in every run
   * - R4-2
     - With seed 1, ``test=random`` gave 166 windows and 5,709 beats in the
       team's simulator and 171 and 5,784 in the sign-off command's. The
       bench drew from one generator in several processes of one time
       step, and its main thread wrote shared queues in the time step in
       which the drivers read them.
     - major
     - Each process draws from its own generator, seeded from the run's
       seed and the process's name, and the main thread acts at a fixed
       point after the falling edge.
     - every run prints the same lines in both simulators (runs/bench_probe.txt)
   * - R4-3
     - The ready equation counted requests that a reset had discarded, so
       after a reset with four requests held it kept ``mc_req_ready`` low
       where section 6 has it high in L + 12.
     - major
     - The equation holds outside F + 2 to L + 11, counts only requests
       that transferred after F + 1 of the last reset, and a reset
       discards every queued and started request.
     - test=reset and test=reset_short, request checks in every run
   * - R4-4
     - The start conditions were only necessary, so a block that never
       started a released request conformed, and a write "in flight" had
       no length.
     - major
     - A request starts in the first cycle in which the conditions hold and
       round robin selects its core. A write holds starts in the three
       cycles after its data word, and a header alone holds nothing.
     - stall watchdog and request checks in every run
   * - R4-5
     - "The first read comes later while ``fab_req_ready`` is low" allowed
       a block whose valid waits for ready. With a fabric that waits for
       valid, no read would ever leave.
     - critical
     - Section 4.1 states that ``fab_req_valid`` does not wait for
       ``fab_req_ready`` and stays with its read until the transfer.
     - test=watermark, first read presented with ``fab_req_ready`` held
       low; protocol checker, every run
   * - R4-6
     - Section 5.3 let old or new values apply to a request that transfers
       in the cycle of the write's data word, while section 4.2 allowed
       only the new one.
     - major
     - A write governs every request that starts after its data word, so
       every request that transfers from two cycles before it on.
     - test=watermark, slot reuse with the request in the cycle after the
       last word
   * - R4-7
     - A base is written in two packets. A request released by its
       watermark that starts between them reads from a mix of the old and
       the new base, and section 5.3 called such writes safe.
     - major
     - Software changes a slot's base or pitch only while WATERMARK holds
       every request of the slot, as in the reuse order of section 5.3.
     - test=watermark, slot reuse in both orders
   * - R4-8
     - Outcomes were defined by the start, which the ports do not show, so
       a PITCH write between a transfer and the first read had no defined
       outcome.
     - major
     - Section 5.3 gives the new values for a request that transfers from
       two cycles before the data word on, the old ones when the data word
       comes eight cycles or less before the first read, and states that
       either applies in between, one set for the whole window.
     - test=watermark, raise and lower
   * - R4-9
     - A table row said that requests past the fourth have met their
       watermark condition, which is false of waiting requests, and a row
       on the ready rise named neither the window nor the read.
     - minor
     - The rows now say that at most four wait and the rest have started,
       and name the window whose start caused the rise.
     - request checks in every run
   * - R4-10
     - "Low in alternate cycles while three wait" was false in the three
       cycles after a start.
     - minor
     - The sentence now holds while no request starts.
     - request checks in every run
   * - R4-11
     - The reviewed text gave the first read five cycles after the start,
       three started windows at most and a ready term for a transfer in the
       same cycle. The capture register at the pins, the two spine slices
       and the port register, and the window descriptors on their way to
       the assembler make these eight cycles, six windows and no such term.
       The design specification still gave a queue of 32 descriptors, where
       the design has two slices of two and the assembler's two registers.
     - major
     - Sections 4.1 and 4.2 give the figures of the design: a start at
       least three cycles after the transfer, the first read at least eight
       after the start, six started windows without a first read, and the
       equation *Q* + *R* < 4. The design specification, section 2.1, and
       the protocol models' size table give six descriptors.
     - test=watermark, steps with the first read held and beside a long
       window, request checks in every run1

The review also worked three requests waiting with transfers in the high
cycles, two cores ready together, a core held on its watermark beside one
whose windows flow, a base or pitch write after the first read, a
watermark lowered after a start, and requests offered while their core's
ready is low, and found no fault in them.

2.5 Review of the Release 1.2 Clock and Budget Plan
---------------------------------------------------

Release 1.2 plans both clock trees and the partition's port budgets anew
(Gwalior-RFD Design Specification, section 6.5, and Gwalior-RFD Partition
Port Budgets, sections 1 and 3). The plan was reviewed before it was built,
against the requirements, the design specification and the partition
budget document alone, by working a scan hop across two leaves at FF hold,
an ``mc_req_data`` bit at SS setup and FF hold, SRAM address inputs at FF
hold, a partition input at its new minimum and ``ret_valid`` into a top
register at SS and FF, a clock gate's enable at SS setup where the gate
moved nearer the root, shift mode at 100 MHz and the supply drop near the
new clock roots, and by recomputing the targets and budgets from the
documents' own figures. The findings below were fixed in the plan before
the flow changed.

.. list-table:: Findings on the release 1.2 clock and budget plan
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R5-1
     - An output's hold slack is its arrival plus the ``-min`` output
       delay, so the planned ``-min`` of +40 ps loosened every output's
       hold by 40 ps. With the figures of the earlier pair, ``ret_valid``
       read 93.5 ps less flat than budgeted at SS and 71.7 ps at FF.
     - critical
     - The outputs take ``-min`` -45 ps, the 53.5 ps of the earlier pair
       scaled to the shorter trees of release 1.2, so that the partition
       holds each output 45 ps past its mean and pads its own outputs, on
       each output's own path. A trial at -55 ps cost the partition's
       ``ret_data`` and ``dsp_credit`` paths 10 ps of setup. The top's return spine then needs no hold cells
       behind its multiplexers, which had lengthened ``ret_valid``'s path.
     - ``make flat-timing`` judges every bit, hold cells by class
   * - R5-2
     - ``dsp_data`` at a ``-min`` of 40 ps: the top's earliest arrival of
       51.5 ps at FF less the reference (-10.7 ps) and derate (-2.7 ps)
       terms leaves 39.5 ps, 0.5 ps under the budget.
     - major
     - The data inputs (``dsp_valid``, ``dsp_data``, ``ret_credit``) take
       30 ps, and ``rst_n`` and ``scan_in``, whose earliest paths took 108
       and 167 ps, keep 40 ps.
     - ``make flat-timing`` judges every bit
   * - R5-3
     - ``ret_valid``'s top side took 570 to 597 ps at SS in release 1.1,
       three hold cells of ``ret_data`` behind the spine multiplexer among
       them, so with 60 ps of derates a ``-max`` of 622 ps left the flat
       slack 6 to 25 ps under the budgeted.
     - major
     - The ``-max`` is 612 ps, 562 ps and the 46 ps that the derates take
       on the shorter trees of release 1.2, rounded up. The fix of R5-1
       takes the return spine's hold cells out of the enable path, whose
       top side then comes to about 400 ps.
     - ``make flat-timing`` judges every bit
   * - R5-4
     - No target bounded the offset between the two levels. With every
       target met, the top's registers could sit 35 ps ahead of the
       partitions' or 30 ps behind them, where the budgets count on 15 ps.
     - major
     - The partition pin target is the arrival that puts the partition's
       register mean on the top's, and each partition's clock pin gets a
       buffer of its own, tapped by arrival at the tree and again on the
       global routes. The reference term of every boundary class in flat
       timing must stay within 15 ps.
     - ``make clock-table`` (PARTITION target), ``make flat-timing``
   * - R5-5
     - The FF target of 108 ps at the partition pins had no derivation,
       and release 1.1's SS to FF ratio (0.58 to 0.61) gave 87 to 92 ps.
       The east partitions' pins lie about 245 and 127 um from the clock
       pin, not 300 and 180 um.
     - major
     - The pin targets at both corners are the balance of the two levels'
       register means, and the distances are corrected.
     - ``make clock-table``
   * - R5-6
     - The copied gates were RVT and the tree's buffers SLVT, so a gated
       leaf would come 0 to 25 ps after a free one at SS, which would put
       the partition's skew near 41 ps, over 37 ps.
     - major
     - The clock gates take the SLVT threshold before the tree is built,
       so that their copies do too. They are 22 gates and their copies in
       a partition, well within the SLVT share.
     - ``make clock-table``: partition skew
   * - R5-7
     - The offset target allowed -40 ps at SS, 6.9 ps inside the 46.9 ps
       bar, while the flow's rule stopped at 35 ps.
     - minor
     - The target is -12 to -35 ps at SS, the flow checks the arrivals
       that the built tree gives, and sign-off's port-skew check judges
       the final layout.
     - sign-off ``clocks``, ``make clock-table`` (OFFSET)
   * - R5-8
     - The plan cited run records by file name, gave the SRAM setup
       figures without saying that they rest on typical-only models, and
       had the SRAM's 50 ps hold time and its derated 55 ps the wrong way
       round.
     - minor
     - Corrected in the design specification, section 6.5.
     - this document

2.6 Review of the Release 1.2 Clock Amendment
---------------------------------------------

The first 1.2 layout missed two of the plan's own targets: the top's
register skew and the offset of the fabric response capture registers.
The amendment that met them (Gwalior-RFD Design Specification, sections
6.5.3 to 6.5.5: tree buffers sized to the register mean, the capture
registers' clock gate and the staging macros on taps chosen by arrival)
was reviewed against the requirements, the design specification and the
partition budget document alone, with the figures of its first layout.
The review worked a staging macro's write data at FF hold and its address
at SS setup, its read data into the dispatcher, the response gate's enable
at SS setup on its new tap, the port-skew bar against the capture
offsets, threshold changes of tree buffers from SS to FF, and the
partition clock pins. The findings below were fixed before the layout
that was signed off.

.. list-table:: Findings on the release 1.2 clock amendment
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R6-1
     - The staging macros do not follow the capture registers. At FF three
       of the four came 8 to 12 ps ahead of the register mean against
       capture registers 15 to 20 ps ahead, so the write data lost up to
       11 ps of hold to them, and those inputs took 232 hold cells. The
       figures given to the review had compared the macros' late arrival
       with the registers' mean, and at SS the macros were in fact 25 to
       41 ps ahead.
     - major
     - The staging taps aim 50 ps ahead of the mean on the tree's
       estimate instead of 35. The macros came 34 to 63 ps ahead at SS and
       15 to 30 ps at FF, ahead of the capture registers at both corners,
       and their inputs took 3 hold cells. Their inputs keep 35 ps of
       setup or more at SS in sign-off.
     - ``make clock-table``, hold cells by class and SRAM clock pins
   * - R6-2
     - The 35 ps guard was read on the tree's estimate, and the capture
       registers ended 34.6 ps ahead at SS, 0.4 ps inside the target,
       with no allowance for routing.
     - major
     - The taps are tried in order of cost, and the first that keeps every
       capture register within 32 ps of the mean at SS and 22 ps at FF on
       the estimate is taken. The buffers above the tapped gate keep their
       size in the sizing step that follows. The registers came 22.6 to
       28.0 ps ahead at SS and 6.1 to 10.9 ps at FF.
     - ``make clock-table``; sign-off's port-skew check
   * - R6-3
     - The take-back bound was 35 ps at FF too, where the target is 25 ps,
       and taking a tap back left the registers after the mean, outside
       the target at both corners.
     - minor
     - Bounds by corner as in R6-2, and the next tap in order of cost
       instead of a take-back. The specification gives one planned figure.
     - this document, ``make clock-table``
   * - R6-4
     - The sizing step judged SS alone, and an LVT or RVT stage scales by
       about 0.6 from SS to FF against 0.62 to 0.72 for SLVT, so a changed
       group could sit several ps early at FF, which a scan hop meets
       whole.
     - minor
     - Each choice is judged by its larger distance from the mean over SS
       and FF. The top's FF skew came to 16.4 ps (19.7 ps when judged at
       SS alone), and 5 scan hops took hold cells.
     - ``make clock-table``; sign-off's hold at FF
   * - R6-5
     - The amendment put LVT and RVT tree buffers against the specification's
       sections 5.3 and 6.5.1, which named SLVT alone, and against the
       SLVT ratio of the FF derivation.
     - minor
     - Both sections and the derivation were amended. Sizes stay within
       ``BUFx4`` to ``BUFx16f``.
     - this document
   * - R6-6
     - The amendment said that the top's clock crosses a staging macro on
       M4 to M7, but a fakeram blocks M1 to M4.
     - minor
     - Corrected to M5 to M7. The top routed with no overflow and no
       violation after detailed routing.
     - the top's route stage

2.7 Review of the 1.2 GHz Speed Grade
-------------------------------------

Release 2.0 adds a 1.2 GHz grade on the layouts of both grades
(Gwalior-RFD Design Specification, section 11, and Gwalior-RFD Partition
Port Budgets, section 4). The plan was reviewed before the RTL changed,
against the requirements, the design specification, the interface
specification and the partition budget document alone, by working
``mc_req_data`` to its capture register at SS setup and FF hold,
``mc_req_ready`` from its register to the pin at SS, ``cfg_out_ready`` to
the configuration output registers' load enable, a lane's add, clip and
feedback at SS, a staging SRAM read to the dispatch bus, a return bus into
the assembler, the stage rules and the 83-cycle bound, scan shift at
100 MHz and a partition's drop at 1.2 GHz, and by recomputing the budgets.
R7-1 and R7-2 were found on the release 1.2 records before the plan. The
second layout of the grade (trial T2, with the padding recovery of section
11.5) gave the figures that the resolutions quote.

.. list-table:: Findings on the 1.2 GHz grade
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Id
     - Failing case
     - Severity
     - Resolution
     - Covered by
   * - R7-1
     - The release 1.2 records name only the flow's worst top path, so
       the paths that set each level's slack at 1.0667 GHz are not known.
     - minor
     - Sign-off's ten worst setup endpoints at SS and hold endpoints at FF
       of each level are listed, and kept for each release.
     - run record Diagnosis at 1.2 GHz of the 1.2 Layouts, section 5
   * - R7-2
     - The top's hold of +4.6 ps at FF sits on ``cfg_in_data``, whose
       capture registers take no offset, and the records give no hold by
       port group.
     - minor
     - Hold at FF is given per port group in the records of release 2.0.
     - the release 2.0 records of hold by port group
   * - R7-3
     - The outputs' derate term of 50 ps (section 4) is scaled from 46 ps,
       which does not follow from release 1.1's 59 to 61 ps and the tree
       ratio (40 to 41 ps). On release 1.1's pair the top side of
       ``ret_valid`` took 570 ps, which at 1.2 GHz would leave -36.6 ps
       flat. The -45 ps ``-min`` failed hold at SS on an earlier pair
       (``ret_valid`` by 8.5 ps) and section 4 checks minimums at FF only.
     - major
     - Section 4 takes the derate term from the flat run of the grade's
       pair and keeps 50 ps only where that run reads less. The top side
       of ``ret_valid`` is no longer the release 1.1 path: on release 1.2
       its flat setup slack was +233.0 ps at SS against +92.2 ps
       budgeted, so about +129 ps at 1.2 GHz. Every ``-min`` is checked at
       SS and FF.
     - ``make flat-timing`` at both grades, SS and FF, both modes
   * - R7-4
     - The MC request window leaves about 35 ps of SS delay to share
       between setup and hold, the trial's worst bits read +10.3 ps and
       +2.4 ps against targets of 15 and 3 ps, and the ECO step only
       removes cells. A clock offset gains 0.24 times its size, not
       nothing: 7.2 ps at 30 ps.
     - major
     - The offset was tried in three layouts. Moved up a stage, the
       capture registers' clock pins slewed 84 ps against 60; on a leaf of
       their own tapped 24 ps ahead, routing took them 41.6 ps ahead and
       one input missed setup by 0.9 ps; aimed 12 ps ahead, they kept no
       more than on the tree. They stay on the tree. The ECO step trades a
       hold cell's threshold in both directions, and the targets become
       +5 ps of setup at SS and +2 ps of hold at FF on every bit. The
       layout of the grade keeps +5.5 ps and +4.3 ps in sign-off.
     - sign-off setup and hold of the port group; run record Layouts of
       the 1.2 GHz Grade
   * - R7-5
     - The folded ready register matches the old gate only if it is
       written in every cycle with no reset and no enable. Reset to 0 it
       is low in L + 12; reset to 1 it is high from F + 4 to L + 11; under
       an enable an idle core's bit stays high in F + 2 and F + 3.
     - major
     - Each ready register has no reset and no enable and is loaded in
       every cycle (sections 5.2, 8.1 and 11.3). The RTL writes it so.
     - test=reset and test=reset_short, with the bench's check that no
       handshake occurs in reset; the four-state run
   * - R7-6
     - The trial's top register skew was 47.4 ps at SS against 33.5 ps,
       and the plan keeps the step that produced it with no fix. The port
       register allowance is 41.7 ps at this grade, not 46.9 ps.
     - major
     - The skew is a class of section 11.2. With the padding recovery
       the trials read 20.0 to 36.0 ps at SS, and the layout of the grade
       32.7 ps at SS and 19.7 ps at FF on the registers without offset;
       the cause of the first figure was not isolated. The allowance is
       given as 41.7 ps at 1.2 GHz.
     - ``make clock-table`` at SS and FF on the final layouts
   * - R7-7
     - Section 6.5.4 gives the reconstruction banks' write data 14 ps of
       setup at 0.9374 ns, which would be -90 ps at 0.8333 ns, while the
       partition missed by 30.2 ps in all.
     - minor
     - Those figures were the plan's on release 1.1's layout. On the
       release 1.2 layout at 0.8333 ns the SRAM inputs kept +18.3 ps in the
       partition and +11.4 ps at the top; section 11.2 gives them, as
       estimates on typical-only models.
     - sign-off setup of the SRAM inputs
   * - R7-8
     - The sustained rate of 20.01 exceeds the peak of 20, 79 cycles
       matches no derivation of section 3.2, a 500 ps lane loop could not
       fail with 805 ps, and the VSS drop sum is 1.42%, not under 1.4%.
     - minor
     - The workload run divides the samples of the windows that complete
       between its 10th and 90th percentile by those cycles, so a window
       that began before the first counts whole. 79 cycles is the latency
       run's measured worst segment, unchanged since release 1.0. The
       failing lane paths run from the sample into the word register, not
       round the feedback. The drop sum is corrected.
     - bench, test=workload and test=latency
   * - R7-9
     - The expected 4,700 hold cells do not follow from the figures given.
     - minor
     - Measured counts replace the estimate. The layout of the grade
       takes 781 a partition (231 port inputs, 269 SRAM inputs, 10
       outputs, 1 scan hop, 270 other) and 1,145 at the top (1,071 port
       inputs, 14 SRAM inputs, 10 scan hops, 50 other), 4,269 in the chip.
     - ``make clock-table``, hold cells by class

3 Status
========

The table below gives the state of each covering run. Figures come from
the runs named, at LANES = 5.

.. table:: Covering runs

   ============= ================================================================
   Finding       State
   ============= ================================================================
   DR-1, DR-7    test=reset and test=stale pass; no handshake during reset
   DR-2          test=wrap passes, 1,276 reads, ring and every bank wrapped twice
   DR-3, DR-4    test=latency passes at 79 cycles, the widest rows included
   DR-5, DR-14   test=watermark passes; ``make model`` shows the deadlock variants
   DR-6          test=reset and the four-state check (``make check-xprop``) pass
   DR-8          static drop on VDD and VSS 0.230% and 0.242% in the partition,
                 1.404% and 0.986% at the top, whole runs of the final layouts
                 (limits 0.3 and 1.7)
   DR-9, DR-17   partition placed with no overflow at global route
   DR-10         first synthesis: 11,723 cells a partition, 39,765 at the top
   DR-11         test=backpressure passes
   DR-12         eight top chains of about 1,610 flops, three of 1,459 a
                 partition, each shifted through by ``make check-scan``
   DR-13         test=watermark passes; at this RTL's timing it also passes
                 without the explicit hold, which therefore has no test of
                 its own
   DR-15         test=reset_short passes
   DR-16         routed top: ready registers within 23 ps of the mean arrival
   R11-1         ``make check-xprop-eco`` passes on the routed 1.1 netlist
   R11-2 to      test=reset and test=reset_short pass on the patched bench in the
   R11-7         1.1 whole run, with the protocol checker in every run
   R3-1          ``make clock-table`` on a rebuild of the final 1.0 top gave
                 runs/clock_hold_after.txt unchanged
   R3-2          four draws and the whole run's own draw of each stream, 0 judged
                 markers in every one. The top's draws took 207 of its 1,035
                 windows each and, matched by their centres, 423 windows
                 together. The partition's took 36 of 143 each, 71 together
   R4-1, R4-2    the twelve runs pass and print the same lines in both
                 simulators; the seed probe of commit 6e9f865 passed 880 runs,
                 seeds 1 to 20 of every test on both releases, with no
                 difference between the simulators
   R4-3 to R4-11 the request checks of section 4.2 pass in every run of the
                 probe and of ``make signoff`` on a clean clone of 6e9f865
   R5-1 to R5-3  ``make flat-timing`` on the final 1.2 pair passes at SS and FF
                 in both modes, every bit's flat slack at or above its
                 budgeted slack (``ret_valid`` at SS: +233.0 ps flat against
                 +92.2 ps budgeted); the top's other
                 hold class holds 19 cells (1,802 in 1.1)
   R5-4, R5-5    each partition's clock pin within 1.8 ps of the balance at SS
                 and 5.4 ps at FF (``make clock-table``); the reference term
                 of every boundary class of flat timing is at most 14.5 ps
   R5-6          partition register skew 30.1 ps at SS and 26.1 ps at FF
   R5-7          sign-off's port-skew check passes, at most 27.8 ps off the
                 mean at SS; the capture registers come 22.6 to 28.0 ps
                 ahead of the mean at SS and 6.1 to 10.9 ps at FF
   R5-8          the design specification, section 6.5, as fixed
   R6-1          the top's SRAM inputs hold 3 hold cells (232 before the fix)
   R6-2, R6-3    capture registers within the plan's bounds at both corners,
                 as R5-7; sign-off's port-skew check passes
   R6-4          the top's register skew 24.6 ps at SS and 16.4 ps at FF; 5
                 scan hops padded; sign-off's hold at FF +4.6 ps
   R6-5, R6-6    the design specification, sections 5.3 and 6.5, as fixed;
                 the top routed with no overflow and no violation
   ============= ================================================================

DR-17 is resolved by standing the two reconstruction banks as a facing
pair at the far edge, with a 22 um channel north of them for the feed and
return buses (floorplan document, sections 2 and 3). The partition is
105.84 um high instead of the planned 98 um.
