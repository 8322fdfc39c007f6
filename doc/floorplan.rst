.. ===========================================================================
.. floorplan.rst : outline and macro placement of the decode partition
.. ===========================================================================

=====================================
Gwalior-RFD Decode Partition Floorplan
=====================================

1 Outline
=========

The partition ``rfd_decode`` is a rectangle of 115.344 x 105.840 um (2136
sites by 392 rows). Its area is set from the first synthesis at 52%
utilization, with scan and macros included.

The table below gives the terms of that sum.

.. table:: Area at first synthesis

   ========================================= ============
   Term                                      Area (um2)
   ========================================= ============
   Standard cells, 9,703 cells               1,721
   Scan flops in place of 3,594 plain flops  +262
   Two ``fakeram_256x128`` (16.72 x 84.0)    2,809
   One ``fakeram7_64x256`` (33.25 x 46.8)    1,556
   Total                                     6,348
   Core at 52%                               12,208
   ========================================= ============

The height is fixed first, by the routing channel described in section 2,
and the width then follows from the core area.

2 Macro Placement
=================

The pins of every macro lie on its west edge, so a macro is placed R0
(pins west) or MY (pins east) and never rotated. A macro blocks M1 to M4,
and M5, the partition's only other layer, runs north and south. No signal
can therefore cross a macro from east to west.

The two reconstruction banks stand at the far (west) edge as a facing pair,
flush with the south edge. Bank 0 is placed MY at the west edge and bank 1
is placed R0 20 um further east, so the pins of both face the lanes, which
lie between them. Neither bank's pins face the back of another macro.

The segment queue stands flush with the north edge, 16.65 um from the pin
edge, placed MY, so its pins face the input register and the bypass
multiplexer in the column along the pin edge. Its back faces the back of
bank 1 across a 12 um strip. That strip is narrower than 14 um, so it
carries a placement blockage and serves as a routing channel.

The table below gives the places as lower-left corners.

.. table:: Macro places

   ===================== ============= ========== =========== ============
   Macro                 Instance      x (um)     y (um)      Orientation
   ===================== ============= ========== =========== ============
   Reconstruction bank 0 ``u_recon``   0.000      0.000       MY
   Reconstruction bank 1 ``u_recon``   36.720     0.000       R0
   Segment queue         ``u_queue``   65.448     59.040      MY
   ===================== ============= ========== =========== ============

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
105.84 um only. A taller partition of 135 um would raise the 2:1 die by 74
um and widen the spine by about 150 um for no gain.

The queue was first placed R0, with its pins facing west across a 14 um
strip towards bank 1. Its read pins then faced the back of bank 1, and
global routing overflowed in that strip. The MY placement of section 2 ends
that, and its read path to the lanes leads south of the queue and north
through the 12 um channel.

5 Pins
======

All signal pins are on M4 on the east edge, which faces the spine at R0.
Pins are three tracks (0.144 um) apart, in bus order with bit 0 lowest.
The dispatch pins are centred on the upper half, the return pins on the
lower half, and the clock, reset and scan pins lie at the middle. The M5
straps are the supply pins.

6 Power and Taps
================

M1 and M2 carry followpin rails at 0.54 um pitch. M5 straps, 0.12 um wide
at 5.4 um pitch from an offset of 1.0 um, cover the whole partition and
reach the macros' M4 supply pins by vias. The offset keeps every strap off
the macro edges. Taps stand at most 25 um apart in every row, and rows in a
blocked strip hold none.
