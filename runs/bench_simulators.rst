.. ===========================================================================
.. bench_simulators.rst : bench in both simulators, watermark failure
.. ===========================================================================

==========================================
Run Record: Bench in Both Simulators
==========================================

1 Failure
=========

The bench of commit 9c240a0, built with the team's simulator
(``make -f tools/sim.mk bench``), failed ``test=watermark`` at cycle 9,444
on the 1.0 sources and on the patched 1.1 sources::

   ERROR cycle 9444: refused requests: core 3 has 5 windows waiting, expected 4
   BENCH FAIL refused requests: core 3 has 5 windows waiting, expected 4

The same bench built with the sign-off command's simulator passed. The
failure did not depend on the clock period or on the start state, and the
other eleven runs passed in both simulators with different figures.

2 Cause
=======

A trace of the ports and of the bench's queues showed two faults of the
bench and an unclear specification, and no fault of the block. Core 3 held
four released windows of earlier random traffic behind other cores' long
windows when the step for refused requests began. The step waited for
three held windows of core 3, counted the released ones instead and went
on before any held window had transferred. In cycle 9,433 the block started
the oldest of them while core 2's window was still issuing reads, raised
``mc_req_ready[3]`` three cycles later and took the first held window. The
started window presented its first read in 9,455. The bench counted a
window as queued until its first read, so in 9,444 it saw five. The cycles
are listed in the Gwalior-RFD Project Checks, section 3.1.

The Gwalior-RFD Interface Specification, section 4.2, said that a request
issues when no other request is issuing and that its entry is freed when
it begins to issue reads. The block starts a request up to two windows
ahead of its read path, since eight cycles pass from a start to the fabric
port, and the section now defines the start and its bounds from the ports.

The other simulator passed because its stimulus differed. All processes of
the bench drew from one generator, several in one time step, and the main
thread wrote queues and settings in the time step in which the drivers
read them. Calls that made two draws in one argument list were evaluated
in different orders by the two simulators as well.

3 Fix
=====

The bench now gives each process a generator seeded from the run's seed and
the process's name, makes one draw per statement and runs its main thread a
quarter period after the falling edge. The monitor checks the bounds of
section 4.2 in every run: the earliest start of each window, its first
read at least eight cycles after that, at most four windows waiting a core
and six started without a first read, the ready equation both ways and the
rise from a full queue. ``test=watermark`` counts held windows by their
watermark and adds a full queue whose head starts while the fabric holds
its first read, and a start beside another core's long window.

The new draws no longer met a lane's finished word waiting for its
reconstruction bank in partition 0, so one partition mutant that the old
bench had caught in ``test=backpressure`` survived (its word register
clocked in every cycle). ``test=backpressure`` now ends with a sweep of 305
trials that slide the arrival of one segment at partition 0 over 4 to 64
cycles against ten others, so that each lane finishes words in the same
cycle as the lanes writing to its bank. The mutant fails the run again::

   ERROR cycle 33850: window tag 2c (slot 4 plane 1 x0 7488 y0 4108 256x16) row 6 beat 2 data

4 Figures
=========

The table below gives each run's figures on the 1.0 sources before the fix,
in the team's simulator and then in the sign-off command's, and after it,
where both simulators print the same lines. The figures are windows,
beats, reads and cycles.

.. table:: Twelve runs in both simulators, 1.0 sources

   ============= ================================ ================================ ================================
   Run           Before, team's simulator         Before, sign-off's simulator     After, both simulators
   ============= ================================ ================================ ================================
   workload      124, 7,229, 2,604, 12,587        same                             132, 7,460, 2,676, 12,809
   latency       40, 243, 120, 8,471              40, 248, 120, 8,461              40, 243, 120, 8,608
   random.1      166, 5,709, 3,584, 22,151        171, 5,784, 3,584, 22,735        178, 5,887, 3,604, 22,967
   random.2      162, 5,982, 3,595, 21,727        161, 5,949, 3,583, 21,882        154, 5,825, 3,583, 21,351
   watermark     75, 1,174, 621, 10,519, FAIL     75, 1,137, 585, 10,395           91, 1,702, 878, 12,051
   config        72, 973, 662, 74,173             72, 977, 747, 74,337             72, 702, 575, 74,029
   backpressure  88, 1,060, 851, 8,054            88, 925, 749, 7,715              298, 38,072, 14,268, 69,241
   wrap          129, 4,248, 2,539, 17,246        128, 4,091, 2,387, 16,747        151, 4,158, 2,460, 17,898
   reset         65, 691, 1,093, 11,884           65, 772, 1,099, 11,979           65, 864, 1,179, 12,199
   reset_short   141, 1,848, 1,500, 22,698        143, 1,749, 1,439, 22,748        139, 1,818, 1,495, 22,479
   stale         80, 937, 686, 73,199             80, 937, 682, 73,252             80, 1,030, 792, 73,370
   golden        19, 182, 101, 6,141              same                             19, 182, 101, 6,166
   ============= ================================ ================================ ================================

The workload's throughput figure moved from 19.99 to 20.01 samples a cycle
and the latency figure stayed at 79 cycles. The figure is taken over the
windows between the tenth and the ninetieth percentile of completion, so it
can exceed the lanes' 20 samples a cycle by the work buffered ahead of that
span. On the patched 1.1 sources only the two reset runs differ, as
before: ``test=reset`` gives 89, 1,015, 1,332, 22,089 and ``test=reset_short``
197, 2,450, 2,110, 30,469, in both simulators.

5 Seed Probe
============

``make bench-probe`` on commit 6e9f865 ran each of the eleven tests, the
random one included, at seeds 1 to 20 in both simulators on the 1.0 and the
patched 1.1 sources: 880 runs. All passed, and every pair of runs of one
test, seed and source tree printed the same lines (runs/bench_probe.txt).
The same probe on the bench of 9c240a0, over seeds 1 and 2 of
``test=random``, ``test=watermark`` and ``test=config``, had failed
``test=watermark`` at seed 1 in the team's simulator on both releases and
found the lines different in all twelve pairs, which is the failure and the
process-order dependence above. No run of the new bench failed, so no
further cause had to be found.

6 Sign-off on the Corrected Bench
=================================

Each configuration was run with ``signoff run ... --only
lock,design,bench,coverage,mutants,gatesim --record``, each with its own
output folder (runs/signoff_bench.txt). All three gave SIGNOFF PARTIAL
with all six checks passed, and recorded the moved throughput figure in
runs/signoff.csv. The table below compares them with the release run of
3828b32.

.. table:: Coverage and mutants, release run against the corrected bench

   ============= ============================== ============================== ============================
   Level         Lines, branches                Mutants, all and control       Gate-level runs
   ============= ============================== ============================== ============================
   rfd_decode    100%, 100% both                30 of 30, 16 of 20 both        24 of 24 both
   rfd_top       99.86%, 99.68% both            30 of 30, 20 of 20 both        24 of 24 both
   rfd_top_eco   99.86%, 99.68% both            30 of 30, 20 of 20 both        24 of 24 both
   ============= ============================== ============================== ============================

Every mutant has the verdict that it had in the release run. The
partition's four surviving control mutants are those proved unreachable in
the Gwalior-RFD Project Checks, section 5. Before the bank sweep was added,
the partition's run on the reworked bench read 29 of 30, the lane's word
register of section 3 being the one survivor.

``make signoff`` in a clean clone of commit 6e9f865 then gave SIGNOFF PASS
for ``rfd_decode`` (30 checks), ``rfd_top`` (31) and ``rfd_top_eco`` (32)
and passed every own check in 5,921 s (runs/make_signoff_bench.txt).

7 Not Checked
=============

The bench cannot see the room in the request front end, so a start later
than section 4.2 allows is caught only by the stall limit and by the cycles
in which the ready bit must be high. The span of section 5.3 in which old
or new values may apply is never reached, since no base or pitch is written
while a request of its slot can start. The protocol models start a request
only while no other is issuing. The partition keeps its four control
mutants that no short test reaches (Gwalior-RFD Project Checks, section 5).
