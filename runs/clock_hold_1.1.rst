.. ===========================================================================
.. clock_hold_1.1.rst : clock trees, hold padding and power of release 1.1
.. ===========================================================================

==================================================
Clock Trees, Hold Padding and Power, Release 1.1
==================================================

1 Layouts
=========

Release 1.1 is the partition ``rfd_decode`` of release 1.0 and the top
``rfd_top_eco``, which the reset ECO made from the 1.0 top without adding,
moving or removing a cell. The files read are copies of the final
databases and of the sign-off run folders of the release, listed below
with the first 16 hex digits of their SHA-256.

.. table:: Files read

   ======================================================= ====================
   File                                                    SHA-256
   ======================================================= ====================
   ``rfd_decode/final.odb``                                ``8f1e87df0937d193``
   ``rfd_decode/final.v``                                  ``e0810f0275fb62d6``
   ``rfd_decode/views/rfd_decode.lef``                     ``7fbb1f5d1572f4d8``
   ``rfd_decode/views/rfd_decode_slow.lib``                ``af3ff86fc87abccd``
   ``rfd_decode/views/rfd_decode_fast.lib``                ``71132eddc9ca8e0d``
   ``rfd_top_eco/final.odb``                               ``f31f6de6bd96738b``
   ``rfd_top_eco/final.v``                                 ``40333670433afd56``
   ``signoff/rfd_decode/parasitics/SS.spef``, ``FF.spef``  ``3be023c1f57b5474``
   ``signoff/rfd_top_eco/parasitics/SS.spef``, ``FF.spef`` ``64bb732f05dbae54``
   ``signoff/rfd_decode/power/instances.tsv``              ``c1131a60da69b794``
   ``signoff/rfd_top_eco/power/instances.tsv``             ``3cc1c7a598220af2``
   ======================================================= ====================

The partition's ``final.def`` beside them, which was not read, has the
SHA-256 ``7f5fc12d2f71b875...`` that the partition budget document gives
for the released partition. Each level's ``SS.spef`` and ``FF.spef`` are
byte-identical, since sign-off extracted once for both corners.

2 Clock Trees
=============

The tables of this section come from ``scripts/clock_table.tcl``, one
session a level and corner, on the final databases with the flow's own
extraction (runs/clock_hold_1.1.txt). Stage n holds the cells n steps
from the level's clock pin. Arrivals are the mean at the stage's outputs,
midway between early and late. Every tree cell is an RVT cell, so the
suffix ``_ASAP7_75t_R`` is left out. Register insertion is unchanged from
runs/clock_hold_after.txt, except the top's earliest register at SS,
which reads 493.7 ps instead of 493.8 ps.

2.1 Partition
-------------

The partition's tree has eight stages and 429 cells, 251 buffers and 178
clock gates. The gates were copied next to their register groups, so they
stand at stages 5 to 8, and every register hangs on stage 8. The table
below gives the tree at SS.

.. table:: rfd_decode clock tree at SS

   ===== ===== ========================================== ============ ========= ======================
   Stage Cells Masters                                    Fanout       Arrival   Sinks
                                                          mean, max    ps
   ===== ===== ========================================== ============ ========= ======================
   1     1     BUFx16f                                    1.0, 1       47.9
   2     1     BUFx16f                                    4.0, 4       89.9
   3     4     2 BUFx16f, 2 BUFx4                         1.0, 1       135.0
   4     4     4 BUFx16f                                  3.0, 4       172.3
   5     12    10 buffers, 2 ICGx4                        2.3, 4       206.4
   6     28    15 buffers, 13 ICGx1 and ICGx2             3.1, 9       244.1     1 SRAM
   7     85    57 buffers, 28 clock gates of 9 kinds      3.5, 13      280.4
   8     294   159 buffers, 135 ICGx2 to ICGx5            14.9, 32     324.9     4,377 registers,
                                                                                 2 SRAMs
   ===== ===== ========================================== ============ ========= ======================

At FF the same stages arrive at 23.5, 49.3, 76.0, 97.7, 116.3, 136.4,
155.9 and 178.5 ps. Register insertion is 309.5, 325.8 and 347.2 ps
(min, mean, max) at SS and 167.0, 178.9 and 197.4 ps at FF.

2.2 Top
-------

The top's tree has twelve stages and 818 cells. The four partition clock
pins hang on stage 4, each on a ``BUFx6f`` of its own, and the top's
registers on stages 9 to 12. Stages 11 and 12 are the buffer trees behind
two clock gates kept whole, ``u_assemble.g_slot[5].g_word[0].u_word_gate``
(128 registers) and ``u_dispatch.u_data_gate`` (256). The table below
gives the tree at SS.

.. table:: rfd_top clock tree at SS

   ===== ===== ========================================== ============ ========= ======================
   Stage Cells Masters                                    Fanout       Arrival   Sinks
                                                          mean, max    ps
   ===== ===== ========================================== ============ ========= ======================
   1     1     BUFx16f                                    1.0, 1       37.3
   2     1     BUFx16f                                    2.0, 2       98.0
   3     2     BUFx16f, BUFx8                             2.5, 3       151.8
   4     5     4 BUFx6f, BUFx16f                          1.0, 1       194.6     4 partitions
   5     1     BUFx12                                     7.0, 7       249.6
   6     7     5 BUFx8, BUFx12, BUFx4                     1.1, 2       329.9
   7     8     4 BUFx16f, 3 BUFx6f, BUFx8                 4.2, 16      366.7
   8     34    28 buffers, 6 ICGx2                        8.1, 20      432.5     1 SRAM
   9     276   135 buffers, 141 ICGx2 to ICGx5            17.4, 34     494.4     4,345 registers
   10    460   194 buffers, 266 ICGx2 to ICGx5            17.7, 40     508.6     8,144 registers,
                                                                                 3 SRAMs
   11    12    8 BUFx16f, 2 BUFx4, BUFx12, BUFx6f         11.6, 19     505.5     128 registers
   12    11    10 BUFx6f, BUFx8                           23.3, 29     512.4     256 registers
   ===== ===== ========================================== ============ ========= ======================

At FF the stages arrive at 18.7, 59.1, 89.6, 115.6, 145.5, 195.6, 215.2,
251.1, 283.7, 290.5, 288.9 and 290.4 ps. Register insertion is 493.7,
507.8 and 527.3 ps at SS and 281.2, 291.3 and 301.8 ps at FF. The
partition clock pins read 208.0 to 210.8 ps at SS and 120.3 to 127.6 ps
at FF (late arrival), as in release 1.0.

2.3 SRAM Clock Pins
-------------------

Each SRAM is clocked by a buffer of its own at its pin face, which hangs
on a free-running buffer, so its stage is one past that buffer's. The
table below gives the late and the early arrival at each SRAM clock pin.

.. table:: SRAM clock pins, late and early arrival, ps

   ========== ===================================== ===== ============= =============
   Level      SRAM                                  Stage SS            FF
   ========== ===================================== ===== ============= =============
   rfd_decode ``u_queue.u_queue_ram.u_macro``       8     353.4, 297.6  196.6, 166.4
   rfd_decode ``u_recon.g_bank[0].u_bank.u_macro``  8     368.2, 312.4  210.3, 179.0
   rfd_decode ``u_recon.g_bank[1].u_bank.u_macro``  6     287.8, 245.6  165.4, 141.6
   rfd_top    ``u_stage.g_bank[0].u_hi.u_macro``    10    543.9, 470.8  313.5, 272.1
   rfd_top    ``u_stage.g_bank[0].u_lo.u_macro``    10    538.1, 468.1  308.1, 268.7
   rfd_top    ``u_stage.g_bank[1].u_hi.u_macro``    10    550.7, 477.0  316.2, 274.5
   rfd_top    ``u_stage.g_bank[1].u_lo.u_macro``    8     435.0, 379.1  252.9, 220.7
   ========== ===================================== ===== ============= =============

Two SRAMs are fed from a buffer higher in the tree, the nearest
free-running buffer on their pin side, and come 65 to 116 ps ahead of the
others at SS, which eases their 50 ps hold time. The others, taken midway
between early and late, lie within 15 ps of their level's register mean
(325.8 ps and 507.8 ps at SS).

3 Hold Padding
==============

3.1 Method
----------

A hold cell is a cell that hold repair or the flow's own padding put in,
and its class follows from its chain, as ``scripts/clock_table.tcl``
defines it (runs/closure_clock.rst, section 4). The counts are those of
runs/clock_hold_after.txt, since the ECO added no cell.

The paths were timed in OpenSTA, the timer of sign-off, on each level's
``final.v`` with sign-off's SPEF of the corner (``read_spef`` of
``SS.spef`` or ``FF.spef``), sign-off's copies of the sequential libraries
and the functional constraints of the checkout
(``constraints/rfd_decode.func.sdc``, and ``constraints/rfd_top.func.sdc``
with the 1.1 budget of 610 ps on ``rst_n``), one corner a session. The
mean-arrival procedures of ``/opt/signoff/sdc.tcl`` leave macros and
partitions out only where they find them in a layout database, so their
masters were named to the procedures in these netlist sessions, and the
reference register of the port budgets is the one sign-off chose at each
corner (``g_lane[0].u_lane.g_slot[1].data[18]`` at FF and
``g_lane[3].u_lane.word_data[75]`` at SS in the partition,
``u_assemble.g_slot[6].g_word[3].held[112]`` at FF and
``u_stage.staged[501]`` at SS in the top). The worst hold slack of each
session equals sign-off's, +12.7 ps at FF and +32.8 ps at SS in the
partition, +5.3 ps at FF and +34.5 ps at SS in the top.

The worst path through every chain end (a hold cell that drives no other
hold cell) was found, and the three worst distinct endpoints of each class
were reported in full. In the tables of this section:

- Padding is the sum of the hold cells' own delays (input to output) on
  the path, as the early path reads them. The unpadded slack is the slack
  less the padding. It keeps the wires between the cells and leaves out
  the change of load and slew that taking them out would bring, so it is
  an estimate within a few ps.
- Launch and capture give the clock path's stages and arrival at the
  launching and capturing pin, early at launch and late at capture. For a
  port input the launch is the reference register, and for an output port
  the capture is the reference register, read early.
- Common is the last stage that the two clock paths share, and CRPR the
  credit given for it, the late less the early arrival there. An input or
  output delay is no clock path, so a port path gets no credit for its
  common stages.
- OCV is what the 5% derates take from the slack on the unshared parts,
  measured against a second session of each level and corner with the
  derates taken off (``unset_timing_derate``). Note that the timer reads
  early and late delays about 1 to 1.6 ps a stage apart even without the
  derates, and CRPR takes that spread back on the shared stages too.

The table below gives the worst slack of each class and the unpadded
slack of its worst path at FF.

.. table:: Hold cells and worst hold slack by class, ps

   ========== ================ ===== ========= ========= ==================
   Level      Class            Cells Worst SS  Worst FF  Unpadded, worst FF
   ========== ================ ===== ========= ========= ==================
   rfd_decode port input       467   71.7      27.7      -34.5
   rfd_decode SRAM input       817   146.5     30.9      -5.2
   rfd_decode partition input  0     -         -         -
   rfd_decode output port      65    134.6     60.3      47.6
   rfd_decode scan hop         166   53.2      16.1      1.0
   rfd_decode other            243   40.8      23.3      10.8
   rfd_top    port input       2,123 45.1      5.3       -57.6
   rfd_top    SRAM input       125   113.8     21.4      -0.7
   rfd_top    partition input  0     175.3     82.0      82.0
   rfd_top    output port      51    128.7     56.8      36.5
   rfd_top    scan hop         597   50.3      17.4      5.3
   rfd_top    other            1,802 34.5      5.9       -11.0
   ========== ================ ===== ========= ========= ==================

The partition input row of the top has no hold cell and gives the worst
path into a partition pin. Four chain ends of the partition (one port
input, three other) have no timed hold path in the functional mode.

3.2 Port Inputs
---------------

The table below gives the worst port inputs at FF.

.. table:: Port inputs, worst paths at FF, ps

   ========== ============================= ===== =========== ======== ======== ========= ====== ==== ====
   Level      Endpoint (D)                  Slack Padding     Unpadded Launch   Capture   Common CRPR OCV
   ========== ============================= ===== =========== ======== ======== ========= ====== ==== ====
   rfd_decode ``in_data[226]``              27.7  62.2, 2 HB3 -34.5    8, 164.8 8, 199.6  2      0    13.2
   rfd_decode ``in_data[217]``              28.2  63.2, 2 HB3 -35.0    8, 164.8 8, 200.3  2      0    13.2
   rfd_decode ``in_data[224]``              28.3  62.2, 2 HB3 -33.9    8, 164.8 8, 198.8  2      0    13.2
   rfd_top    ``u_req_fe.capture_data[13]`` 5.3   62.8, 5 BUF -57.6    9, 272.8 10, 316.9 5      0    14.5
   rfd_top    ``u_req_fe.capture_data[43]`` 5.7   62.9, 5 BUF -57.1    9, 272.8 10, 316.5 5      0    14.5
   rfd_top    ``u_req_fe.capture_data[28]`` 5.9   63.0, 5 BUF -57.1    9, 272.8 10, 316.3 5      0    14.5
   ========== ============================= ===== =========== ======== ======== ========= ====== ==== ====

The five buffers of each top input are four ``BUFx2_ASAP7_75t_R`` and a
``BUFx4_ASAP7_75t_R``. The worst top path reads as follows (OpenSTA,
``-format full_clock_expanded``, clock and data lines left out)::

   0.49  272.83 ^ u_assemble.g_slot[6].g_word[3].held[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.00  272.83 v input external delay
  11.78  286.46 v hold15414/Y (BUFx2_ASAP7_75t_R)
   ...
  16.45  337.73 v hold15419/Y (BUFx4_ASAP7_75t_R)
   2.72  316.85 ^ u_req_fe.capture_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.00  324.85   clock uncertainty
   0.00  324.85   clock reconvergence pessimism
   7.73  332.58   library hold time
          5.25   slack (MET)

An input's ``-min`` delay is 0 from the reference register, which the
timer reads early, while the capture register is read late and no credit
is given for the stages that the two clock paths share. At the top's FF
corner the capture clock comes 44.0 ps after the reference, although the
two registers' mean arrivals agree within 0.1 ps. The derates make 29.5 ps
of it (14.9 ps on the five shared stages and 14.5 ps on the rest) and the
timer's spread between early and late delays the other 14.6 ps. With 8 ps
of uncertainty and 7.7 ps of hold time the input needs about 60 ps of
delay, and the port gives 2 ps. In the partition the capture clock comes
34.7 ps after the reference, which is 18.2 ps of derates (5.0 ps shared),
12.6 ps of spread and 4.0 ps of skew between the two registers. The port
buffer gives 14 ps of the 49 ps needed. At SS the top's inputs lack more
(unpadded -92.7 ps) and the partition's as much (-34.8 ps), so the port
inputs are padded for both corners.

3.3 SRAM Inputs
---------------

The table below gives the worst SRAM inputs at FF.

.. table:: SRAM inputs, worst paths at FF, ps

   ========== ============================================= ===== ============= ======== ========= ========= ====== ==== ===
   Level      Endpoint                                      Slack Padding       Unpadded Launch    Capture   Common CRPR OCV
   ========== ============================================= ===== ============= ======== ========= ========= ====== ==== ===
   rfd_decode ``u_queue.u_queue_ram.u_macro/wd_in[129]``    30.9  36.1, 1 HB1   -5.2     8, 165.6  8, 197.4  7      25.9 2.6
   rfd_decode ``u_queue.u_queue_ram.u_macro/wd_in[193]``    32.1  44.2, 1 HB2   -12.1    8, 166.7  8, 197.4  7      25.9 2.6
   rfd_decode ``u_queue.u_queue_ram.u_macro/wd_in[142]``    32.4  36.4, 1 HB1   -3.9     8, 165.9  8, 197.4  7      25.9 2.6
   rfd_top    ``u_stage.g_bank[1].u_hi.u_macro/wd_in[115]`` 21.4  22.1, 1 BUFx2 -0.7     10, 276.3 10, 319.6 9      36.2 3.3
   rfd_top    ``u_stage.g_bank[1].u_hi.u_macro/wd_in[99]``  21.7  23.4, 1 BUFx2 -1.8     10, 277.0 10, 319.6 9      36.2 3.4
   rfd_top    ``u_stage.g_bank[1].u_hi.u_macro/wd_in[107]`` 22.2  23.1, 1 BUFx2 -0.9     10, 275.4 10, 319.6 9      36.2 3.3
   ========== ============================================= ===== ============= ======== ========= ========= ====== ==== ===

The worst partition path reads as follows::

   0.75  165.60 ^ in_data[129]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  36.09  264.64 v hold3300/Y (HB1xp67_ASAP7_75t_R)
   0.75  265.39 v u_queue.u_queue_ram.u_macro/wd_in[129] (fakeram7_64x256)
   3.52  197.44 ^ u_queue.u_queue_ram.u_macro/clk (fakeram7_64x256)
   8.00  205.44   clock uncertainty
 -25.91  179.54   clock reconvergence pessimism
  55.00  234.54   library hold time
         30.86   slack (MET)

The launching register and the SRAM share the tree down to the leaf that
feeds the SRAM's buffer, so nearly all of the early and late spread is
credited, and the SRAM is clocked 6 to 7 ps after the launch once the
credit is applied, 2.6 to 3.4 ps of it OCV. The padding is needed for the
SRAM's 50 ps hold time, which its 10% check derate makes 55 ps, against a
register's clock-to-output delay and a short wire, 64 to 69 ps at FF. The
worst SRAM inputs at SS would pass unpadded by 42 ps or more, so this
padding serves FF.

3.4 Partition Inputs
--------------------

The partition has no partition inside it, and the top's partition inputs
carry no hold cell. The table below gives the worst paths into partition
pins at FF.

.. table:: Partition inputs at the top, worst paths at FF, ps

   =========================== ===== ======= ========= ======== ====== ==== ====
   Endpoint                    Slack Padding Launch    Capture  Common CRPR OCV
   =========================== ===== ======= ========= ======== ====== ==== ====
   ``u_decode0/dsp_data[224]`` 82.0  none    10, 272.5 4, 131.2 3      13.9 11.1
   ``u_decode0/ret_credit``    82.3  none    10, 270.6 4, 131.2 3      13.9 11.0
   ``u_decode0/dsp_data[192]`` 82.6  none    10, 272.4 4, 131.2 3      13.9 11.1
   =========================== ===== ======= ========= ======== ====== ==== ====

The view's hold arc at ``dsp_data[224]`` is 117.6 ps from the partition
clock pin, and the top's spine registers are clocked 141 ps after that
pin, so the data arrives 82 ps late enough with no padding. The
partition pads its own inputs (section 3.2) against its zero ``-min``
budget.

3.5 Output Ports
----------------

The table below gives the worst output ports at FF.

.. table:: Output ports, worst paths at FF, ps

   ========== ==================== ===== ============= ======== ========= ======== ====== ==== ====
   Level      Endpoint             Slack Padding       Unpadded Launch    Capture  Common CRPR OCV
   ========== ==================== ===== ============= ======== ========= ======== ====== ==== ====
   rfd_decode ``ret_data[59]``     60.3  12.7, 1 HB1   47.6     8, 158.8  8, 164.8 2      0    -0.3
   rfd_decode ``ret_data[125]``    60.8  12.7, 1 HB1   48.2     8, 159.5  8, 164.8 2      0    -0.3
   rfd_decode ``ret_data[124]``    61.6  12.7, 1 HB1   48.9     8, 159.5  8, 164.8 2      0    -0.3
   rfd_top    ``mc_rsp_tag[5]``    56.8  20.3, 1 BUFx4 36.5     10, 271.1 9, 272.8 5      0    -0.1
   rfd_top    ``mc_rsp_tag[4]``    57.3  19.2, 1 BUFx2 38.1     10, 271.2 9, 272.8 5      0    -0.1
   rfd_top    ``mc_rsp_data[170]`` 57.6  18.4, 1 BUFx2 39.1     10, 272.2 9, 272.8 5      0    0.0
   ========== ==================== ===== ============= ======== ========= ======== ====== ==== ====

The worst top path reads as follows::

   1.56  271.14 ^ u_assemble.out_data[255]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  20.31  336.93 ^ hold24249/Y (BUFx4_ASAP7_75t_R)
   0.70  337.62 ^ mc_rsp_tag[5] (out)
   0.49  272.83 ^ u_assemble.g_slot[6].g_word[3].held[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.00  280.83   clock uncertainty
   0.00  280.83   output external delay
         56.80   slack (MET)

Sign-off's timer reads an output's reference register early, like the
launch, so an output budget carries no OCV, and the launching registers
sit within 1 to 6 ps of the reference. The worst output paths of both
levels would pass unpadded by 36 ps or more at FF and 83 ps or more at
SS. The padding was placed by the flow's repair on its own timing, in
which the layout timer derates the reference register otherwise than
sign-off does (runs/closure_clock.rst, section 5). Its reading of these
paths was not reproduced here.

3.6 Scan Hops
-------------

The table below gives the worst scan hops at FF, timed in the functional
mode, in which the SI hold checks stay in force.

.. table:: Scan hops, worst paths at FF, ps

   ========== =========================================== ===== ================= ======== ========= ========= ====== ==== ====
   Level      Endpoint (SI)                               Slack Padding           Unpadded Launch    Capture   Common CRPR OCV
   ========== =========================================== ===== ================= ======== ========= ========= ====== ==== ====
   rfd_decode ``g_lane[1].u_lane.g_slot[1].data[169]``    16.1  15.1, 1 HB1       1.0      8, 157.6  8, 190.0  4      14.3 7.9
   rfd_decode ``g_lane[1].u_lane.word_data[49]``          17.2  16.0, 1 HB1       1.2      8, 169.4  8, 206.7  4      16.5 8.3
   rfd_decode ``g_lane[4].u_lane.g_slot[0].data[90]``     18.1  15.9, 1 HB1       2.2      8, 159.3  8, 185.9  2      7.8  12.3
   rfd_top    ``u_assemble.g_slot[7].g_word[3].held[95]`` 17.4  12.1, 1 BUFx2 LVT 5.3      10, 272.5 10, 318.3 8      32.0 5.7
   rfd_top    ``u_assemble.g_slot[3].g_word[4].held[71]`` 17.5  15.2, 1 BUFx2     2.3      9, 271.7  10, 322.7 7      31.5 6.6
   rfd_top    ``u_assemble.g_slot[1].g_word[4].held[45]`` 17.5  13.4, 1 BUFx2 LVT 4.1      10, 266.5 10, 317.8 8      31.4 5.8
   ========== =========================================== ===== ================= ======== ========= ========= ====== ==== ====

The worst partition hop reads as follows::

   1.86  157.61 ^ g_lane[2].u_lane.g_slot[0].data[151]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  15.09  209.55 v hold3868/Y (HB1xp67_ASAP7_75t_R)
   0.03  209.58 v g_lane[1].u_lane.g_slot[1].data[169]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   3.08  189.96 ^ g_lane[1].u_lane.g_slot[1].data[169]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.00  197.96   clock uncertainty
 -14.31  183.65   clock reconvergence pessimism
   9.87  193.51   library hold time
         16.07   slack (MET)

A hop runs from QN to SI with no logic, so it meets the skew between two
leaves whole. The worst padded hops join leaves of different branches,
which share only stages 2 to 8. Their capture clock comes 26 to 51 ps
after the launch at FF, and 14 to 21 ps after it once the credit is
applied, of which 6 to 12 ps are OCV. Unpadded they would pass sign-off
by 1.0 to 5.3 ps, about the hold margin of the flow's repair (10 ps in
the partition, 5 ps at the top), which the repair meets on its own,
earlier extraction.

3.7 Other
---------

The table below gives the worst paths of the other class at FF.

.. table:: Other hold cells, worst paths at FF, ps

   ========== ============================== =============== ===== ============= ======== ======== ======== ====== ==== ====
   Level      Endpoint (D)                   Start           Slack Padding       Unpadded Launch   Capture  Common CRPR OCV
   ========== ============================== =============== ===== ============= ======== ======== ======== ====== ==== ====
   rfd_decode ``u_return.credit[1]``         ``ret_credit``  23.3  12.6, 1 HB1   10.8     8, 164.8 8, 192.2 2      0    12.9
   rfd_decode ``reset``                      ``rst_n``       24.2  31.9, 1 HB3   -7.8     8, 164.8 8, 183.4 2      0    12.4
   rfd_decode ``g_lane[1].u_lane.word_bank`` register        28.8  12.7, 1 HB1   16.1     8, 175.6 8, 206.2 2      7.8  14.1
   rfd_top    ``u_cfg_dec.word[28]``         ``cfg_in_data`` 5.9   16.9, 1 BUFx4 -11.0    9, 272.8 9, 318.1 5      0    14.6
   rfd_top    ``u_cfg_dec.word[19]``         ``cfg_in_data`` 9.2   16.9, 1 BUFx4 -7.7     9, 272.8 9, 317.8 5      0    14.6
   rfd_top    ``u_cfg_dec.word[20]``         ``cfg_in_data`` 14.7  13.1, 1 BUFx2 1.6      9, 272.8 9, 317.4 5      0    14.6
   ========== ============================== =============== ===== ============= ======== ======== ======== ====== ==== ====

The worst top path reads as follows::

   0.49  272.83 ^ u_assemble.g_slot[6].g_word[3].held[112]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.00  272.83 v input external delay
  23.96  322.77 v rebuffer22690/Y (BUFx3_ASAP7_75t_R)
  16.90  339.94 v hold13248/Y (BUFx4_ASAP7_75t_R)
   5.17  318.05 ^ u_cfg_dec.word[28]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   8.00  326.05   clock uncertainty
   0.00  326.05   clock reconvergence pessimism
   8.07  334.12   library hold time
          5.86   slack (MET)

Five of the six worst paths start at an input port. The configuration
inputs reach their hold cell through a buffer that repair put in
(``rebuffer22690``, ``rebuffer22685``, ``rebuffer6283``), and
``ret_credit`` and ``rst_n`` through logic, so the class rules, which
follow only hold and port buffers back to a port, count them as other.
They need padding for the reason of section 3.2, and at the top they
follow the MC request inputs as the worst hold paths of the layout. The
register-to-register paths of the class need it for the skew between
leaves, as the scan hops do.

4 Power
=======

The power of each level by group comes from the per-instance power file
of its sign-off run (``power/instances.tsv``, the workload test at TT),
read by ``scripts/clock_table.tcl`` against the final database. The clock
network holds every cell of the clock tree and every clock gate, and hold
padding the hold cells of section 3. The table below gives the groups in
mW, with the chip as the top and four partitions.

.. table:: Power by group at the workload's activity, TT, mW

   ================================= ========== ======== ========= =====================
   Group                             rfd_decode rfd_top  Chip      Share of the chip's
                                                                   file figures
   ================================= ========== ======== ========= =====================
   clock network                     1.354      5.124    10.540    11.1%
   registers                         1.525      9.943    16.043    16.9%
   hold padding                      0.082      1.281    1.609     1.7%
   other combinational               2.922      4.794    16.482    17.3%
   SRAM macros, Liberty              9.296      13.169   50.353    53.0%
   partitions                        (none)     0.000    (above)
   total of the file                 15.179     34.310   95.026    100%
   SRAM active power, 6 mW each      18.000     24.000   96.000
   sign-off figure                   33.18      191.03   191.03
   ================================= ========== ======== ========= =====================

Each sign-off figure is the file's total plus 6.0 mW for each SRAM, which
the sign-off limits add for an active macro and which the per-instance
file leaves out. The top's file lists each partition at zero power, and
its 191.03 mW counts each partition with its own run's 33.18 mW, so
that 34.310 + 4 x 6.0 + 4 x 33.179 = 191.03 mW. The top's figure is thus the
whole chip. The clock network and register groups equal sign-off's clock
and sequential figures of each level, and hold padding and other
combinational add up to its combinational figure. Fill and tap cells
carry no power.

Hold padding costs 1.6 mW in the chip, 1.7% of the file figures. Joined
with the hold classes of section 3, the top's port inputs take 1.02 mW of
its 1.28 mW and the partition's SRAM inputs 0.07 mW of its 0.08 mW. In
the file figures, which leave out the 96 mW of SRAM activity, the clock
network is 11.1% of the chip.

5 Runs and Limits
=================

Each of the following was run on the files of section 1.

- ``scripts/clock_table.tcl`` in four sessions (each level at SS and FF),
  run from the checkout with the variables of ``make clock-table`` and
  ``POWER_INSTANCES`` set to each level's ``instances.tsv``, as ``make
  clock-table`` now passes it. The make target itself was not run on
  these copies. The output is runs/clock_hold_1.1.txt.
- The hold classes of each hold cell, in a session on the final database
  with the class rules of the script.
- OpenSTA sessions on each level's netlist with sign-off's SPEF, at SS
  and at FF, for the path reports of section 3, and one more session a
  level and corner without the derates, for the OCV column.

The following were not done:

- The clock tables use the flow's own extraction, as in
  runs/clock_hold_after.txt, and not sign-off's SPEF, and stage arrivals
  are not broken down by branch.
- The shift mode and the TT corner were not timed. Scan hops were read
  in the functional mode only.
- The unpadded slack is an estimate (section 3.1). No layout without the
  padding was built or timed, and no setup slack was looked at.
- Why the layout's repair padded the output ports, which sign-off's timer
  does not ask for, was not traced.
- The path searches report the three worst distinct endpoints of each
  class, found through the chain ends. A hold path that misses every
  chain end, such as the partition's worst path overall (+12.7 ps at FF
  into ``g_lane[2].u_lane.word_data[112]`` SI, with no hold cell), is not
  in these tables.
- Every SRAM figure, timing and power, rests on typical-only models.
