.. ===========================================================================
.. clock_trials_1.2.rst : layout trials of the release 1.2 clock plan
.. ===========================================================================

=============================================
Clock Plan Trials, Release 1.2
=============================================

1 Runs
======

The clock and budget plan of release 1.2 (Gwalior-RFD Design
Specification, section 6.5) was tried in a scratch copy of the checkout
with a build folder of its own, each trial a full run of both levels to
routed GDS with four threads, judged on ``scripts/clock_table.tcl`` at the
final databases (the flow's extraction) and on the flow's own reports.
Nothing of these runs was signed off. The table below gives the trials
that decided something. Insertion and skew are at SS over the registers,
hold cells are counted by ``make clock-table``, and P is the partition
clock pin's largest distance from the arrival that puts the partition's
register mean on the top's (the balance), where it was measured.

.. table:: Trials, in order

   ===== ================================================ ========= ========= ============= ============= ================================
   Trial Change                                           Partition Top       Partition     Top mean (ps) Outcome
                                                          hold      hold      mean, skew    P against
                                                          cells     cells     (ps)          balance (ps)
   ===== ================================================ ========= ========= ============= ============= ================================
   1     SLVT tree buffers, new partition budgets         653       3,236     243.7, 42.2   375.5         top port inputs 1,896 cells
   2     fabric and configuration capture registers a     653       2,826     243.7, 42.2   381.4         port inputs 838; their loads
         stage ahead                                                                                      took 1,885 cells (other)
   3     MC request registers back at the mean            653       2,620     243.7, 42.2   381.6         3 hold cells of ``ret_data``
                                                                                                          on the return spine D pins,
                                                                                                          on ``ret_valid``'s path
   5     SLVT clock gates, output -min -55 ps             808       749       218.3, 20.9   336.0, 22-33  spine padding gone; skew met;
                                                                                                          partitions late
   8     partition entry buffer sized in the ECO stage    1,151     713       224.5, 27.2   352.9, 10     3 of 4 pins within 5 ps
   10    entry buffer also sized at the tree              1,114     1,082     225.4, 39.0   359.5, 1      repair sees the partitions
                                                                                                          where they end
   12    SRAM taps aimed 20 ps early for routing's drift  795       974       216.8, 25.4   329.0, 3      top setup -0.3 ps: delay cells
                                                                                                          taken for slew buffers
   13    delay cells for hold repair alone, both levels   1,919     1,114     239.9, 58.9   385.4, 8      partition worse, undone
   14    top with buffers alone                           795       2,548     216.8, 25.4   339.2, 2      port inputs 2,066 cells
   15    delay cells in the top's hold repair alone,      733       813       220.0, 30.1   338.8, 4      configuration enable 7.7 ps
         output -min -45 ps                                                                               of setup at SS
   16    configuration inputs without the offset          733       885       220.0, 30.1   337.9, 5      kept (Section 2)
   ===== ================================================ ========= ========= ============= ============= ================================

2 Decisions
===========

Trial 1 showed that SLVT buffers alone bring the partition from 325.8 to
about 244 ps and the top from 507.8 to 375 ps, and that with port inputs
at their zero minimum the top still needed about five hold cells an input.
Trial 2 took that to two by clocking the fabric and configuration capture
registers a stage ahead, but the paths that those registers launch then
needed the cells instead, so that the total fell only from 3,236 to 2,826.

Trial 3 showed the return spine's hold cells on the D pins behind the
multiplexer, where they also lengthen the ``ret_valid`` load enable (286 ps
at SS). That was the review's finding R5-1: the output ``-min`` of the
plan had the wrong sign. With ``-min`` -55 ps (trial 5) the partition pads
its own outputs, each on its own path, and the top's other class fell
from 1,687 to 62 cells.

Trial 5 also took the clock gates to SLVT (R5-6), which brought the
partition's skew from 42.2 to 20.9 ps. Its partitions came 22 to 33 ps
later than the balance, since the entry buffer was an added stage. From
trial 8 the entry buffer takes the place of the tree's stage, and is
sized in the ECO stage on the extraction, and from trial 10 also at the
tree, so that hold repair sees the partitions where they end.

Tapping the SRAMs with each candidate connected and timed (trials 6 and
7, not in the table) chose taps on leaf nets or with long wires, which
made their leaves late and took the partition's skew to 39 ps. The taps
kept from trial 11 are chosen by the tap's arrival, the buffer's own delay
and its wire. Routing brings the registers about 20 ps earlier than the
tree's estimate and the SRAM buffers' feeds later, so from trial 12 the
offsets are aimed 20 ps further ahead (queue 60 ps, reconstruction
15 ps), and the queue ends 30.7 ps ahead and the banks at the mean.

Delay cells freed for every repair were taken by the top's slew repair on
the configuration inputs (trial 12), which then missed setup. Freed for
no repair (trial 14), the port inputs took 2,066 buffers. From trial 15
the top frees them for the hold repair of the tree and route stages alone,
while the partition keeps them freed throughout, since trial 13 showed it
worse without them. The output ``-min`` of -55 ps cost the partition's
``ret_data`` and ``dsp_credit`` paths about 10 ps of setup at SS, and -45 ps
(trial 15), the release 1.1 figure scaled to the shorter trees, left
13.7 ps on the flow's reading.

In trial 15 the configuration capture registers, a stage ahead, shared
leaves with the configuration output registers, whose load enable from
``cfg_out_ready`` then kept 7.7 ps of setup at SS. Trial 16 leaves the
configuration inputs at the mean, and is the layout that was signed off.

3 Attempts on the Missed Targets
================================

The layout of trial 16 missed two of the plan's own targets: the top's
registers spread 39.4 ps at SS against 33.5 ps, and the 265 fabric
response capture registers came 0.9 to 5.9 ps after the mean instead of
12 to 35 ps ahead. The clock table of its final database, leaf by leaf,
gave the causes. The branches behind the top's clock gates came 9.2 ps
later than the free ones on average (344.7 against 335.5 ps), and the
latest were the 128 registers of one assembler word gate, three stages
below its gate where the others have two. The capture registers hang on
the response register's clock gate, a late branch itself, so lifting its
leaves one stage left them near the mean.

Each attempt below ran the top from the floorplan to the final database
in the scratch copy with four threads, the partition unchanged byte for
byte, and was judged on ``make clock-table`` (the flow's extraction).
Skew is over the registers without a planned offset. "Pins" is the
largest distance of a partition clock pin from the balance, SS and FF.
The setup figure is the flow's worst slack at SS on the final database,
where its report was run.

.. table:: Attempts, in order

   ======= ========================================== ========= ============= ============= ============ ========= ======================
   Attempt Change                                     Skew, SS  Capture       Hold cells,   Pins (ps)    Setup,    Outcome
                                                      and FF    offset, SS    top (SRAM     SS, FF       SS (ps)
                                                      (ps)      and FF (ps)   inputs)
   ======= ========================================== ========= ============= ============= ============ ========= ======================
   A1      tree buffers sized to the mean at SS on    23.0,     -34.1..-28.8, 2,118 (583)   4.4, 7.3     not run   targets met; staging
           the tree's estimate; the capture gate on   17.9      -19.1..-13.7                                       macros at the mean
           a tap chosen by arrival
   A2      staging macros on taps 35 ps ahead, their  22.9,     -34.2..-29.4, 1,666 (358)   3.2, 6.6     not run   one macro left at the
           pin side only                              18.0      -19.2..-14.2                                       mean by the side rule
   A3      taps on either side of a staging macro     23.9,     -34.6..-30.0, 1,621 (232)   4.4, 7.8     45.0      whole sign-off PASS;
                                                      19.7      -19.6..-14.7                                       reviewed (R6-1 to R6-6)
   A4      review fixes: sizing judged at SS and FF,  26.4,     -26.1..-21.0, 1,671 (2)     2.9, 11.2    44.6      taps' long wires slowed
           capture bounds 32 and 22 ps by corner,     22.7      -10.9..-6.0                                        their nets' branches;
           staging taps 50 ps ahead                                                                               FF pin missed
   A5      sizing after the taps                      31.9,     -27.8..-22.5, 1,639 (2)     2.5, 6.2     55.3      one gated branch 14 ps
                                                      16.6      -11.0..-6.2                                        late once routed
   A6      sizing again on the first global routes    24.6,     -28.0..-22.6, 1,695 (3)     1.8, 5.4     21.8      kept
                                                      16.4      -10.9..-6.1
   A7      A6 with the clock gates also fed from      33.7,     -28.3..-24.1, 2,146 (1)     4.5, 8.4     29.0      worse once routed,
           taps chosen on the tree's estimate         15.1      -12.0..-7.6                                        undone
   ======= ========================================== ========= ============= ============= ============ ========= ======================

Sizing the tree buffers to the register mean (A1) met the skew target at
once, from 39.4 to 23.0 ps, and the capture gate on a tap chosen by
arrival met the offset target. The capture registers then launched the
staging macros' write data 30 ps early into macros clocked at the mean,
which took 583 hold cells. Taps chosen by arrival for the staging macros
(A2, A3) brought that to 232 cells, since three macros still came after
the capture registers at FF (8 to 12 ps ahead of the mean against 15 to
20 ps). The review of A3 found the capture offset 0.4 ps inside its bound
at SS and the staging macros behind the capture registers (design
review, section 2.6). Its figures for the macros compared their late
arrival with the registers' mean, midway between early and late, which
made them look later than they were at SS. The finding held at FF.

A4 took in the review's fixes. Its staging taps, 50 ps ahead, put the
macros 15 to 30 ps ahead of the mean at FF, ahead of the capture
registers, and their inputs took 2 hold cells. The taps ran 150 um to the
macros of bank 1 on the nets that also fed the latest branches, which
slowed those branches by 7 ps after they had been sized. A5 sized
the tree after the taps. Its latest registers, the 128 behind the word
gate with three stages, read 9.3 ps late at SS on the tree's estimate and
12.3 ps on the global routes, but sizing on the estimate had left them,
since a change of one size step brought them no nearer at both corners.
A6 sizes the tree once more on the first global routes, before the
route stage's repair, which brought the earliest registers from 327.5 to
334.7 ps and the skew to 24.6 ps.

In A6 the flow's setup at SS fell to 21.8 ps, on the configuration output
registers' load enable from ``cfg_out_ready`` (375 ps budget), whose
capture registers came 57 ps before the reference register on the early
side. A7 also fed each clock gate from the tap that brought its registers
nearest the mean on the tree's estimate. Once routed, that made the
skew 33.7 ps and took 451 more hold cells, so it was undone.

4 Not Checked
=============

The trials were judged on the flow's extraction, not on sign-off's. Each
trial changed the netlist or the tree, so figures between trials also
carry the difference of placement and tree, up to about 20 ps of
insertion and several hundred hold cells between otherwise like runs
(trials 12 and 13). The capture register offset came to -31.6 to +5.1 ps
at SS in trial 15 and +1.4 to +6.3 ps in trial 16, so the stage that the
flow lifts is at times only a few ps long, and the offset is not held to
its target.
