.. ===========================================================================
.. rfd_decode_lanes5.rst : partition placement runs at LANES = 5
.. ===========================================================================

==========================================
Decode Partition Placement at LANES = 5
==========================================

1 New Outline
=============

With LANES = 5 the partition synthesizes to 11,723 cells and 4,377
registers. At 52% with scan and macros the core grows to 122.958 x 105.84
um, and the 7.6 um of extra width went to the lane gap between the banks.
The first placement (run 3) missed setup at one return output:

::

   ret_data[99] (output)                 347.40  383.84  -36.44 (VIOLATED)
   u_return.ret_data[99]$_DFF_P_/QN      320.00  376.94  -56.94 (VIOLATED)

2 Cause and Fix
===============

Global placement had put the return register at x = 41 um, beside the
read pins of bank 1, 81 um from its output pins. Its clock-to-output then
ate the 375 ps of the partition's side, and the same flop's scan hop to
a lane flop doubled the load. The annealing step ran after the last
repair, so that net was never buffered again.

The return register was fenced into a 12 um strip along the lower half of
the pin edge, where the floorplan puts it, and the annealing step now runs
ahead of the repairs (run 4). The bank reads cross the partition to it in
one cycle with 60 ps or more to spare.

The early sign-off run then failed its tap rule on the global placement.
Rows in the 12 um blocked strip between the queue and bank 1 had lost
their taps, and cells of the unlegalized placement lay on them:

::

   fail tapped_rows: 3.0596 % (at most 2), of the rows lie over 30 um from a tap
   fail taps: 23 cells lie over 30 um from a tap

The floorplan now cuts the rows out of every blocked strip instead of
deleting their taps (run 5). Run 6 has the clock port driven and the
macros' hold checks derated up by 10% (section 4).

3 Results
=========

The table below compares the runs on the same netlist.

.. table:: Before and after

   ============================= ========= ========= ========= =========
   Figure                        Run 3     Run 4     Run 5     Run 6
   ============================= ========= ========= ========= =========
   Setup WNS, placed (ps)        -36.4     +85.8     +59.6     +62.0
   Setup TNS (ps)                -36.4     0         0         0
   Hold WNS, ideal clocks (ps)   -5.9      -5.9      -5.9      -5.9
   Global route overflow         none      none      none      none
   Design area (um2)             6,952     6,940     6,935     6,941
   Placed cells, taps aside                                     13,082
   ============================= ========= ========= ========= =========

The worst setup path of run 6 runs from ``ret_credit`` through the credit
counter to ``u_return.credit[3]``, with 62 ps to spare. Stages take 1 to
12 s each, 30 s from floorplan to placement, and each corner's view 2 to
3 s.

4 Not Checked
=============

Slack is that of ideal clocks and placement estimates at the slow corner,
so hold is not meaningful yet. No clock tree, detailed route or DRC has
run. The early sign-off run passes placement, exceptions and constraints,
but its sdc check fails every port, because the partition's limits name no
port budget.
