.. ===========================================================================
.. floorplan.rst : outlines and macro placement of both levels
.. ===========================================================================

=====================================
Gwalior-RFD Floorplan
=====================================

1 Decode Partition Outline
==========================

The partition ``rfd_decode`` is a rectangle of 122.958 x 105.840 um (2277
sites by 392 rows) at LANES = 5. Its area is set from synthesis at 52%
utilization, with scan and macros included.

The table below gives the terms of that sum.

.. table:: Partition area at synthesis, LANES = 5

   ========================================= ============
   Term                                      Area (um2)
   ========================================= ============
   Standard cells, 11,723 cells              2,083
   Scan flops in place of 4,377 plain flops  +319
   Two ``fakeram_256x128`` (16.72 x 84.0)    2,809
   One ``fakeram7_64x256`` (33.25 x 46.8)    1,556
   Total                                     6,767
   Core at 52%                               13,014
   ========================================= ============

The height is fixed first, by the routing channel described in section 3,
and the width then follows from the core area. The floorplan step sums the
netlist's areas again, with every flop taken as its scan twin, and stops
when the starting utilization is more than two points off 52%. The outline
is fixed at RTL freeze.

2 Partition Macro Placement
===========================

The pins of every macro lie on its west edge, so a macro is placed R0
(pins west) or MY (pins east) and never rotated. A macro blocks M1 to M4,
and M5, the partition's only other layer, runs north and south. No signal
can therefore cross a macro from east to west.

The two reconstruction banks stand at the far (west) edge as a facing pair,
flush with the south edge. Bank 0 is placed MY at the west edge and bank 1
is placed R0 27.6 um further east, so the pins of both face the lanes, which
lie between them. The gap grew from 20 um with the width added for the
fifth lane.

The segment queue stands flush with the north edge, 16.65 um from the pin
edge, placed MY, so its pins face the input register and the bypass
multiplexer in the column along the pin edge. Its back faces the back of
bank 1 across a 12 um strip. That strip is narrower than 14 um, so it
carries a placement blockage, holds no rows and serves as a routing channel.

The table below gives the places as lower-left corners.

.. table:: Partition macro places

   ===================== ============= ========== =========== ============
   Macro                 Instance      x (um)     y (um)      Orientation
   ===================== ============= ========== =========== ============
   Reconstruction bank 0 ``u_recon``   0.000      0.000       MY
   Reconstruction bank 1 ``u_recon``   44.334     0.000       R0
   Segment queue         ``u_queue``   73.062     59.040      MY
   ===================== ============= ========== =========== ============

The return register is fenced into a strip 12 um wide along the lower half
of the pin edge. Without the fence the placer draws it to the banks, and
its outputs then cross the partition inside their 375 ps.

3 Routing Channel over the Banks
================================

The lanes lie west of bank 1, and the queue and the return register lie
east of it. The feed bus from the queue to the lanes (231 bits and about
15 control signals) and the return data from the banks to the return
register (128 bits, and up to 128 more of bypassed words) must pass the
bank's north end, about 500 signals at most.

M2 gives about 22 tracks per um once the followpin rails are taken out, and
M4 about 21, so a strip carries about 43 horizontal tracks per um. At 50%
use, 500 signals need 23 um. The height is therefore 84 um of bank plus
21.84 um of channel, 392 rows in all.

4 Review Case
=============

A partition of 98 um cannot stack two 84 um banks, and with both banks in
the same orientation the outer bank's pins would face the inner bank's
back. The review suggested an outline of about 106 x 135 um with a 22 um
strip past the inner bank.

The banks are placed as a facing pair instead, so both face the lanes and
only one east-west crossing remains, north of bank 1. Its 21.84 um channel
is the 22 um strip of the suggestion, and the height grows from 98 to
105.84 um only. A taller partition of 135 um would raise the 2:1 die by 58
um and widen it by 117 um for no gain.

The queue was first placed R0, with its pins facing west across a 14 um
strip towards bank 1. Its read pins then faced the back of bank 1, and
global routing overflowed in that strip. The MY placement of section 2 ends
that, and its read path to the lanes leads south of the queue and north
through the 12 um channel.

5 Partition Pins
================

All signal pins are on M4 on the east edge, which faces the spine at R0.
Pins are three tracks (0.144 um) apart, in bus order with bit 0 lowest.
The dispatch pins are centred on the upper half, the return pins on the
lower half, and the clock, reset and scan pins lie at the middle. The M5
straps are the supply pins.

6 Partition Power and Taps
==========================

M1 and M2 carry followpin rails at 0.54 um pitch. M5 straps, 0.12 um wide
at 5.4 um pitch from an offset of 1.0 um, cover the whole partition and
reach the macros' M4 supply pins by vias. The offset keeps every strap off
the macro edges. Taps stand at most 25 um apart in every row. Rows are cut
out of every blocked strip, so no row there goes without a tap.

A rail between two straps is fed from both of them, and no point on it
lies more than 2.7 um from a strap. A rail that stops at a macro halo is fed from one end
only, and the straps over a macro reach only the macro's own pins. Where
the nearest strap of either net lies more than half a pitch (2.7 um) from
such a rail end, a pair of straps is added one site inside the row end.
No rail end beside a macro then drops more than the middle of a span. The
pairs are full-height straps like the others, so they are supply pins too.

The table below gives the row ends that receive a pair, with the distance
from the row end to the farther of the two nearest straps.

.. table:: Straps added at rail ends beside the macros

   ====================== ============= ============== =====================
   Macro side             Row end (um)  Distance (um)  Pair centres (um)
   ====================== ============= ============== =====================
   Bank 0, east (pins)    17.766        5.03           17.880 and 18.072
   Bank 1, west (pins)    43.308        4.51           43.002 and 43.194
   Bank 1, east           62.100        3.89           62.214 and 62.406
   ====================== ============= ============== =====================

The other row ends beside the queue are within reach, at 0.84 um (the
channel, west) and 1.84 um (east). Every net then has 26 strap pins on M5.
The rail ends at the east edge lie 3.0 and 3.2 um from the last straps and
get no pair, which keeps via stacks out of the M4 pin rows there.

7 Die
=====

The die of ``rfd_top`` is 447.12 x 223.56 um (8280 sites by 828 rows), a
2:1 rectangle with its long edges north and south. Its height is that of
two partitions and the channel between them, 2 x 105.84 + 11.88 um, and
the width follows from the aspect ratio.

The spine's own need is smaller than the width that the die leaves it. The
table below gives the spine's area from synthesis at LANES = 5,
with the partitions as black boxes.

.. table:: Spine area at synthesis

   ========================================== ============
   Term                                       Area (um2)
   ========================================== ============
   Standard cells, 39,765 cells               6,602
   Scan flops in place of 12,873 plain flops  +938
   Four ``fakeram_256x128`` (16.72 x 84.0)    5,618
   Total                                      13,158
   Spine, 201.204 x 223.56                    44,981
   ========================================== ============

At 50% the spine would need 118 um of width. The 2:1 die gives it 201.2 um
(447.12 - 2 x 122.958), so it starts at 29% with macros, and its cells take
19% of the free area. The extra width serves the crossing buses (1,024
dispatch and 512 return bits), the hold repair at the 552 staging macro
inputs, and the fences of section 9. With the partitions counted whole the
die starts at 65.2%.

The channel between the two partitions on each side is 11.856 um, under
the 12 um limit. It was planned at 11.88 um (44 rows); the north partitions
then moved down by 24 nm, because at their first place no M4 pin of theirs
or of the staging SRAMs lay on a routing track. It carries a placement blockage and no rows, and
the configuration and scan pins at its west end. A taller channel would
raise the die without use, and a lower one would not hold those pins.

8 Top Macro Placement
=====================

Each partition's pin edge faces the spine. ``u_decode0`` and ``u_decode1``
stand R0 on the west side, ``u_decode2`` and ``u_decode3`` MY on the east
side, all flush with the die edges. The dispatch pins therefore lie at the
upper half and the return pins at the lower half of every pin edge.

The staging macros stand at the north end of the spine in two facing
pairs, one pair a bank. In each pair the ``u_lo`` macro is placed MY and
the ``u_hi`` macro R0, so both face a logic column of 24 um between them.
A strip of 15.36 um above them holds the fabric port registers, and the
pairs stand 28.8 um from the partitions and from each other, so no strip
beside a staging macro is narrower than 14 um. The dispatcher, the request
front end and the assembler lie below them, the assembler and the request
capture at the south end above the MC pins.

The table below gives the places as lower-left corners.

.. table:: Top macro places

   ======================== ==================================== ========== ========== ============
   Role                     Instance                             x (um)     y (um)     Orientation
   ======================== ==================================== ========== ========== ============
   Partition, north-west    ``u_decode0``                        0.000      117.696    R0
   Partition, south-west    ``u_decode1``                        0.000      0.000      R0
   Partition, north-east    ``u_decode2``                        324.162    117.696    MY
   Partition, south-east    ``u_decode3``                        324.162    0.000      MY
   Staging bank 0, low      ``u_stage.g_bank[0].u_lo.u_macro``   151.740    124.224    MY
   Staging bank 0, high     ``u_stage.g_bank[0].u_hi.u_macro``   192.456    124.224    R0
   Staging bank 1, low      ``u_stage.g_bank[1].u_lo.u_macro``   237.944    124.224    MY
   Staging bank 1, high     ``u_stage.g_bank[1].u_hi.u_macro``   278.660    124.224    R0
   ======================== ==================================== ========== ========== ============

The floorplan step stops when the partition's abstract has another size
than the 122.958 x 105.84 um from which these places were derived.

9 Register Fences
=================

Every register that meets a port or a partition pin is fenced beside it.
A fence keeps its registers inside and lets other cells in. The table
below lists them.

.. table:: Register fences of the top

   ============================== ================================================ ================================
   Fence                          Registers                                        Place
   ============================== ================================================ ================================
   Dispatch crossing, each side   ``g_spine[p].u_dsp_spine``, ``dispatch_credit``  14 um beside the upper pin half
   Return crossing, each side     ``g_spine[p].u_ret_spine``, ``edge_ret_credit``  14 um beside the lower pin half
   MC request                     ``u_req_fe.capture_*``, ``block_south``          6 um above the south pins
   MC response                    ``u_assemble.out_data``, ``out_valid``           8 um above the south pins
   Fabric response                ``u_stage.response_*``, ``block_north``          8 um below the north pins
   Fabric request                 ``u_stage.fab_req_*``, ``request_valid``         9.56 um below the north pins
   Configuration                  ``u_cfg_dec`` port registers, ``block_west``     spine edge at the channel mouth
   ============================== ================================================ ================================

10 Top Pins
===========

Pins on the north and south edges are on M3, four tracks (0.144 um) apart,
and pins on the west edge are on M4, two tracks (0.096 um) apart. Buses run
in bit order from west to east or from south to north.

The table below gives each group's place.

.. table:: Top pin groups

   ============== ====== ====== =========== ======================================================
   Edge           Layer  Pitch  Centre (um) Ports, in order
   ============== ====== ====== =========== ======================================================
   North          M3     0.144  223.56      ``fab_rsp_valid``, ``fab_rsp_ready``, ``fab_rsp_tag``, ``fab_rsp_data``
   North          M3     0.144  196.00      ``fab_req_tag``, ``fab_req_addr``, ``fab_req_ready``, ``fab_req_valid``
   South          M3     0.144  223.56      ``mc_rsp_valid``, ``mc_rsp_ready``, ``mc_rsp_last``, ``mc_rsp_tag``, ``mc_rsp_data``
   South          M3     0.144  190.00      ``mc_req_data``, ``mc_req_valid``, ``mc_req_ready``, ``rst_n``
   South          M3     0.144  250.00      ``clk``
   West           M4     0.096  111.78      ``cfg_in_*``, ``cfg_out_*``, ``scan_en``, ``scan_in``, ``scan_out``
   ============== ====== ====== =========== ======================================================

The rst_n pin stands beside ``mc_req_ready``, because rst_n reaches every
ready and valid output through one gate and the MC request outputs have
only 99 ps after the reset's 200 ps budget. The north ready and valid pins
stand straight above it, about 224 um away, within the 289 ps that the
north outputs leave. From release 1.1 rst_n reaches only the reset
pipeline's first register beside the pin, and the pins stay where they
are. The 109 west pins take 10.46 um of the 11.88 um channel.

11 Top Power
============

The spine has M1 and M2 followpin rails and M5 straps like the partition.
The partitions block M1 to M5, so the spine's straps stop at their edges,
while over the staging macros they reach the M4 supply pins by vias. The
straps above M5 cover the whole die, as the table below gives.

.. table:: Top straps above M5

   ====== =========== ============= =========== ============ ===============================
   Layer  Width (um)  Spacing (um)  Pitch (um)  Offset (um)  Vias to the layer below
   ====== =========== ============= =========== ============ ===============================
   M6     0.288       0.096         10.8        2.0          onto the partitions' M5 pins too
   M7     0.544       0.128         10.8        2.0          cut pitch 0.078 um
   M8     1.6         1.0           20.0        1.0          default
   M9     1.6         1.0           6.0         1.0          cut pitch 0.114 um
   ====== =========== ============= =========== ============ ===============================

The cut pitches keep the via spacing of the design rules. Two or three M9
straps of a rail lie under each 16 um pad of its bump column, at 40 um
pitch. The bumps are given to sign-off as source points 2 um apart on each
of those straps, over the pad's footprint.

Sign-off's drop analysis draws each partition's current at the middles of
its M5 supply pins, one row of points across the partition. Two strap
pairs therefore run across each partition's middle, as the table below
gives, each with its VSS strap just below the middle and its VDD strap
above it. The M6 pair takes the current from the M5 pins, and the M8 pair
takes it up through every M7 crossing, where M7 alone had run 5 to 8 um to
the next M8 strap. The M8 offset of 1.0 um keeps every regular M8 pair at
least 1 um from the middle pairs of both partition rows, as the spacing
rule for wide M8 requires.

.. table:: Strap pairs across each partition's middle (y 52.92 and 170.616 um)

   ====== =========== =============
   Layer  Width (um)  Spacing (um)
   ====== =========== =============
   M6     0.288       0.096
   M8     1.6         1.0
   ====== =========== =============

12 Top Scan
===========

The top's 12,873 flops are swapped to ``SDFH`` after the floorplan and
stitched by location after global placement into eight chains, from
``scan_in[12]`` to ``scan_in[19]`` and out on the same index of
``scan_out``. Each chain holds 1,603 to 1,610 flops. The partitions' chains
are wired in the RTL, chain j of ``u_decode<i>`` on ``scan_in[3i+j]`` and
``scan_out[3i+j]``. ``scan_en`` reaches every scan flop and clock gate
through a buffer tree in which no net drives more than 100 loads.
