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
1. The figures below come from ``make clock-table TAG=1.2``
(runs/clock_hold_1.2.txt) on the final databases of the main build, the
partition as built at commit ``ce29f8d`` and the top as built at
``9cb99ac``, both unchanged at ``5a29ff5``, with
the power of each level's whole sign-off run, and from those runs
themselves (runs/signoff_1.2.txt). The release 1.1 figures are those of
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
   port input      467        232        2,123      1,695      3,991      2,623
   SRAM input      817        239        125        143        3,393      1,099
   partition input 0          0          0          0          0          0
   output port     65         136        51         0          311        544
   scan hop        166        8          597        6          1,261      38
   other           243        118        1,802      24         2,774      496
   total           1,758      733        4,698      1,868      11,730     4,800
   =============== ========== ========== ========== ========== ========== ==========

The chip holds 4,800 hold cells against 11,730, 41% of release 1.1's and
under the 5,865 that half of them would be. The causes that the 1.1 record
found were taken away as follows:

- Partition port inputs fell from 467 to 232, since the inputs now take a
  ``-min`` of 30 ps, the top's earliest arrival less its reference and
  derate terms and a margin, instead of 0.
- The partition's SRAM inputs fell from 817 to 239: the segment queue is
  clocked 30.7 ps ahead of the registers at SS, and the reconstruction
  banks come within 2 ps of the mean, where in 1.1 the queue and bank 0
  came 28 and 42 ps late.
- Scan hops fell from 1,261 to 38 in the chip, since the SLVT trees and
  gates give consecutive leaves of the depth-first chain order less skew
  and less derate on what they do not share.
- The top's other class, which held the return spine's padding behind its
  multiplexers, fell from 1,802 to 24, because the partition now holds its
  outputs 45 ps past its mean. The partition pads them on their own paths,
  which is why its output port class grew from 65 to 136.
- The top's port inputs fell from 2,123 to 1,695 with the shorter tree. The
  fabric response capture registers, which the plan clocks a stage ahead,
  came 0.9 to 5.9 ps late at SS in this layout instead (section 3), so
  their inputs kept their padding.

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
   rfd_top    SS     493.7, 507.8, 527.3 (33.6)   321.3, 339.9, 360.7 (39.4)   mean 420, skew 33
   rfd_top    FF     281.2, 291.3, 301.8 (20.6)   222.6, 233.6, 246.2 (23.6)   mean about 230, skew 25
   ========== ====== ============================ ============================ ========================

The partition's tree has nine stages of 365 cells (429 in 1.1), and the
top's eleven of 821 cells (818). The top's skew of 39.4 ps misses its
33 ps target: its registers hang on stages 9 to 11, whose mean arrivals lie
17 ps (stages 9 and 10) and 27 ps (9 and 11) apart. The 265 fabric
response capture registers, which carry the planned offset, came 0.9 to
5.9 ps after the mean at SS and -1.1 to 3.2 ps at FF, where the plan asks
12 to 35 ps ahead: the stage that the flow lifts them over was short in
this tree. Leaving them out changes neither the spread nor the mean.

The table below gives the top's clock at each partition pin, as the
midway of its early and late arrival, against the balance that puts the
partition's register mean, from its views, on the top's register mean.

.. table:: Partition clock pins at the top, ps

   ========== ============== ============== ============== ==============
   Instance   SS, 1.2        SS balance     FF, 1.2        FF balance
   ========== ============== ============== ============== ==============
   u_decode0  137.0          135.6          102.9          99.0
   u_decode1  135.0          135.6          101.0          99.0
   u_decode2  135.9          135.6          91.6           99.0
   u_decode3  133.8          135.6          89.8           99.0
   ========== ============== ============== ============== ==============

At SS every pin lies within 1.8 ps of the balance, against 5 ps, and at FF
within 9.2 ps, against 10 ps. Release 1.1 measured 208.0 to 210.8 ps at SS
(late arrival) against its own target of 200 ps. The pins' late arrivals
are 143.7 to 147.3 ps at SS and 96.0 to 110.3 ps at FF.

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
   clock network                     1.354      0.979      5.124      4.080
   registers                         1.525      1.533      9.943      9.940
   hold padding                      0.082      0.049      1.281      0.921
   other combinational               2.922      2.662      4.794      4.704
   SRAM macros, Liberty              9.296      9.296      13.169     13.072
   total of the file                 15.179     14.519     34.310     32.717
   sign-off figure                   33.18      32.52      191.03     186.79    
   ================================= ========== ========== ========== ==========

The clock network and the hold padding are lower at both levels. The
partition's registers take 0.008 mW more (0.5%), which this record does
not trace. At the top every group is lower, the clock network by
1.04 mW and the hold padding by 0.36 mW.

5 Runs and Limits
=================

Each figure was measured on the final databases of the main build, which
``make`` rebuilds byte for byte from the commits named in section 1. The
clock tables use the flow's extraction, the power the sign-off runs'
per-instance files. Every SRAM figure rests on typical-only models. The
offset of the fabric response capture registers and the top's register
skew miss their targets, and stand in signoff/pending with these figures.
