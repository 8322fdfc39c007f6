.. ===========================================================================
.. release_notes.rst : contents and verdicts of releases 1.2, 1.1 and 1.0
.. ===========================================================================

=====================================
Gwalior-RFD Release Notes
=====================================

1 Release 1.2
=============

1.1 Change
----------

Release 1.2 is a new implementation of both levels from the 1.1 function:
no RTL, bench or reference model changed, and the 1.1 reset change is
folded into ``rtl/`` and ``tb/``. The clock trees of both levels, the
partition's port budgets and the hold repair were planned anew
(Gwalior-RFD Design Specification, section 6.5, and Gwalior-RFD Partition
Port Budgets, sections 1 and 3), reviewed before they were built
(Gwalior-RFD Design Review, section 2.5) and built. The first layout of the
top missed two of the plan's own clock targets, and the top's tree was
amended and reviewed again (section 2.6 of the review) until it met them.

For the chip, the top's outline, pin names, layers and positions are those
of release 1.1 (runs/top_pins_1.1_1.2.txt), so 1.2 replaces 1.1 in place in
the chip's floorplan, and the top's port budgets are unchanged. The
registers that face the block must be clocked at the top's new mean
arrival, 348.6 ps after the ``clk`` port at SS, 277.0 ps at TT and
239.1 ps at FF, which is 162.4, 97.9 and 56.4 ps earlier than for release
1.1 (Gwalior-RFD Integration Notes, section 2.3). The partition's budgets
are internal to the block. Its outputs now carry 50 ps of derates at SS
(612 ps) and are held 45 ps past its mean, its data inputs take a minimum
of 30 ps, and its scan ports 720 ps in shift mode.

1.2 Against Release 1.1
-----------------------

The table below gives the main figures of the two releases, from their
whole sign-off runs and their clock tables (runs/signoff_1.2.txt,
runs/clock_hold_1.2.rst, and for 1.1 the run record Clock Trees, Hold
Padding and Power, Release 1.1).

.. table:: Release 1.2 against 1.1

   ==================================== ==================== ====================
   Figure                               Release 1.1          Release 1.2
   ==================================== ==================== ====================
   setup slack at SS, partition, top    +14.3, +15.6 ps      +43.1, +35.2 ps
   hold slack, partition, top           +12.7, +5.3 ps       +13.3, +4.6 ps
   hold cells in the chip               11,730               4,627
   register insertion at SS, mean       325.8, 507.8 ps      220.0, 344.3 ps
   register skew at SS                  37.7, 33.5 ps        30.1, 24.6 ps
   capture registers ahead at SS        none                 22.6 to 28.0 ps
   partition pins at SS                 208.0 to 210.8 ps    within 1.8 ps of
                                                             the balance
   power at TT, partition, chip         33.18, 191.03 mW     32.52, 186.88 mW
   routed cells in the chip             120,542              113,023
   SLVT share, partition, top           7.7%, 6.8%           10.1%, 3.9%
   static drop, sums of both levels     1.634%, 1.227%       1.606%, 1.222%
   idle buffers and inverters           6                    0
   ==================================== ==================== ====================

Every own target of the release is met. The top's hold at FF, +4.6 ps, is
0.7 ps under release 1.1's, on a ``cfg_in_data`` input whose capture
register takes no offset. The first layout of the top, before the clock
amendment, had its registers spread 39.4 ps at SS and the capture
registers 0.9 to 5.9 ps after the mean.

1.3 Sign-off Verdicts
---------------------

``make signoff SIGNOFF_FLAGS=--release`` rebuilt both levels in a clean
clone of commit 653695d, with an empty build folder and an empty HOME,
compared the lock, applied the release bars with the record of
runs/signoff.csv, and passed every own check in 3,708 s (62 minutes,
runs/release_1.2.txt). Its verdict lines are below.

::

   SIGNOFF PASS rfd_decode: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rfd_top: 31 passed; not applicable: frozen, antenna, faults

The clone's streams are byte-identical to those of the main build, and
``make handoff HANDOFF_RELEASE=1`` there wrote the hand-off folder of
section 1.4 in 696 s. The release is tagged ``v1.2`` on commit 653695d.
An earlier release run of the first layout of the top (commit c39c81a),
which the clock amendment replaced, also passed and carries no tag.

1.4 Stream
----------

The compressed 1.2 stream is 23,296,484 bytes with SHA-256
``8ab20689f9c343de528d688d6c3cf4bf2f91f2fe09caedf2642e539f640e90f6``
(runs/rfd_top_1.2.gds.gz.sha256), from a stream of 193,800,534 bytes with
SHA-256 ``afe00810...65da``. The DRC deck's draws of it, the release run's
and four more with ``--seed`` 1 to 4, covered 425 of its 1,035 windows
and those of the partition 71 of its 143, with no judged marker in any
(runs/drc_draws_rfd_top.txt, runs/drc_draws_rfd_decode.txt).

2 Corrected Bench
=================

2.1 Change
----------

Releases 1.0 and 1.1 are unchanged: no RTL, constraint, flow script or
layout changed, and no release is tagged. The bench of ``tb/`` was
corrected, and both releases were checked again with it. The Gwalior-RFD
Interface Specification, section 4.2, now states from the ports when a
request starts, when its first read can appear and when
``mc_req_ready[c]`` is high. The change was reviewed against the
requirements and the interface specification alone (Gwalior-RFD Design
Review, section 2.4).

The team's simulator failed ``test=watermark`` at cycle 9,444, where the
bench took a started window and released windows for held ones, and the
two simulators gave different stimulus, since the bench's processes shared
one random generator and raced on shared queues. Each process now has its
own generator, the request checks of section 4.2 run in every test, and
``test=watermark`` and ``test=backpressure`` have new directed steps
(Gwalior-RFD Project Checks, section 3.1, and runs/bench_simulators.rst).
The twelve runs print the same lines in both simulators, and
``make signoff`` and CI now also run them in the team's simulator.

2.2 Sign-off on the Corrected Bench
-----------------------------------

Each configuration was run with the new bench by the sign-off command's
function checks (``--only lock,design,bench,coverage,mutants,gatesim
--record``, runs/signoff_bench.txt). Coverage stayed at 100% of lines and
branches in the partition and at 99.86% and 99.68% at both tops, and every
mutant kept the verdict that it had in the release run of 3828b32: 30 of 30
and 16 of 20 in the partition, 30 of 30 and 20 of 20 at both tops. The
throughput figure recorded in runs/signoff.csv moved from 19.99 to 20.01
samples a cycle, and the latency stayed at 79 cycles.

``make signoff`` then rebuilt every level in a clean clone of commit
6e9f865, with an empty build folder and an empty HOME, and passed every
own check, the twelve bench runs in the team's simulator on both releases
included, in 5,921 s (99 minutes, runs/make_signoff_bench.txt). Its verdict
lines are below.

::

   SIGNOFF PASS rfd_decode: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rfd_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rfd_top_eco: 32 passed; not applicable: antenna, faults

The streams it built are byte-identical to the released ones: the 1.0 top's
``final.gds`` has SHA-256 ``9b9182b3...8fe7`` and the 1.1 top's
``e6f1a3bc...0e64``, as in runs/rfd_top.gds.gz.sha256 and
runs/rfd_top_1.1.gds.gz.sha256. In the same clone ``make handoff`` and
``make handoff-eco`` with ``HANDOFF_RELEASE=1`` wrote compressed hand-off
streams that pass ``sha256sum -c`` against both files. Every slack figure
is that of the release run. The power figures, which take their activity from the workload run,
read 33.18 mW for the partition and 191.08 mW for the top, against 33.18
and 191.03 mW before.

3 Release 1.1
=============

3.1 Change
----------

Release 1.1 is release 1.0 with one functional ECO on the routed top.
Release 1.0 cut every ready and valid output from ``rst_n`` through one
gate, from the first cycle of a reset, and gave ``rst_n`` a 200 ps input
budget. In 1.1 the outputs
are cut by the ``block_*`` registers alone, from the second cycle after
``rst_n`` falls, and ``rst_n`` reaches the reset pipeline's first register
and nothing else, under 610 ps (Gwalior-RFD Interface Specification,
section 6). The change was reviewed before its patches were written
(Gwalior-RFD Design Review, section 2.2).

The 1.0 sources stay as released: ``rtl/``, ``tb/`` and ``model/`` are held
by the lock, and the 1.0 constraints, flow and sign-off configurations
still rebuild the 1.0 databases. The RTL, bench and four-state changes are
patches in ``eco/``, which ``make eco-src`` applies to a copy in the build
folder. The ECO is a stage of the flow on the routed and final 1.0 top: it
moves 11 gate pins off the reset tree onto nets of the same gates, sets 3
hold buffers of the reset register to a lower threshold, and adds, moves
or removes no cell (runs/rfd_top_eco.rst). The partition is the 1.0
partition, with its stream and views unchanged.

3.2 Against Release 1.0
-----------------------

The table below compares the two releases' top-level figures.

.. table:: Release 1.1 against 1.0

   ============================= ============================================ ============================================
   Figure                        1.0                                          1.1
   ============================= ============================================ ============================================
   ``rst_n`` budget              200 ps                                       610 ps
   ``rst_n`` reaches             9 outputs and 195 register pins              ``u_reset.stage1_n`` alone
   outputs low in a reset        F to L + 11                                  F + 2 to L + 11
   worst setup at SS             +10.3 ps, ``rst_n`` to ``mc_req_ready[0]``   +15.6 ps, MC request capture
   worst hold at FF              +5.7 ps, ``mc_req_data[13]``                 +5.3 ps, ``mc_req_data[13]``
   cells of the top              57,714                                       57,714, 3 of them resized
   power at TT                   191.0 mW                                     191.0 mW
   static drop VDD / VSS         1.404% / 0.986%                              1.404% / 0.985%
   sign-off checks passed        30                                           31, the frozen check included
   ============================= ============================================ ============================================

3.3 Sign-off Verdicts
---------------------

Each configuration was judged by the installed sign-off command,
``signoff`` 1.6d. The 1.1 top gave SIGNOFF PASS with 31 checks in a whole
run with ``--record`` (runs/signoff_rfd_top_eco.txt), whose figures are
recorded in ``runs/signoff.csv`` beside those of the two 1.0 levels.

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 3828b32, with an empty build folder and an empty HOME
(runs/release_1.1.txt). It rebuilt both 1.0 levels from synthesis to the
merged stream, applied the 1.1 patches and the ECO to the rebuilt 1.0 top,
gave the three verdict lines below under the release bars, which compare
every figure with the record, and ran the project's own checks of both
releases. It took 8,452 s (141 minutes), and its layouts are byte-identical to those
of the main build folder.

::

   SIGNOFF PASS rfd_decode: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rfd_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rfd_top_eco: 32 passed; not applicable: antenna, faults

3.4 Streams
-----------

The 1.1 hand-off (``make handoff-eco``, Gwalior-RFD Hand-off) holds the
1.1 top's stream with the partition's 1.0 stream merged. The compressed stream is 22,695,008 bytes with SHA-256
``7c5f087898f2ad7359e6131ff72fb33ad401155ad88340398dd50af398d0503b``, from
a stream of 189,538,722 bytes with SHA-256
``e6f1a3bc65dbc97624a87d271e8e8b00b69b7593158c677027f3d475c3fe0e64``, as
the clean clone wrote it (``runs/rfd_top_1.1.gds.gz.sha256``, its
``MANIFEST`` as ``runs/handoff_1.1_MANIFEST.txt``). The 1.0 stream, rebuilt
in the same clean clone by ``make handoff``, has exactly the SHA-256 of
release 1.0, ``7864c4a7782508446dc5041022554b8cdc07a8aab022b91ec101c1441d9555af``
(``sha256sum -c runs/rfd_top.gds.gz.sha256`` passes on it).

3.5 Flat Timing
---------------

``make flat-timing-eco`` timed the 1.1 top flat with the four copies of
the 1.0 partition. It passes at SS and FF in both modes with the figures of
release 1.0 (section 3.4), within 0.1 ps on every partition port in
functional mode and 1.0 ps on the scan ports in shift mode, and finds no
path from ``rst_n`` to an output. ``rst_n`` reaches ``stage1_n`` with
+24.4 ps of setup and +63.2 ps of hold at SS, +155.3 and +25.3 ps at FF
(runs/flat_timing_1.1_*.txt).

3.6 Pending
-----------

The pending row of release 1.0 (section 3.5) stands unchanged in 1.1: the
ECO does not touch the ``ret_valid`` path, and the flat run of the 1.1 top
reads it as 1.0 did. No other row is pending.

3.7 Limits of the Figures
-------------------------

The six buffers and inverters of the old reset tree stay in the 1.1 layout
with no load, because the frozen placement keeps every 1.0 cell
(runs/rfd_top_eco.rst). The DRC deck samples windows. Five draws of the 1.1
top covered about 423 of its 1,035 windows and five of the partition 71 of
its 143, with no judged marker (Gwalior-RFD Design Review, section 2.3).
The SRAM figures are estimates from typical-only models, as in 1.0.

4 Release 1.0
=============

4.1 Release
-----------

Release 1.0 of Gwalior-RFD is the reference-frame decompressor at its
frozen RTL (commit 5f3728f, LANES = 5) with the top ``rfd_top`` and the
partition ``rfd_decode`` laid out, routed and signed off in ASAP7 at
1.0667 GHz. The release is the commit tagged ``v1.0``. Its RTL,
constraints, flow scripts and sign-off configurations are those of commit
3498de1, on which the top was laid out and signed off. The later commits up
to the tag add the release option of ``make signoff``, the figures of the
pending row, the run records and the documents.

4.2 Contents
------------

The repository holds the RTL and testbench, the constraints of both modes,
the flow scripts of every stage with the top's ECO stage, the sign-off
configurations, the documents and the run records. The hand-off files are
not committed. They are built from a checkout by ``make handoff``, which
writes each of them with a comment line that names its generator
(Gwalior-RFD Hand-off, section 2). The table below lists them.

.. table:: Hand-off files and generators

   ================================= ====================== =========================================
   Files                             Target                 Generator
   ================================= ====================== =========================================
   ``rfd_decode.lef``, Liberty at    ``handoff-rfd_decode`` ``flow/views.tcl``, one session a corner,
   SS, FF and TT                                            from constraints without a clock driver
   ``rfd_decode.v``, ``rfd_top.v``   level's target         ``flow/final.tcl``
   SPEF of each level and corner     level's target         ``scripts/handoff_spef.tcl``
   ``rfd_top.func.sdc``,             ``handoff-rfd_top``    ``scripts/handoff_sdc.tcl``
   ``rfd_top.shift.sdc``
   ``rfd_decode.pins.csv``           ``handoff-rfd_decode`` ``scripts/handoff.py pins``
   floorplan DEF of each level       level's target         ``flow/floorplan.tcl``
   ``rfd_top.gds.gz``                ``handoff-rfd_top``    ``gzip -n -9`` of the top's merged stream
   ``rfd_top.gds.gz.sha256``         ``handoff-rfd_top``    ``scripts/handoff.py record``
   ``MANIFEST``                      ``handoff``            ``scripts/handoff.py manifest``
   ================================= ====================== =========================================

The partition's LEF and Liberty views are also committed under ``views/``,
and each sign-off compares them with the views just built.

4.3 Sign-off Verdicts
---------------------

Each level was judged by the installed sign-off command, ``signoff`` 1.6d.
The table below gives the verdict lines of the whole runs on the final
layouts, whose figures are recorded in ``runs/signoff.csv``.

.. table:: Sign-off verdicts

   ============ ============================================== ==========================================
   Level        Verdict                                        Run
   ============ ============================================== ==========================================
   rfd_decode   SIGNOFF PASS, 30 checks                        whole run with --record, partition flow of
                                                               commit 730f2bd, rebuilt byte-identical since
   rfd_top      SIGNOFF PASS, 30 checks                        whole run with --record, top flow of
                                                               commit 3498de1
   ============ ============================================== ==========================================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 1c00916, with an empty build folder and an empty HOME. It
rebuilt both levels from synthesis to the merged stream, gave the two
verdict lines below under the release bars, which compare every figure
with the record, and then ran the project's own checks
(``runs/release_1.0.txt``).

::

   SIGNOFF PASS rfd_decode: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rfd_top: 31 passed; not applicable: frozen, antenna, faults

The rebuilt layouts are the layouts of the whole runs above, byte for byte
in their DEF, netlists and streams.

4.3.1 Stream
~~~~~~~~~~~~

The hand-off stream ``rfd_top.gds.gz`` holds the routed top with the
partition's stream merged at its four instances. It is 22,696,950 bytes
with SHA-256
``7864c4a7782508446dc5041022554b8cdc07a8aab022b91ec101c1441d9555af``, and
the same bytes were built in the clean clone and in the main build folder
(Gwalior-RFD Hand-off, section 3). Its checksum file is committed as
``runs/rfd_top.gds.gz.sha256``.

4.4 Flat Timing
---------------

``make flat-timing`` timed the final pair flat, the top with each of its
four partition copies as the routed netlist with its extracted parasitics.
It passes at SS and FF in the functional and the shift mode. The table
below gives the worst boundary slack over the four copies
(``runs/flat_timing_*.txt``).

.. table:: Flat timing of the boundary paths, ps

   ============ ========= ========= =========== ==========
   Corner       Setup     Hold      Shift setup Shift hold
   ============ ========= ========= =========== ==========
   SS           +67.5     +100.9    +9112.4     +152.6
   FF           +487.9    +48.0     +9352.4     +85.5
   ============ ========= ========= =========== ==========

4.5 Pending
-----------

One row stands in ``signoff/pending``. It is a row of the project's own
flat-timing comparison and no item of the sign-off command.

.. table:: Pending rows

   ================== ===========================================================================
   Row                Reason
   ================== ===========================================================================
   partition_budget   The ``ret_valid`` output budget misstates the flat path. The top's side
                      takes 570.2 ps at SS against the 562 ps of the budget, and an output budget
                      carries no OCV, which costs the flat path 60.5 ps. Flat slack is +67.5 ps
                      against +133.3 ps budgeted. The budgets and pin order stay as fixed before
                      partition closure (Gwalior-RFD Partition Port Budgets, section 2).
   ================== ===========================================================================

4.6 Limits of the Figures
-------------------------

The DRC deck of each sign-off runs on a sample of windows, 207 of the top's
1,035 and 36 of the partition's 143, so neither stream has been checked
whole. The SRAMs have typical views only, so every timing path through
them, every power figure and the static drop are estimates. Power is
reported at TT only, with each SRAM at 6 mW when active.
