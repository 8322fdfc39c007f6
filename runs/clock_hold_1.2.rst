.. ===========================================================================
.. clock_hold_1.2.rst : clock trees, hold padding and power of release 1.2
.. ===========================================================================

==================================================
Clock Trees, Hold Padding and Power, Release 1.2
==================================================

1 Layouts
=========

Release 1.2 builds both levels anew from the 1.1 function with the clock
and budget plan of the Gwalior-RFD Design Specification, section 6.5, and
the partition budgets of the Gwalior-RFD Partition Port Budgets, section
1, with the clock amendment of section 6.5.3 to 6.5.5 at the top. The
figures below come from ``make clock-table TAG=1.2``
(runs/clock_hold_1.2.txt) on the final databases of the main build, the
partition as built at commit ``ce29f8d`` and unchanged since, and the top
as built with the flow committed with this record (attempt A6 of the run
record Clock Plan Trials, Release 1.2), with the power of each level's
whole sign-off run, and from those runs themselves
(runs/signoff_1.2.txt). The release 1.1 figures are those of
the run record Clock Trees, Hold Padding and Power, Release 1.1. The
trials that led here are in the run record Clock Plan Trials, Release 1.2.

2 Hold Padding
==============

The table below gives the hold cells of each class at each level. The
chip holds four partitions and the top.

.. table:: Hold cells by class

   =============== ========== ========== ========== ========== ========== ==========
   Class           Partition  Partition  Top        Top        Chip       Chip
                   1.1        1.2        1.1        1.2        1.1        1.2
   =============== ========== ========== ========== ========== ========== ==========
   port input      467        232        2,123      1,668      3,991      2,596
   SRAM input      817        239        125        3          3,393      959
   partition input 0          0          0          0          0          0
   output port     65         136        51         0          311        544
   scan hop        166        8          597        5          1,261      37
   other           243        118        1,802      19         2,774      491
   total           1,758      733        4,698      1,695      11,730     4,627
   =============== ========== ========== ========== ========== ========== ==========

The chip holds 4,627 hold cells against 11,730, 39% of release 1.1's and
under the 5,865 that half of them would be. The causes that the 1.1 record
found were taken away as follows:

- Partition port inputs fell from 467 to 232, since the inputs now take a
  ``-min`` of 30 ps, the top's earliest arrival less its reference and
  derate terms and a margin, instead of 0.
- The partition's SRAM inputs fell from 817 to 239: the segment queue is
  clocked 30.7 ps ahead of the registers at SS, and the reconstruction
  banks come within 2 ps of the mean, where in 1.1 the queue and bank 0
  came 28 and 42 ps late.
- Scan hops fell from 1,261 to 37 in the chip, since the SLVT trees and
  gates give consecutive leaves of the depth-first chain order less skew
  and less derate on what they do not share.
- The top's other class, which held the return spine's padding behind its
  multiplexers, fell from 1,802 to 19, because the partition now holds its
  outputs 45 ps past its mean. The partition pads them on their own paths,
  which is why its output port class grew from 65 to 136.
- The top's port inputs fell from 2,123 to 1,668 with the shorter tree and
  the fabric response capture registers 22.6 to 28.0 ps ahead of the mean
  at SS and 6.1 to 10.9 ps at FF (section 3). Most of the rest sit on the
  configuration and MC request inputs, whose capture registers take no
  offset.
- The top's SRAM inputs fell from 125 to 3: the staging macros are clocked
  34 to 63 ps ahead of the mean at SS and 15 to 30 ps at FF, ahead of the
  capture registers that write them.

3 Clock Trees
=============

The table below gives the register insertion at each level, as the mean
and the spread (max less min) of the arrival at the register clock pins,
SRAMs and partitions left out.

.. table:: Register insertion, ps

   ========== ====== ============================ ============================ ========================
   Level      Corner 1.1 min, mean, max (skew)    1.2 min, mean, max (skew)    Target of 1.2
   ========== ====== ============================ ============================ ========================
   rfd_decode SS     309.5, 325.8, 347.2 (37.7)   208.1, 220.0, 238.2 (30.1)   mean 260, skew 37
   rfd_decode FF     167.0, 178.9, 197.4 (30.4)   132.2, 141.9, 158.3 (26.1)   mean about 145, skew 30
   rfd_top    SS     493.7, 507.8, 527.3 (33.6)   334.7, 344.3, 359.3 (24.6)   mean 420, skew 33
   rfd_top    FF     281.2, 291.3, 301.8 (20.6)   228.1, 235.1, 244.5 (16.4)   mean about 230, skew 25
   ========== ====== ============================ ============================ ========================

The top's minimum and spread are over the registers without a planned
offset, and its mean over every register. The partition's tree has nine
stages of 365 cells (429 in 1.1), and the top's eleven of 822 cells
(818), of which 659 are SLVT, 153 LVT and 10 RVT after the sizing step.
The top's registers spread 24.6 ps at SS, where the first 1.2 layout had
39.4 ps, since its gated branches, 9 ps late there, are sized to the mean.
The latest registers are still the 128 of the assembler word gate with a
stage more below it, 15.0 ps after the mean at SS. The 265 fabric
response capture registers, which carry the planned offset, come 22.6 to
28.0 ps ahead of the mean at SS and 6.1 to 10.9 ps at FF, within the
plan's 12 to 35 ps and 5 to 25 ps. The attempts that led to these figures
are in the run record Clock Plan Trials, Release 1.2, section 3.

The table below gives the top's clock at each partition pin, as the
midway of its early and late arrival, against the balance that puts the
partition's register mean, from its views, on the top's register mean.

.. table:: Partition clock pins at the top, ps

   ========== ============== ============== ============== ==============
   Instance   SS, 1.2        SS balance     FF, 1.2        FF balance
   ========== ============== ============== ============== ==============
   u_decode0  141.3          140.0          103.9          100.5
   u_decode1  141.0          140.0          101.7          100.5
   u_decode2  141.8          140.0          97.0           100.5
   u_decode3  139.5          140.0          95.1           100.5
   ========== ============== ============== ============== ==============

At SS every pin lies within 1.8 ps of the balance, against 5 ps, and at FF
within 5.4 ps, against 10 ps. Release 1.1 measured 208.0 to 210.8 ps at SS
(late arrival) against its own target of 200 ps. The pins' late arrivals
are 150.0 to 152.5 ps at SS and 102.0 to 111.1 ps at FF.

4 Power
=======

The table below gives each level's power at the workload's activity by
group, at TT, from the per-instance power of its whole sign-off run. Each
sign-off figure adds 6 mW for each SRAM, and the top's adds the four
partitions' own runs.

.. table:: Power by group, mW

   ================================= ========== ========== ========== ==========
   Group                             Partition  Partition  Top        Top
                                     1.1        1.2        1.1        1.2
   ================================= ========== ========== ========== ==========
   clock network                     1.354      0.979      5.124      4.229
   registers                         1.525      1.533      9.943      9.946
   hold padding                      0.082      0.049      1.281      0.757
   other combinational               2.922      2.662      4.794      4.729
   SRAM macros, Liberty              9.296      9.296      13.169     13.146
   total of the file                 15.179     14.519     34.310     32.807
   sign-off figure                   33.18      32.52      191.03     186.88    
   ================================= ========== ========== ========== ==========

The clock network and the hold padding are lower at both levels. The
registers take 0.008 mW more in the partition (0.5%) and 0.003 mW more at
the top, which this record does not trace. At the top the clock network
is 0.90 mW lower and the hold padding 0.52 mW.

5 Runs and Limits
=================

Each figure was measured on the final databases of the main build, which
``make`` rebuilds byte for byte from the commits named in section 1. The
clock tables use the flow's extraction, the power the sign-off runs'
per-instance files. Every SRAM figure rests on typical-only models.
