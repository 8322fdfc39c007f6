.. ===========================================================================
.. rfd_top_closure.rst : whole sign-off runs of the top during closure
.. ===========================================================================

=====================================
Top Level Closure Runs
=====================================

1 Starting Point
================

The first whole run of the top (commit 7991939) failed on setup at the MC
request inputs, on eight M4 spacing markers inside ``u_decode1``, on the
partition assertions in its gate-level runs, on the check of levels and on
the record. The clock trees of both levels were rebuilt first
(runs/closure_clock.rst), and the partition signed off again on its new
tree. The runs below are the top's runs on that partition, whose stream
stayed byte-identical throughout.

2 Run A: Crossings and IR Drop
==============================

The top laid out on the new partition views (top flow of commit 730f2bd)
passed 27 checks, among them slack (setup +3.9 ps at SS, hold +2.3 ps at
FF), drc on the 207 sampled windows, lvs, gatesim (24 of 24 runs), levels
and clocks. Two checks failed:

::

   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 12 crossings with no [[crossing]] entry: scan_in[11]
         (asynchronous) to u_decode3.scan_in[2] (clk)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.6146 % (at most 1.7), 32.3 mV at u_decode0 (100.399, 177.268)
         fail drop/VSS: 4.4344 % (at most 1.7), 31 mV at u_decode0 (100.479, 177.284)

The crossings followed from the functional constraints, which had just
declared scan data false in functional mode: the sign-off command then
takes the scan inputs as asynchronous inputs into the partitions' scan
pins. They are listed as a static crossing in functional mode, with the
reason that scan_en is held low and the bench drives random scan data in
every functional run.

The drop was new because this was the first top run to count the
partitions' power (33.2 mW each, from the partition's passing run). The
drop analysis was repeated outside the sign-off command, with its own
script and database, and with only ``u_decode0`` powered: the partition's
point read 32.1 mV on this layout and 33.7 mV on the layout of the first
pass, so the layout changes were not the cause. The current files show
that the analysis draws a partition's current at the middle of each of its
27 M5 supply pins (1.75 mA each), 4.2 to 6.6 um of M5 away from the
nearest M6 strap of the 10.8 um pitch. A pair of M6 straps now runs across
each partition's middle (flow/pdn.tcl), so those points are fed directly.

3 Run B: Reset Feedthrough and MC Request
=========================================

With the middle straps the top was laid out again, and a sign-off run of
slack and IR alone read:

::

   fail output_setup/func/SS: -0.022814 ns (at least 0), rst_n to mc_req_ready[3]
   fail setup/func/SS: -0.002657 ns (at least 0), mc_req_data[24] to u_req_fe.capture_data[24]$_DFF_P_/D

``rst_n`` reaches each ready output through the rst_n port buffer, a gate
and the output's port buffer, with 99.4 ps between its 200 ps budget and
the 610 ps of the output. The layout's timer reads this path about 80 ps
worse than sign-off, because it derates the reference register of the port
budgets late at launch and early at capture, and its hold repair had put a
buffer on it. The capture path of ``mc_req_data[24]`` carried two delay
cells for hold (143 ps at SS for about 30 ps at FF).

Three changes followed. The layout's constraints leave the hold of the
reset feedthrough to sign-off. The ECO stage takes buffers out between the
rst_n port buffer and the reset gates, sets those gates to x4 and the port
buffer to ``BUFx6f_ASAP7_75t_SL``, and merges AND2 pairs into one AND3 as
before. The top's hold repair uses buffers alone. The layout's timer then
read the ready outputs 67.8 ps short against 97.3 ps before.

4 Final Run
===========

The top was laid out once more with the changes of run B and the ECO
stage's hold-buffer step (top flow of commit 445d4e3), which took one hold
buffer out of each of 48 MC request inputs short of setup. Its whole run
(runs/signoff_rfd_top.txt) passed every check but two:

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.000372 ns (at least 0), mc_req_data[48] to
         u_req_fe.capture_data[48]$_DFF_P_/D; 1 of 27641 endpoints miss
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.5911 % (at most 1.7), 18.1 mV at u_decode1 (100.399, 59.572)
         fail drop/VSS: 2.5319 % (at most 1.7), 17.7 mV at u_decode1 (100.479, 59.588)

The table below follows the figures through the runs.

.. table:: Top runs, sign-off figures (run B checked slack and drop only)

   ============================= ========= ========= ========= =========
   Figure                        Run A     Run B     Run C     Final
   ============================= ========= ========= ========= =========
   worst setup at SS, ps         +3.9      -22.8     -1.1      -0.37
   worst hold, ps                +2.3      +11.8     n/a       +3.7
   static drop VDD, %            4.61      2.59      2.59      2.59
   failing checks                2         2         2         2
   ============================= ========= ========= ========= =========

Run C is the whole run of the top flow of commit 2439af0, stopped after
its slack and drop checks had failed, once the next layout was on its way.
Its hold figure was not read before it stopped.

The setup miss on ``mc_req_data[48]`` is 0.37 ps after three attempts at
its cause (lower insertion, buffers in place of delay cells, hold buffers
taken out by the ECO stage) and stands in signoff/pending, as does the
drop, for which a top analysis with the partitions' current spread along
their pins has not been run. The pending row for setup was written after
the run had judged slack, so that run's verdict is SIGNOFF FAIL and not
OPEN.

5 Run D: Grid Across the Partition Middles
==========================================

The drop of the final run was traced through the current file of sign-off's
ir check, from a partition's pin middle back to the pads. On VDD, about
7 mV fell on M7 between the middle M6 pair and the next M8 strap, 5 to 8 um
away, and about 6 mV on M9 between that strap and the pad. On VSS, whose
pads lie over the middles, about 8 mV fell on the same M7 runs.

The grid was then rebuilt on the final top database in a scratch session
and analysed with the drop analysis of the open tools, with the layer
resistances that sign-off gives and the instance powers of its last run.
These diagnostic runs are not part of the flow. On the unchanged grid they
read 2.54% against sign-off's 2.59%. The table below gives the steps.

.. table:: Diagnostic drop analyses on the final top database (worst point, % of 0.7 V)

   ============================================================== ======= =======
   Grid and sources                                               VDD     VSS
   ============================================================== ======= =======
   as built, M8 offset 5.0 um, M9 pitch 20 um                     2.54    n/a
   M8 pair across each middle                                     2.06    2.38
   and M9 pitch 10 um                                             1.84    2.29
   and M8 offset 1.0 um                                           1.76    1.36
   and M9 pitch 6 um, sources on every strap under each pad       1.39    0.99
   M9 2.0 um wide at 10 um, M8 middle pair 2.0 um wide            1.64    1.14
   M8 offset 1.0 um with bump rows 10 um lower                    1.45    1.42
   extra M7 straps over the partitions only                       1.89    n/a
   ============================================================== ======= =======

The M8 pair of ``u_decode0``'s middle had been dropped by the grid step,
because it stood 0.62 um from a regular M8 strap where the rule for wide
M8 asks for 1 um, and the offset of 1.0 um cleared both partition rows.
The bump plan stayed as it was. The fourth line became the flow: an M8 pair
across each partition's middle, regular M8 pairs at offset 1.0 um, and M9
at a 6 um pitch, so that two or three straps of a rail lie under each
16 um pad (flow/rfd_top/settings.tcl). The sign-off sources are written
from the grid by ``make bump-sources``.

The ECO stage's hold-buffer trims had been decided on placement estimates,
which read the MC request inputs' hold about 7 ps low and their setup about
4 ps high against an extraction. ``mc_req_data[48]`` was therefore left
with its buffer (estimated hold 8.1 ps, sign-off's 15.5 ps). The stage now
reads the routed database's own extraction, written by a stage of its own,
ahead of the constraints, so that the reference register of the port
budgets is picked on extracted wires as in sign-off. A trim keeps 12 ps
over the hold margin, a BUFx2's FF delay with its wires, and where an input
still misses its setup target a hold buffer may take a lower threshold. On
the rebuilt top 31 buffers were taken out and none was swapped.

The top was laid out again with these changes (commit 3498de1) and a run of
sign-off's slack, clocks, ir, grid and power checks read:

::

   PASS  grid         7 of 7 items passed
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row
         rfd_top:slack:setup/func/SS: remove the row
   PASS  power        3 of 3 items passed
   FAIL  ir           2 of 4 items passed
         fail pending/drop/VDD: nothing fails under the pending row rfd_top:ir:drop/VDD: remove the row
         fail pending/drop/VSS: nothing fails under the pending row rfd_top:ir:drop/VSS: remove the row

The three pending rows were removed. Worst setup at SS is +10.3 ps
(``rst_n`` to ``mc_req_ready[0]``), +15.6 ps on the MC request inputs, and
worst hold +5.7 ps at FF (``mc_req_data[13]``). The drop reads 1.40% on
VDD (9.8 mV at ``u_decode0``) and 0.99% on VSS (6.9 mV at a staging macro).

6 Run E: Final Whole Run
========================

The whole run of the same layout (runs/signoff_rfd_top.txt, with
--record) passed every check:

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 207 of the die's 1035 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS rfd_top: 30 passed; not applicable: frozen, antenna, faults, record

The table below follows the figures through the last three whole runs.

.. table:: Top whole runs, sign-off figures

   ============================= ========= ========= =========
   Figure                        Run C     Final     Run E
   ============================= ========= ========= =========
   worst setup at SS, ps         -1.1      -0.37     +10.3
   worst hold, ps                n/a       +3.7      +5.7
   static drop VDD, %            2.59      2.59      1.40
   static drop VSS, %            2.53      2.53      0.99
   power at TT, mW               n/a       190.9     191.0
   failing checks                2         2         0
   ============================= ========= ========= =========

Flat timing of this layout with the partition passes at SS and FF in both
modes (runs/flat_timing_*.txt), and a layout of the same commit rebuilt in
a clean clone gave the same DEF, netlist and stream, byte for byte.
