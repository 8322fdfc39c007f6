.. ===========================================================================
.. rfd_decode_irdrop.rst : static IR drop of the routed decode partition
.. ===========================================================================

==========================================
Decode Partition Static IR Drop
==========================================

1 Failure
=========

The whole sign-off of the routed partition (route run 2) failed its static
drop on both rails, against the partition's share of 0.3%:

::

   fail drop/VDD: 0.44614 % (at most 0.3), 3.12 mV at sram_clock_2_buffer (42.12, 82.89)
   fail drop/VSS: 0.36871 % (at most 0.3), 2.58 mV at sram_clock_2_buffer (42.12, 83.16)

All pins over the limit (22 on VDD, 42 on VSS) lay at the row ends beside
reconstruction bank 1, at x 42 to 43 um on its west edge and 62 to 63 um
on its east edge. The worst was ``sram_clock_2_buffer``, the BUFx16f at
the bank's clock pin, which takes 20.7 uW.

2 Cause
=======

The rows beside bank 1 end at its halo, at 43.308 um on the west and
62.100 um on the east. The two straps over the bank reach only its M4
pins, so each of those rails was fed from one end only, by the nearest
strap on the row side, 4.5 and 3.9 um away. Elsewhere a rail is fed from
both ends and no point lies more than 2.7 um from a strap. The clock
buffer and its neighbours sat at the open end.

The buffer itself is not the cause. Its switching power is that of the
25 fF clock pin at 1.0667 GHz, which a smaller buffer would still draw,
and only 7.4 of its 20.7 uW are internal.

3 Fix
=====

The power grid step now adds a VSS and VDD strap pair one site inside each
row end beside a macro whose nearest strap of either net lies more than
half a pitch (2.7 um) away. That adds three pairs, at bank 0's east edge
and at both long edges of bank 1, and gives each net 26 supply pins on M5
in place of 23. Section 6 of the Gwalior-RFD Floorplan derives the rule.
The clock buffers keep their size and place.

4 Results
=========

The table below compares the two routed layouts. Drop, power, slack, area
and wire length are the whole sign-off run's, and the hold and tree
figures are the flow's.

.. table:: Before and after

   ===================================== ================= =================
   Figure                                Route run 2       Route run 3
   ===================================== ================= =================
   Drop on VDD (%)                       0.446             0.277
   Drop on VSS (%)                       0.369             0.281
   Worst point                           sram_clock_2      queue SRAM pin
   ``sram_clock_2_buffer``, VDD/VSS (mV) 3.12 / 2.58       0.96 / 0.85
   Pins over 2.1 mV, VDD/VSS             22 / 42           0 / 0
   Supply pins per net                   23                26
   Power (mW)                            32.70             33.04
   Setup WNS, sign-off (ps)              +12.2             +26.3
   Hold WNS, sign-off (ps)               +9.8              +5.3
   Placed cells                          17,232            18,940
   Cell area (um2)                       2,907             3,061
   Wire length (um)                      186,000           191,773
   Register latency, slow, placed (ps)   338.5 to 363.5    404.6 to 436.7
   Hold buffers, global route repair     594               1,566
   ===================================== ================= =================

The worst point is now the queue SRAM's own supply pin, at 1.94 mV on VDD
and 1.97 mV on VSS (89.7, 82.1 um), as before the fix. It lies 7% under
the limit. The worst standard cell is ``sram_clock_0_buffer`` at 1.46 mV
on VDD, beside the queue.

5 Side Effects
==============

The new straps moved the placement, and the clock tree came out one level
deeper. Bank 1 was then hung on the output of an upper tree buffer
(``clkbuf_2_0_0_clk``, 2.7 um from its clock pin), which clocks it 224 ps
ahead of the mean register at the slow corner. Its read data into the return register then
needed hold buffers. The tree stage stopped at its buffer limit (3,098,
RSZ-0508), and global routing added the rest. A trial with the previous
tree script gave the same tree, so the change comes from the placement
alone. The tree stage of run 3 also padded 401 register inputs for hold.
Slow setup and fast hold still passed on extracted wires, with the sign-off
checks slack and clocks.

6 Failed or Not Checked
=======================

The whole run failed one item, which stands in the pending list:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: dsp_valid

No layout stage buffers the input ports. In run 2 timing repair had put a
buffer on ``dsp_valid`` by chance, and in run 3 it drives an AND2 and an
OR2 directly.

Current density was not judged, and the top level has not been laid out
again with the new partition views, which carry three more supply pins per
net.
