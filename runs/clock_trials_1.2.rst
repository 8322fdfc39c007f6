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

3 Not Checked
=============

The trials were judged on the flow's extraction, not on sign-off's. Each
trial changed the netlist or the tree, so figures between trials also
carry the difference of placement and tree, up to about 20 ps of
insertion and several hundred hold cells between otherwise like runs
(trials 12 and 13). The capture register offset came to -31.6 to +5.1 ps
at SS in trial 15 and +1.4 to +6.3 ps in trial 16, so the stage that the
flow lifts is at times only a few ps long, and the offset is not held to
its target.
