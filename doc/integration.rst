.. ===========================================================================
.. integration.rst : placing Gwalior-RFD in the chip
.. ===========================================================================

=====================================
Gwalior-RFD Integration Notes
=====================================

1 Block
=======

``rfd_top`` is a routed block of 447.12 x 223.56 um in ASAP7, clocked at
1.0667 GHz (0.9374 ns) on the single clock ``clk``. It holds four copies of
the hardened partition ``rfd_decode`` (``u_decode0`` to ``u_decode3``) and
16 SRAM macros, and its ports enter at the north, south and west edges. Its
function, ports and ordering rules are given in the Gwalior-RFD Interface
Specification.

The figures below come from the runs listed here. Each table names its run.

.. table:: Runs

   ==================== ==========================================================================
   Run                  Content
   ==================== ==========================================================================
   Partition sign-off   whole sign-off of ``rfd_decode`` on its final layout (flow of commit
                        730f2bd, rebuilt byte-identical since), SIGNOFF PASS with 30 checks
   Top sign-off         whole sign-off of ``rfd_top`` on its final layout (flow of commit
                        3498de1), on the partition of the row above, SIGNOFF PASS with 30 checks
   Clock table          ``make clock-table`` on the final databases of both levels of the same
                        layouts
   Final DEF            pin and wire figures read from the final DEF of each level
   Flat timing          Gwalior-RFD Partition Port Budgets, section 2
   ==================== ==========================================================================

2 Clock
=======

2.1 Clock port
--------------

``clk`` is the root of the clock tree of ``rfd_top``, so the chip delivers
a plain clock at the port and no part of the tree lies outside the block. The pin
is on M3 at the south edge, x = 249.993 um. The constraints define the
clock at the port and set no source latency, so every insertion figure
below counts from the port.

The table below gives what the constraints assume of the clock.

.. table:: Clock at the port

   ===================== ==================================================
   Item                  Value
   ===================== ==================================================
   Period, functional    937.4 ps
   Period, scan shift    10.0 ns (100 MHz)
   Uncertainty           28 ps for setup, 8 ps for hold, both modes
   Driving cell          ``BUFx2_ASAP7_75t_R`` on every input, ``clk`` too
   Input slew            not set, so the timer takes the slew that the
                         driving cell gives into the port's net
   Derate                5% early and late on cells and nets, 10% on SRAMs
   ===================== ==================================================

A chip clock with a slower edge than a ``BUFx2_ASAP7_75t_R`` into this net
lengthens the insertion below and has not been timed.

2.2 Insertion
-------------

Insertion is the clock arrival at the register clock pins, SRAMs and
partitions left out. The clock table gives it per level and corner as
below, each level from its own clock pin, from the flow's extraction, for
release 1.2, with release 1.1 in brackets. The top's minimum is over the
registers without a planned offset, since the 265 fabric response capture
registers are clocked 22.6 to 28.0 ps ahead of the mean at SS and 6.1 to
10.9 ps at FF.

.. table:: Register insertion, clock table, ps

   ============ ======== ========== =============== =============== ===============
   Level        Corner   Registers  Min             Mean            Max
   ============ ======== ========== =============== =============== ===============
   rfd_decode   SS       4,377      208.1 (309.5)   220.0 (325.8)   238.2 (347.2)
   rfd_decode   FF       4,377      132.2 (167.0)   141.9 (178.9)   158.3 (197.4)
   rfd_top      SS       12,873     334.7 (493.8)   344.3 (507.8)   359.3 (527.3)
   rfd_top      FF       12,873     228.1 (281.2)   235.1 (291.3)   244.5 (301.8)
   ============ ======== ========== =============== =============== ===============

Sign-off reads the mean arrival with its own extraction, as the table
below gives. It also holds every port register within 46.87 ps (5% of the
period) of the mean, and reads at most 27.8 ps in the top, on a capture
register with its planned offset, and 20.4 ps in the partition. Its clock
skew takes in those capture registers too.

.. table:: Mean register arrival and skew in sign-off, ps

   ============ =============== =============== =============== =========== ====================
   Level        SS              TT              FF              Clock skew  Run
   ============ =============== =============== =============== =========== ====================
   rfd_decode   219.2 (325.2)   168.9 (232.1)   142.0 (179.6)   33.6 (40.6) partition sign-off
   rfd_top      348.6 (511.0)   277.0 (374.9)   239.1 (295.5)   42.6 (30.6) top sign-off
   ============ =============== =============== =============== =========== ====================

The top's tree reaches each partition's clock pin through an entry buffer
sized so that the partition's registers come with the top's (Gwalior-RFD
Design Specification, section 6.5.3). The table below gives the arrival
at each pin, midway between early and late, and the balance that puts the
partition's register mean on the top's.

.. table:: Partition clock pin arrival at the top, clock table, ps

   ============ ======== ========== ======== ==========
   Instance     SS       SS balance FF       FF balance
   ============ ======== ========== ======== ==========
   u_decode0    141.3    140.0      103.9    100.5
   u_decode1    141.0    140.0      101.7    100.5
   u_decode2    141.8    140.0      97.0     100.5
   u_decode3    139.5    140.0      95.1     100.5
   ============ ======== ========== ======== ==========

Release 1.1 reached the pins at 208.0 to 210.8 ps at SS and 120.3 to
127.6 ps at FF (late arrival), up to 11 ps after its target.

2.3 Clock at the neighbours
---------------------------

The port budgets of section 3 count from the mean clock arrival at the
block's registers. The chip must therefore clock the registers that face
the block at that time, which the top sign-off of release 1.2 reads as
348.6 ps after the ``clk`` port at SS, 277.0 ps at TT and 239.1 ps at FF,
162.4 ps, 97.9 ps and 56.4 ps earlier than release 1.1. A chip that
replaces 1.1 by 1.2 must move those clocks by these amounts, or count the
difference against the budgets. Any offset counts against the budgets of
section 3. A neighbour clocked late takes it from the setup side of the
inputs and the hold side of the outputs, and one clocked early from the
hold side of the inputs and the setup side of the outputs.

3 Ports
=======

3.1 Budgets
-----------

Every port budget is an input or output delay relative to the mean clock
arrival at the registers of ``rfd_top``. The constraints place it at the
register whose clock arrival lies nearest that mean at every corner. The
insertion delay therefore cancels out of a port path, and the block's side
holds only its path and the skew of its port registers against the mean.

For an input, the maximum is the latest time after the mean arrival at
which the neighbour's data may reach the pin, and a minimum of 0 means
that the data must not change before the mean arrival. For an output, the
maximum is the part of the period left to the neighbour's wire and setup
time, and a minimum of 0 means that the neighbour may ask no more than 0 ps
of hold from the same reference. Inputs are timed behind a
``BUFx2_ASAP7_75t_R`` and outputs drive 5 fF.

The table below gives the budgets of ``constraints/rfd_top.ports.sdc`` and
``constraints/rfd_top.scan.sdc``, those of releases 1.1 and 1.2. Release
1.0 differs only on ``rst_n``, which had 200 ps.

.. table:: Port budgets, ps

   ============== ====== ======================================= ===================================== ===== =====
   Interface      Edge   Inputs                                  Outputs                               Max   Min
   ============== ====== ======================================= ===================================== ===== =====
   Fabric         north  ``fab_req_ready``, ``fab_rsp_valid``,   ``fab_req_valid``, ``fab_req_addr``,  420   0
                         ``fab_rsp_data``, ``fab_rsp_tag``       ``fab_req_tag``, ``fab_rsp_ready``
   MC request     south  ``mc_req_valid``, ``mc_req_data``       ``mc_req_ready``                      610   0
   MC data        south  ``mc_rsp_ready``                        ``mc_rsp_valid``, ``mc_rsp_data``,    470   0
                                                                 ``mc_rsp_tag``, ``mc_rsp_last``
   Configuration  west   ``cfg_in_valid``, ``cfg_in_data``,      ``cfg_in_ready``, ``cfg_out_valid``,  375   0
                         ``cfg_out_ready``                       ``cfg_out_data``
   Reset          south  ``rst_n``                               none                                  610   0
   Scan           west   ``scan_in``                             ``scan_out``                          300   0
   ============== ====== ======================================= ===================================== ===== =====

The scan budgets apply in shift mode. In functional mode the scan data
ports are false paths (section 7).

3.2 Pin map
-----------

Signal pins stand on M3 at the north and south edges, four tracks
(0.144 um) apart, and on M4 at the west edge, two tracks (0.096 um) apart.
Buses run in bit order, west to east on the north and south edges and
south to north on the west edge. The table below gives each group's span
of pin centres along its edge, read from the final DEF of the top.

.. table:: Pin map, final DEF of rfd_top

   ================================================== ====== ====== ===== ========================
   Group                                              Edge   Layer  Pins  Span along the edge (um)
   ================================================== ====== ====== ===== ========================
   ``fab_req_tag``, ``fab_req_addr``,                 north  M3     51    x 192.393 to 199.593
   ``fab_req_ready``, ``fab_req_valid``
   ``fab_rsp_valid``, ``fab_rsp_ready``,              north  M3     267   x 204.417 to 242.721
   ``fab_rsp_tag``, ``fab_rsp_data``
   ``mc_req_data``, ``mc_req_valid``,                 south  M3     70    x 185.049 to 194.985
   ``mc_req_ready``, ``rst_n``
   ``mc_rsp_valid``, ``mc_rsp_ready``,                south  M3     267   x 204.417 to 242.721
   ``mc_rsp_last``, ``mc_rsp_tag``, ``mc_rsp_data``
   ``clk``                                            south  M3     1     x 249.993
   ``cfg_in_*``, ``cfg_out_*``                        west   M4     68    y 106.620 to 113.052
   ``scan_en``, ``scan_in``, ``scan_out``             west   M4     41    y 113.148 to 116.988
   ================================================== ====== ====== ===== ========================

The north pins lie at y = 223.464 um, the south pins at y = 0.096 um and
the west pins at x = 0.096 um, all 765 of them. The west pins stand at the
mouth of the 11.856 um channel between ``u_decode0`` and ``u_decode1``
(y = 105.840 to 117.696 um).

4 Reset
=======

``rst_n`` is synchronous and active low, and the chip drives it from a
register on ``clk``. From release 1.1 it reaches one register of the block,
the first stage of the reset pipeline beside its pin, and no output and no
other register. It is timed like any other input and gets the MC request
port's budget: at most 610 ps after the mean clock arrival, and not before
it (input delay 610 ps maximum, 0 minimum). The chip can therefore drive it
from anywhere on its reset tree that meets that budget, and needs no reset
register beside the south pins.

Every ready and valid output is forced low by a register of its edge
(``block_north``, ``block_south`` and ``block_west`` in the reset
controller) through one gate. These registers rise in the second cycle
after ``rst_n`` falls, a cycle ahead of the top's internal reset and three
ahead of the partitions', so no transfer is taken while the logic behind a
port is in reset. A reset of one cycle is enough. The block stretches its
internal reset to at least eight cycles, so that the partitions, which see
it two cycles later, clear too. With cycle *F* the first cycle in which
``rst_n`` is low and cycle *L* the last, the sequence below follows
(Gwalior-RFD Interface Specification, section 6).

.. table:: Port timing of a reset

   ==================== ===============================================================
   Cycles               Ports
   ==================== ===============================================================
   F and F + 1          ordinary cycles. A transfer is taken, and what it started is
                        cleared by the reset (the specification gives each outcome)
   F + 2 to L + 11      every ready and valid output low
   L + 12               ``mc_req_ready[3:0]``, ``cfg_in_ready`` and ``fab_rsp_ready``
                        high, a transfer in this cycle is taken
   L + 12 to L + 4107   drain window of 4,096 cycles. Every fabric response is taken
                        and dropped uncounted, and no read is issued. Requests are
                        taken and queued, and configuration packets are processed
                        as at any other time
   ==================== ===============================================================

The drain window covers the responses to reads issued up to cycle F + 1,
which the fabric must deliver within its 4,096-cycle bound (section 5). A
neighbour that offered a transfer from F + 2 on may withdraw it, and the
configuration host restarts any packet that it began before L + 12.

After power-up or a scan load, the outputs in F and F + 1 follow the
registers' unknown state. The chip must keep the fabric, the arbiter and
the configuration host from acting on them in those two cycles, for
example by holding them in reset at least as long as the block.

Release 1.0 cut every ready and valid output from the ``rst_n`` pin through
one gate, low from cycle F, and gave ``rst_n`` 200 ps, from a chip reset
register beside the south pins. That path was the top's worst setup path in
the 1.0 sign-off (+10.3 ps to ``mc_req_ready[0]``).

5 Duties of the Neighbours
==========================

The block relies on the rules below, which its neighbours must keep. They
are stated in full in the Gwalior-RFD Interface Specification, sections
4.1, 4.2, 5.3 and 6, and the testbench checks the first of them on its
arbiter model.

.. table:: Rules for the neighbours

   ================ ========================================================================
   Neighbour        Rule
   ================ ========================================================================
   MC arbiter       assert ``mc_req_valid`` only in a cycle in which the ready bit of the
                    request's core, ``mc_req_ready[mc_req_data[7:6]]``, is high. A request
                    held on the port while its core's bit is low blocks the other cores,
                    which can deadlock a core that waits on another core's frame
   Host software    reuse a frame slot in this order. Wait for the old frame's windows,
                    write WATERMARK to 0, write the bases and the pitch, then raise
                    WATERMARK as rows are written. A write governs every MC request that
                    transfers after the cycle of its data word on ``cfg_in``
   Memory fabric    answer every read exactly once and within 4,096 cycles, in any order
   Chip reset       drive ``rst_n`` from a register on ``clk`` within 610 ps of the mean
                    arrival, and keep the fabric, the arbiter and the host from acting
                    on the block's outputs in the first two cycles of a reset that follows
                    power-up or a scan load
   ================ ========================================================================

``fab_rsp_ready`` is high in every cycle outside reset, so the fabric never
waits. ``mc_rsp_ready`` may be held low for any number of cycles.

6 Power
=======

6.1 Supply pins
---------------

The block is supplied through M9 bumps, one array per rail at 40 um pitch,
with pads of 16 um. The VSS rows lie 20 um below the VDD rows so that
neighbouring pads of the two rails stand apart. The M9 straps of a rail
stand 6 um apart, so that each pad lies over two or three of them. Sign-off
feeds each pad at points 2 um apart along every strap of its rail under
its footprint, as ``make bump-sources`` writes them from the grid into
``signoff/rfd_top.bumps.toml``. The table below gives the bump array, by
pad centre.

.. table:: Bump array, top sign-off configuration

   ====== ====== ================================ ================================ ========
   Rail   Bumps  Columns, x (um)                  Rows, y of pad centre (um)       Points
   ====== ====== ================================ ================================ ========
   VDD    55     11, from 27.6 to 427.6           5, from 31.78 to 191.78          1,170
   VSS    60     10, from 45.0 to 405.0           6, from 11.78 to 211.78          1,242
   ====== ====== ================================ ================================ ========

The DEF of the top also carries supply pins on M6 and M8 at its east and
west edges.

6.2 IR drop
-----------

The drops of the two levels add, so the 2% per rail is shared as 0.3% in
the partition and 1.7% at the top. Each sign-off is static with ideal
supplies at its own pins, and takes each SRAM at 6 mW when active. The
SRAMs have typical models only, so these figures are estimates.

.. table:: Static IR drop

   ========== ====== ================== ================== ====================
   Level      Share  VDD                VSS                Run
   ========== ====== ================== ================== ====================
   rfd_decode 0.3%   0.230% (1.61 mV)   0.242% (1.70 mV)   partition sign-off
   rfd_top    1.7%   1.404% (9.83 mV)   0.986% (6.90 mV)   top sign-off
   Sum        2%     1.634%             1.228%
   ========== ====== ================== ================== ====================

The partition's worst point on both rails is at the segment queue SRAM.
The top's worst point is the node of ``u_decode0`` on VDD and a staging
SRAM on VSS. The top's analysis draws each partition's current at the
middles of its M5 supply pins, and the top's grid carries an M6 and an M8
strap pair across each partition's middle to feed those points
(``doc/floorplan.rst``, section 11).

6.3 Power
---------

Power is given at TT only, on the workload run of the testbench, with
activity from a run without cell delays. Each SRAM is taken at 6 mW when
active, which is an estimate because the SRAM models are typical-only. No
SS or FF figure is reported.

.. table:: Power at TT, workload run

   ========== ========== =============== ============ ================= ====================
   Level      Total      Own cells       Own SRAMs    Partitions        Run
   ========== ========== =============== ============ ================= ====================
   rfd_decode 33.18 mW   5.88 mW         27.30 mW     none              partition sign-off
   rfd_top    190.9 mW   20.9 mW         37.33 mW     4 x 33.18 mW      top sign-off
   ========== ========== =============== ============ ================= ====================

The top counts each partition with the figure of the partition's own run.
The block draws 190.9 mW, or 1.9 W/mm2 over the die, above the 150 to
180 mW estimated in the Gwalior-RFD Design Specification, section 7.2. The
SRAMs take 37.33 + 4 x 27.30 = 146.5 mW of it.

7 Scan
======

The block has 20 scan chains on the ports below. Chain *j* of partition
*i* runs from ``scan_in[3i+j]`` to ``scan_out[3i+j]``, and chains 12 to 19
hold the top's own flops.

.. table:: Scan ports

   ================== ===== =========================================================
   Port               Dir   Function
   ================== ===== =========================================================
   ``scan_en``        in    shift enable, 0 in functional mode
   ``scan_in[11:0]``  in    chain *j* of ``u_decode``\ *i* on bit 3\ *i* + *j*
   ``scan_in[19:12]`` in    the top's chains 12 to 19
   ``scan_out[19:0]`` out   the same chains, same index
   ================== ===== =========================================================

The table below gives the chain lengths.

.. table:: Scan chains

   ================ ======== =================== ============
   Level            Chains   Flops a chain       Flops
   ================ ======== =================== ============
   each partition   3        1,459               4,377
   top              8        7 x 1,610, 1,603    12,873
   ================ ======== =================== ============

Chain 19 is the one of 1,603 flops, and the longest load takes 1,610
cycles, 16.1 us at 100 MHz. Flops are stitched by location after global
placement and reordered by clock leaf right after the clock tree, keeping
each chain's flops and ends, so that consecutive flops of a chain share a
leaf. The order in the final netlist is therefore not the order of the
placed netlist, and the test program must be written from the final
netlist. Every flop is an ``SDFH``, whose only output is QN, so a chain
inverts from flop to flop.

Shift is timed at 100 MHz in shift mode (``constraints/rfd_top.shift.sdc``)
with ``scan_en`` held at 1, and the scan data ports carry the 300 ps
budgets of section 3.1. Sign-off holds ``scan_en`` constant in both modes,
so it times no path from it. The layout times ``scan_en`` as an input of
300 ps maximum and 0 minimum at the functional period, and repairs its
paths to that budget. The chip's test logic must therefore drive
``scan_en`` like an input of that budget, changing it no earlier than the
mean clock arrival and settled within 300 ps after it.

In functional mode ``scan_en`` is held at 0 and ``scan_in`` may take any
value (Gwalior-RFD Interface Specification, section 3). ``scan_in`` and
``scan_out`` are then false paths (``constraints/rfd_top.func.sdc``),
because scan data reaches only the SI pins of scan flops, which take D
while ``scan_en`` is low. Every functional run of the testbench drives
random data on ``scan_in`` and checks the outputs against the reference
model.

8 Layers
========

The two levels share the metal stack as the table below gives.

.. table:: Layer ownership

   =========== =============================================== ===========================
   Level       Signals                                         Supplies
   =========== =============================================== ===========================
   Partition   M1 to M5, pins on M4 at the spine-facing edge   M1 and M2 rails, M5 straps
   Top         M1 to M7, over a partition M6 and M7 only       M1, M2, M5 to M9
   Chip        none over the block                             M9 bumps
   =========== =============================================== ===========================

The partition's abstract blocks M1 to M5 over its whole outline, so the
top's router crosses a partition on M6 and M7 only. In the final DEF of the
top, signal wires over the partitions come to 1,660 um on M6 and 49 um on
M7, and none lie on M1 to M5. The top's DEF itself holds placement
blockages only, in the two channels between the partitions, so every
routing blockage over a partition comes from its abstract. The pins of a
partition face the spine, on the east edge of ``u_decode0`` and
``u_decode1`` and the west edge of ``u_decode2`` and ``u_decode3``, and lie
on M4 from 17.2 to 97.9 um above its south edge.

M8 and M9 carry the block's power mesh over the whole die, so the chip
must route no signal over the block on M8 or M9, and its power grid meets
the block at the bumps of section 6.1.

9 Known Misses
==============

Both levels and the 1.1 top give SIGNOFF PASS. The table below lists
what stays open.

.. table:: Open items

   ======================== =====================================================================
   Item                     State
   ======================== =====================================================================
   Partition port budgets   the ``ret_valid`` budget and the missing OCV of the output budgets
                            misstate the layout and stand as a pending row of the project's own
                            comparison (Gwalior-RFD Partition Port Budgets, section 2)
   Clock at the partitions  the top's clock reaches the partition clock pins 8 to 11 ps later
                            than the project's target at SS (Gwalior-RFD Partition Port
                            Budgets, section 3.1)
   ======================== =====================================================================

In release 1.1 hold at FF keeps +5.3 ps at the MC request inputs and
setup at SS +15.6 ps on the same inputs. Release 1.0 kept +5.7 ps and
+10.3 ps, the latter on the reset feedthrough to ``mc_req_ready``. The DRC
deck of each sign-off runs on a sample of windows, 207 of the top's 1,035
and 36 of the partition's 143, and four more draws of each were run
(Gwalior-RFD Design Review, section 2.3), so neither stream has been
checked whole. Power is
reported at TT only, and every power and IR-drop figure rests on SRAM
models that are typical-only.
