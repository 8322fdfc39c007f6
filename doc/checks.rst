.. ===========================================================================
.. checks.rst : scan shift, four-state and layout target checks
.. ===========================================================================

=====================================
Gwalior-RFD Project Checks
=====================================

1 Checks
========

Three checks cover what the sign-off command does not measure. Each runs
from the project root in under a minute once its netlists and layouts are
built, writes its logs to
``build/checks/`` and fails when it cannot run. Each has a ``-bad`` target
that passes only when the check refuses a known bad input for the reason
that was put into it.

The table below lists the targets.

.. table:: Check targets

   ========================== ===================================================== ===================================
   Target                     Judges                                                Inputs
   ========================== ===================================================== ===================================
   ``check-scan``             every scan chain shifts over its length               stitched netlist of both levels
   ``check-xprop``            no control output is unknown after reset, and no      RTL of ``rfd_top``, then the routed
                              ready or valid unknown from F + 2 of the power-up     netlists of both levels
                              reset
   ``check-targets``          floorplan, SLVT share and IR-drop targets             DEF, settings, sign-off reports
   ``check-scan-bad``         a crossed link and two exchanged partition pins       copies of the stitched netlists
   ``check-xprop-bad``        a control register without its reset                  copy of the RTL
   ``check-targets-bad``      an SLVT share of 30% and an IR-drop sum of 2.07%      ``tests/cases/targets_bad_*``
   ``check-reset-paths``      no timing path from ``rst_n`` to an output, at SS     final database of the top
                              and FF in both modes
   ``check-reset-paths-bad``  the same check must fail                              ``tests/cases/reset_paths_bad.v``
   ``check-loads``            no buffer or logic cell without a load                final databases of both levels
   ``check-loads-bad``        the same check must fail                              ``tests/cases/loads_bad.v``
   ``bench``                  the twelve bench runs pass in the team's simulator    RTL and bench
   ========================== ===================================================== ===================================

The bench target repeats sign-off's bench runs in the team's simulator
and has no ``-bad`` target. They were seen to fail on the bench of commit
9c240a0 (section 3.1).

The reset-path check asks the timer, in one session a corner and mode, for
every path from ``rst_n`` to an output, constrained or not, and fails on
any. It also fails when ``rst_n`` reaches no register at all, so that a lost
port cannot pass it. The kept netlist of ``check-reset-paths-bad`` has the
reset register and a gate from ``rst_n`` to ``mc_req_ready[0]``, and the
check must name that output at both corners.

The make targets and the simulator's options are kept in
``tools/checks.mk``.

2 Scan Shift
============

2.1 Method
----------

The stitched netlist of each level is simulated with the PDK's cell models,
the project's SRAM models and ``scan_en`` held at 1, at the shift period of
10 ns. The PDK models only its RVT cells, so its LVT and SLVT cells run as
renamed copies of the same models.

A trace of the netlist first counts the flops of each chain, from
``scan_in`` through every ``SI`` to ``scan_out``, and the buffers and
inverters between them. A chain of *N* flops with *k* inverters must then
deliver each input bit after exactly *N* cycles, inverted when *N* + *k* is
odd, because every SDFH flop drives its chain from ``QN``.

The testbench drives an independent pseudo-random sequence into every
``scan_in`` bit and records every ``scan_out`` bit for the longest chain
plus 320 cycles. It then searches every shift at which an output follows
its own input, with at least 256 bits compared and none unknown. The shift
must be unique and equal to the traced length, with the expected
inversion.

2.2 Levels
----------

The partition run covers chains 0 to 2 of ``rfd_decode``. The top run
covers chains 12 to 19 and holds each ``rfd_decode`` instance as a
stand-in with one register on each chain. Scan pin 3\ *i* + *j* must then
show a shift of one, and the testbench also compares
``u_decode``\ *i*\ ``.scan_in[``\ *j*\ ``]`` with ``scan_in[3i+j]`` in every
cycle, so a port wired to the wrong instance or chain fails.

2.3 Not Covered
---------------

The check does not capture functional data, so the ``D`` inputs and the
scan enable's timing are not exercised. The partition chains are not
simulated through the top netlist, and shift timing is left to sign-off's
``shift`` mode.

3 Four-State Reset
==================

The RTL of ``rfd_top`` runs in four states from all registers and memories
unknown, with the project's SRAM and clock-gate models. ``rst_n`` is held
low for the first 4 cycles from power-up. From the first cycle with
``rst_n`` high (L + 1) to the end of the run, every control output must be
0 or 1 in every cycle.

The control outputs are ``fab_req_valid``, ``fab_rsp_ready``,
``mc_req_ready[3:0]``, ``mc_rsp_valid``, ``mc_rsp_last``, ``cfg_in_ready``
and ``cfg_out_valid``.

The stretch after reset is light traffic. Slot 0 of the frame table is
written, WATERMARK and MALFORMED are read and one malformed word is sent.
A stale fabric response arrives in the drain window, and three windows
from three cores are returned with ``mc_rsp_ready`` low one cycle in four.
The run also fails when no control output is unknown before reset,
because the start was then not all X, and when the traffic does not
complete within 6,000 cycles.

The check leaves out data outputs, a reset in mid-traffic and any state
that the short stretch does not reach.

The same bench then runs on the routed netlists of the top and the
partition with the PDK's cell models. It also requires every ready and
valid output to be known from F + 2 to L of the power-up reset, since these
outputs are cut by registers that are unknown in F and F + 1.

3.1 Bench in the Team's Simulator
---------------------------------

``make bench`` builds the top-level bench with the team's simulator and runs
the twelve runs of ``design.json``, which sign-off's bench check runs in the
sign-off command's simulator. It is part of ``make signoff`` and of CI, since the
two simulators run the processes of one time step in different orders. A
run passes when its last bench line is BENCH PASS and its log holds no
failure or assertion message.

Up to commit 9c240a0 the team's simulator failed ``test=watermark`` at cycle
9,444 ("core 3 has 5 windows waiting, expected 4") on both releases, while
sign-off's bench check passed it. The trace of that run at the ports, with
the bench's own count of core 3's windows, is given below.

.. table:: test=watermark, seed 1, team's simulator, before the fix

   ============= ==================================================================
   Cycle         Event
   ============= ==================================================================
   9,276 - 9,339 core 3 transfers windows c3, c4, c5 and c6 on slots 7 and 11,
                 which are released; ``mc_req_ready[3]`` is low from 9,340
   9,390         the step for refused requests queues core 3's three windows held
                 on slot 15 and waits for three held windows. It counts c3 to c6,
                 which wait behind other cores' windows, and goes on at once
   9,423 - 9,453 core 2's window of 8 rows by 2 segments issues its 16 reads
   9,436         ``mc_req_ready[3]`` rises, so the block started c3 in 9,433, and
                 the first held window c7 transfers
   9,444         the bench counts c3, c4, c5, c6 and c7 as waiting and fails
   9,455         c3 presents its first read
   ============= ==================================================================

The block held four requests of core 3 in its queue throughout and started
c3 while another window's reads were going out. The wording of the
Gwalior-RFD Interface Specification, section 4.2, at the time said that a
request issues when no other request is issuing and that its entry is freed
when it begins to issue reads, which the ports do not show. The block
starts a request up to two windows ahead of its read path, so that the
eight cycles from a start to the fabric port overlap the reads of earlier
windows. That is the intended design, and the section now defines the start,
its bounds and the ready bit in terms of the ports. The bench was wrong in
two ways. Its count of held windows took in released ones, and it counted a
started window as queued until its first read. It now checks the bounds of
section 4.2 in every run, and ``test=watermark`` has two more steps: a full
queue whose head starts while the fabric holds its first read, and a start
beside another core's long window. No RTL or layout changed. These are
findings R4-1 and R4-2 of the design review.

The sign-off command's simulator passed only because its stimulus differed.
The bench drew every random value from one generator, several processes
drew in the same time step, and its main thread wrote shared queues and
settings in the time step in which the drivers read them. Each process now
has a generator of its own, seeded from the run's seed and the process's
name, each draw is a statement of its own, and the main thread acts a
quarter period after the falling edge. Every run now prints the same lines
in both simulators. The figures of the twelve runs are in
runs/bench_simulators.rst.

The new draws no longer made a lane of partition 0 hold a finished word
while another lane wrote to the same reconstruction bank, so a partition
mutant that clocks that word register in every cycle survived.
``test=backpressure`` therefore ends with a sweep of 305 trials in which
one segment's arrival at partition 0 slides over 4 to 64 cycles against
ten others, and the mutant fails it again. Coverage and every other mutant
verdict are as with the old bench (runs/signoff_bench.txt).

``make bench-probe`` runs every test at seeds 1 to 20 in both simulators on
the 1.0 and the patched 1.1 sources, outside CI, and writes
runs/bench_probe.txt.

Three points of section 4.2 are not checked. The bench cannot see the room
in the front end, so a start later than the specification allows is caught
only by the stall limit and by the cycles in which the ready bit must be
high. The span of section 5.3 in which old or new values may apply is not
reached, since the bench writes no base or pitch while a request of that
slot can start. The protocol models start a request only while no other is
issuing (protocol models document, section 6).

4 Layout Targets
================

Each level is held to the targets below. Utilization, channel width and die
outline are judged by the floorplan check on the placed DEF, whose verdict
is taken whole, because fill cells in a final DEF would count as
utilization. The SLVT share is counted in the final DEF once the layout is
routed, and in the placed DEF before that.

The table below gives the targets.

.. table:: Layout targets

   ======================== ================================================ =====================================
   Target                   Limit                                            Source
   ======================== ================================================ =====================================
   Partition utilization    starts at 52%, within 47% to 70% when placed     floorplan check
   Channel width            above 0 and at most 12 um on each side           floorplan check
   Die outline              2:1, long edges north and south                  floorplan check
   SLVT share               at most 28% of standard cells at each level      component masters ending in ``_SL``
   IR drop                  sum of both levels' ``ir_drop_pct`` at most 2%   sign-off report of each level
   ======================== ================================================ =====================================

Taps, fillers and decaps are not counted as cells. The IR-drop item reads
``build/signoff/LEVEL/report.json`` and accepts only a whole run, with the
``ir`` check run and the figure present. A missing or early report fails
the item as not run.

5 Mutation Survivors
====================

The sign-off command's mutation check passes on both levels. At the
partition it leaves four survivors, all drawn as control logic. Each has
been shown by a formal run to change no output of ``rfd_decode`` under any
input that the top can present, so no test can kill it. All four results
are unbounded. The runs use SymbiYosys with Yosys and its ``read_slang``
front end, ABC and Yices, and are kept in ``formal/``.

5.1 Results
-----------

The table below lists the survivors by their numbers in the sign-off
command's mutation run with its default draw, with the method, result and
make target of each. The run that gave the results is described in
section 5.6.

.. table:: Partition survivors

   ================================ ====================== ============================ ==============================================
   Mutant                           Method                 Result                       Run command
   ================================ ====================== ============================ ==============================================
   91, rfd_lane.sv:110, lane 2:     miter of the two       proved, base case 3 steps,   ``make formal-proof-lane_hold_zero``
   slot select cleared when the     partitions,            induction over 2 steps
   lane goes idle                   induction
   100, rfd_lane.sv:110, lane 3:    miter, induction       proved, base case 3 steps,   ``make formal-proof-lane_hold_invert``
   slot select toggled when the                            induction over 2 steps
   lane goes idle
   94, rfd_return.sv:119: bit 1     miter, induction       proved, base case 3 steps,   ``make formal-proof-return_word_bit1``
   of the word count inverted at                           induction over 2 steps
   the adder
   107, rfd_seg_queue.sv:58:        bypass condition in    proved, k-induction over     ``make formal-bypass``
   ``!read_q`` stuck at 1 in the    the original           16 steps, base case
   bypass                           partition              included
   ================================ ====================== ============================ ==============================================

A solver step is half a clock cycle. ``make -j 4 formal-mutants`` runs
all four and the reach search of section 5.5, one thread each.

5.2 Assumptions
---------------

Every input of the partition is driven from a register that changes on the
rising edge, as the top's spine registers do. The runs assume only what
the top presents at the partition's pins. The table below lists the
assumptions.

.. table:: Input assumptions

   ====================== ================================================ ===============================================
   Input                  Assumption                                       Source
   ====================== ================================================ ===============================================
   ``scan_en``            held at 0                                        Interface Specification, section 3
   ``scan_in``            held at 0, which excludes no behaviour, since    the partition's RTL (scan is inserted after
                          the RTL does not read it                         synthesis)
   ``rst_n``              low in the first four cycles, then high, from    start of every run
                          an arbitrary state
   ``dsp_valid``          at most once in any four cycles                  Design Specification, section 2.2 (segment
                                                                           *n* to partition *n* mod 4, one a cycle)
   ``dsp_valid``          at most 64 segments sent and not yet credited    Design Specification, section 2.2
   ``dsp_data``           any value                                        Interface Specification, section 2.1
   ``ret_credit``         only for a word returned and not yet credited    Design Specification, section 2.4
   SRAM read data         any value in every cycle                         abstraction of the macros
   ====================== ================================================ ===============================================

Credits are counted at the partition's own pins, which allows more
segments than the top's delayed credit return and so only widens the
inputs covered.

5.3 Miter
---------

The original and the mutated partition run side by side on the same
inputs, from the same arbitrary state with reset asserted. The mutated copy
is made in the build folder from the committed RTL by a patch in
``formal/mutants/``, which renames its modules and, for a lane, mutates the
lane instance of the sign-off run alone. One property is asserted in every
step: the outputs are equal in every cycle, valid or not, the SRAM pins
agree whenever they are used, and the two states are related as follows.

* Every register is equal, except as listed below.
* In a lane, the slot select must agree only while the lane is busy, the
  term only past the first sample, the pack register only in the bits
  shifted in since the segment started, and the held word, bank and
  address only while the word is valid.
* The mutated return's word count is 0, 3, 2, 1, 4 where the original's is
  0 to 4.
* In the original, an idle lane has cleared its slots and index, the head
  lane is one-hot and the word count is at most 4.

The SRAM macros are replaced by models with free read data, joined into
one signal for both copies. This is sound because the property also proves
the macros' enable, write, address and data pins equal, so that real
macros would return equal data too. The base case is a bounded search of 3
steps from every common start in reset (ABC ``bmc3``), and ABC's induction
step ``ind -F 2`` on the same model closes the proof for every later
cycle. Unknown constants, which the clock-gate latches and out-of-range
selects leave, are set to 0 in both copies.

5.4 Queue Bypass
----------------

Survivor 107 changes the bypass decision only in a cycle in which a
segment arrives with the queue empty, the next lane and the reconstruction
banks have space, and a queue read was issued in the cycle before. The run
proves that the original partition never reaches that condition, so the
mutant follows it cycle for cycle. The condition alone is not inductive, so
the property also carries the invariants below, which the same run proves.

* Lanes start their segments in the order of dispatch, at least two cycles
  apart, and never free a newer segment before an older one.
* A queue head that could leave has just become able to, was held by an
  arriving segment one cycle earlier, or follows a read.
* A lane that can take a segment right after a read was held by an
  arriving segment within the last three cycles, so no segment can arrive
  now.
* Segments arrive at least four cycles apart, and the input register, the
  queue and the credit in flight account for every segment not yet
  credited.

The proof is a k-induction over 16 steps (8 cycles) with Yices, base case
included.

5.5 Refused Inputs and Reach
----------------------------

Each check must fail on a known bad input. ``make -j 4
formal-mutants-bad`` runs three mutants that the bench kills through the
miter, and the bypass search with segments dealt to the partition in every
cycle. A caught mutant must show its difference in a search from the zero
start, with segment and read data held at 0 so that the datapath stays
constant, and the induction of the proof must not close on it. The table
below gives the results.

.. table:: Refused inputs

   ========================================= ============================================== ========
   Bad input                                 Result                                         Time
   ========================================= ============================================== ========
   mutant 18, rfd_lane.sv:104: lane 0        difference at step 11, induction does not      226 s
   turns busy without a load                 close
   mutant 10, rfd_return.sv:91: a segment    difference at step 41, induction does not      336 s
   ends on its first word                    close
   mutant 13, rfd_seg_queue.sv:138: feed     difference at step 29, base case fails too     198 s
   base select inverted
   bypass run with segments dealt in every   bypass condition reached at step 143           763 s
   cycle
   ========================================= ============================================== ========

The reach searches (``make formal-reach``) must find traces under the
proof's assumptions through four states that the proofs depend on: a
segment arriving right after the read that emptied the queue, a segment's
last word issued (the end of survivor 94's count) and a queue head held by
a full lane, all in one trace, which was found by step 145, and lane 0
going idle on slot 1 (the arm of survivors 91 and 100), found at step 269.
One search through all four had not finished after 40 minutes, so they
are split.

5.6 Runs
--------

The figures in this section come from one run of ``make -j 4
formal-mutants formal-mutants-bad`` on the committed files, with the three
bypass runs repeated once their reach search was split, each job on one
thread beside other work on the machine. The logs are written to
``build/formal/``, or to the folder that ``FORMAL_DIR`` names. The miter's
model holds 13,358 latches and 119,515 AND gates, and its induction step
took about 590 s of each proof. The table below gives the time of each
job.

.. table:: Run times

   ========================================= ============ ========
   Job                                       Result       Time
   ========================================= ============ ========
   ``formal-proof-lane_hold_zero``           proved       707 s
   ``formal-proof-lane_hold_invert``         proved       625 s
   ``formal-proof-return_word_bit1``         proved       725 s
   ``formal-bypass``                         proved       45 s
   ``formal-reach``                          reached      204 s
   ========================================= ============ ========

5.7 Not Covered
---------------

The proofs hold for the RTL with the project's clock-gate cell model and
with SRAM macros abstracted as above. They say nothing of the netlist,
whose equivalence to the RTL is the sign-off command's. The assumptions are
taken from the Design Specification and the top's RTL and are not proved
here. The environment applies one reset at the start, and a reset in
mid-run is not modelled. The sign-off command still lists the four
survivors, because its draw and its own one-minute proof are unchanged.
