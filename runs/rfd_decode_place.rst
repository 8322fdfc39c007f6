.. ===========================================================================
.. rfd_decode_place.rst : placement runs of the decode partition
.. ===========================================================================

==================================
Decode Partition Placement Runs
==================================

1 Queue Facing the Banks
========================

In the first placement the segment queue stood R0, flush north, with its
pins facing west across a 14 um strip towards the back of reconstruction
bank 1. Timing closed, but a first global route of the placement showed
congestion in that strip:

::

   [WARNING GRT-9012] 10% of the die asks for more than detailed routing can
   fill, up to 249% near (67.3, 62.7) um. With 5204 tracks over 115% ...

The point lies at the lower end of the queue's pin edge, where its read
data pins face bank 1. The strip carried the write data up to the queue's
pins and the read data up to the channel north of bank 1, about 490
signals through 14 um.

2 Fix
=====

The queue was placed MY, so that its pins face the input register column
along the pin edge. Write data then reach the queue directly, and only the
feed bus to the lanes passes south of the queue and north through a 12 um
strip between the backs of the queue and bank 1, which carries a placement
blockage.

The table below compares the two runs, both with the same netlist.

.. table:: Before and after

   ============================= ============== ==============
   Figure                        Queue R0       Queue MY
   ============================= ============== ==============
   Setup WNS, placed (ps)        +121.4         +95.2
   Setup TNS (ps)                0              0
   Hold WNS, ideal clocks (ps)   -2.9           -5.9
   Global route overflow         10% of die     none
   Wire length, HPWL (um)        135,344        112,360
   Design area (um2)             6,515          6,483
   ============================= ============== ==============

The worst setup path now runs from ``ret_credit`` (562 ps budget) through
the credit counter to ``u_return.credit[3]``, with 95 ps to spare.

3 Not Checked
=============

Slack is that of ideal clocks and placement estimates at the slow corner.
No clock tree is built yet, so hold is not meaningful, and no detailed
route or DRC has run.
