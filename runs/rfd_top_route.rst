.. ===========================================================================
.. rfd_top_route.rst : clock tree and routing runs of the top level
.. ===========================================================================

=====================================
Top Level Clock Tree and Routing
=====================================

1 Clock Tree
============

The top has one tree for its 12,873 registers and the clock pins of the
four partitions. Each partition's Liberty view carries its internal
insertion delay, and the tree builder balances the top's registers against
it, so the registers sit that far behind the partitions' clock pins. The
four staging SRAMs are taken off the net before the tree and hung on the
register tree after it, as in the partition.

The table below gives the routed tree of the last run, extracted, one
corner a session. A partition's internal arrival is its pin arrival plus
the rising ``max_clock_tree_path`` of its view.

.. table:: Routed clock tree

   ==================================== ============ ============ ============
   Figure                               Slow         Fast         Typical
   ==================================== ============ ============ ============
   Register latency, mean (ps)          579.9        328.1        419.9
   Register latency, range (ps)         557 to 602   318 to 339   406 to 435
   Partition clock pins (ps)            156 to 164   about 100    118 to 124
   Partition insertion, view (ps)       431 to 445   247 to 252   313 to 319
   Partition registers, estimate (ps)   587 to 609   347 to 352   431 to 443
   Clock-pin slew, max (ps)             63.4         35.7         43.3
   ==================================== ============ ============ ============

Every register lies within 23 ps of the mean at every corner, inside the
30 ps of the clocks check, and the ``mc_req_ready`` registers needed no
early branch. The partitions' registers lie 10 to 25 ps after the top's
mean. Their views were rewritten between runs 3 and 4 with a deeper tree
(431 ps of insertion at the slow corner in place of 349), and the top's
mean moved from 539 to 580 ps with it.

2 Pin Access
============

The first detailed route stopped before its first iteration. The router
found no access point on 1,862 macro pins, every pin of the two north
partitions and of the four staging SRAMs. All of them are on M4, whose
tracks lie at 0.012 um plus multiples of 0.048 um. The north partitions
stood at y = 117.72 um and the SRAMs at 124.2 um, both an odd number of
half tracks, so each pin fell midway between two tracks. The south
partitions at y = 0 were clean.

The north partitions now stand at 117.696 um and the SRAMs at 124.224 um.
The channel between the partitions narrows from 11.88 to 11.856 um, which
still holds the 109 west pins, and the floorplan check passes.

3 Port Buffers
==============

The sign-off run of route 2 failed its port-buffer check on nine ports
whose nets met logic directly (``rst_n`` through one AND gate to
``mc_req_ready``, and the fabric ready and valid pins). Each such port now
gets a buffer of its own after placement and after each later repair, and
the buffer is kept from the repairs. Placement added ten and the tree
stage one more (``rst_n``, whose cone the repair had rebuilt).

4 Routing
=========

Global routing had no overflow in any run. Detailed routing reached 0
violations in routes 2 and 3. Signals use M2 to M7, and only M6 and M7
cross the partitions. Fill and the supply check pass, and the wiring check
finds no fault.

The table below follows the runs of the top through the layout, on the
layout's own timer at the slow corner.

.. table:: Runs

   =========================== ========= ========= ========= ========== ======== ==========
   Run                         WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC      Area (um2)
   =========================== ========= ========= ========= ========== ======== ==========
   Tree 1                      -62.1     -487      -52.9     --         --       --
   Tree 2, hold pads           -47.8     -246      -50.0     --         --       66,496
   Route 1, global             -44.6     -176      -54.8     none       stopped  --
   Tree 3, macros on tracks    -59.9     -296      -51.0     --         --       66,722
   Route 2, extracted          -31.3     -122      -47.2     none       0        --
   Tree 4, port buffers        -101.6    -1,522    -25.8     --         --       66,541
   Route 3, extracted          -82.8     -488      -26.2     none       0        --
   =========================== ========= ========= ========= ========== ======== ==========

5 Timing Against Sign-off
=========================

Almost every miss of the layout's timer lies on the port-to-port paths from
``rst_n`` to ``mc_req_ready[3:0]``. Their budgets count from one reference
register, whose clock the layout's timer takes late at launch and early at
capture. At 580 ps of insertion that costs about 80 ps at the slow corner,
and no gate delay meets setup and hold together. Sign-off passes the same
paths, with 34 to 48 ps of setup slack at the typical and fast corners.

Sign-off's slow corner misses setup by 6.5 ps on the MC request capture
registers (``u_req_fe.capture_data``), with 0.61 ns of input budget:

::

   mc_req_data[1] (in)                 1.2465
   hold25831/Y (BUFx2_ASAP7_75t_L)     1.4398   data arrival time
   capture_data[1]/CLK                 1.4730
   library setup time                 -0.0117   1.4333 data required time
                                      -0.0065   slack (VIOLATED)

Each of these inputs carries eight hold buffers, about 190 ps at the slow
corner, for hold at the fast corner, where the same registers keep 10.5 ps.
The window between the two checks is that narrow because the reference
register sits 100 ps after the capture register at the slow corner, half on
the tree and half on the 5% derates.

6 Sign-off
==========

The whole sign-off of route 3 ended FAIL, with 25 checks passed. The table
below lists its main figures.

.. table:: Sign-off figures of route 3

   ============================== ==================================
   Figure                         Value
   ============================== ==================================
   Setup slack, slow (ns)         -0.0065, 43 endpoints
   Hold slack (ns)                +0.0105
   Clock latency, slow (ns)       0.587
   Port skew, slow (ns)           0.0129 (at most 0.0469)
   Clock-pin slew, typical (ps)   41.5 (at most 60)
   IR drop, VDD and VSS (%)       1.55 and 1.22 (at most 1.7)
   Power (mW)                     57.1
   Router violations              0
   Wire length (um)               628,233
   ============================== ==================================

The failing checks are the setup miss of section 5, gatesim, drc, levels
and record, each with its cause in the pending list. The gatesim runs stop
on an invariant in the partition's RTL from a random start, and all eight
drc markers lie inside ``u_decode1`` at the pin face of its second
reconstruction bank. The first IR run, with five VSS rows, read 2.14% on
VSS at (170.2, 197.6) um, under the strap ends, and a sixth row of VSS
bumps over those ends brought it to 1.22%.

7 Not Checked
=============

Timing inside the partitions comes from their views, and flat timing of
the top was not run.
