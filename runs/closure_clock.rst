.. ===========================================================================
.. closure_clock.rst : clock insertion and hold buffering at both levels
.. ===========================================================================

=============================================
Clock Insertion and Hold Buffering, Closure
=============================================

1 Failure
=========

The first full pass met hold only by padding. At SS the partition's
registers sat 372 ps behind its clock pin on an 11-level tree, and the
top's registers 580 ps behind its clock port on a 14-level tree, since the
top balances its registers to the partitions. With 5% OCV on every clock
path, a hop between two registers that share little of such a tree needs
tens of picoseconds of hold padding at FF. Hold repair put 4,093 buffers
into the partition and 11,302 into the top, 6,519 of them on scan hops.
The port paths, whose budgets count from a reference register that the
layout timer derates against the capture register, paid the same OCV
twice. At the top this left the MC request capture inputs 6.5 ps short of
setup at SS behind eight hold buffers each (runs/signoff_rfd_top.txt of
that pass).

2 Causes
========

The partition has 22 clock gates of 126 to 240 registers each, which
together clock 3,900 of its 4,377 registers. Each gate was kept whole, so
each needed a subtree across its lane, and the tree builder padded the
free branches to match. The register paths through a gate were 10 or 11
stages of about 30 ps at SS, with stages of fanout 1 and 2 inserted only
to balance.

The scan chains were stitched by location after global placement, before
the tree existed. Consecutive flops of a chain often hung on different
leaves, with 2,568 leaf changes along the partition's three chains and
6,900 along the top's eight, and every such hop runs straight from QN to
SI.

3 Fixes
=======

Each fix is in the flow and applies to both levels.

- The tree is built with the clock gates copied next to their register
  groups (flow/cts.tcl). This took the partition from 11 to 8 levels and
  472 to 248 clock buffers, and the top from 14 to 11 levels and 739 to
  352.
- Right after the tree, each scan chain keeps its flops and its ends and
  is reordered so that the flops of one leaf follow each other. Leaf
  changes fell from 2,568 to 379 in the partition and from 6,843 to 1,114
  at the top.
- In the partition, hold repair may use the RVT delay cells HB1 to HB4,
  which the platform's bar on ``*xp*`` names had excluded. One stands for
  two to four buffers. The top uses buffers alone: a delay cell takes about
  three times its FF delay at SS, a buffer about twice, and two delay cells
  on an MC request input cost it its setup at SS (section 5).
- The SRAM clock pins stay off the tree and are hung on a free-running
  buffer at their pin face, as before.

The insertion targets that follow from this are given in the partition
budget document, section 3.

4 Results
=========

The tables below come from ``make clock-table``, which reads each level's
final database in one session a corner (runs/clock_hold_before.txt for the
partition of commit 5f3728f and the top of commit 7991939,
runs/clock_hold_after.txt for the final 1.0 layouts, partition routed with
the flow of cfcfc20 and rebuilt byte-identical since, top routed with the
flow of commit 3498de1; the file was made again from a rebuild of that top
and came out the same). Insertion is the clock arrival at the register
clock pins, SRAMs and partitions left out.

.. table:: Register insertion, ps

   ========== ======== ============================ ============================
   Level      Corner   Before (min, mean, max)      After (min, mean, max)
   ========== ======== ============================ ============================
   rfd_decode SS       359.2, 371.7, 398.0          309.5, 325.8, 347.2
   rfd_decode FF       191.9, 202.9, 224.9          167.0, 178.9, 197.4
   rfd_top    SS       557.1, 579.9, 602.0          493.8, 507.8, 527.3
   rfd_top    FF       317.5, 328.1, 339.2          281.2, 291.3, 301.8
   ========== ======== ============================ ============================

A hold buffer is a cell that hold repair or the flow's own padding put in.
Its class is found by following its chain back to its source and forward
to its loads: a port input if an input port feeds it, an SRAM or partition
input if it serves such a pin, an output port if it drives one, a scan hop
if it serves only SI pins, and other for the rest.

.. table:: Hold buffers by class

   =============== ============ ============ ============ ============
   Class           rfd_decode   rfd_decode   rfd_top      rfd_top
                   before       after        before       after
   =============== ============ ============ ============ ============
   port input      1,484        467          1,975        2,123
   SRAM input      49           817          324          125
   partition input 0            0            0            0
   output port     41           65           132          51
   scan hop        2,113        166          6,519        597
   other           406          243          2,352        1,802
   total           4,093        1,758        11,302       4,698
   cells           17,696       15,710       64,655       57,722
   =============== ============ ============ ============ ============

The cell counts leave out fill and tap cells. At the top the port inputs
carry about as many buffers as before, since the top no longer uses delay
cells, and the scan hops, which carried most of the top's padding, now
carry 597. The partition's SRAM inputs
now carry 817 hold cells against 49: the SRAM clock buffers hang on a
register leaf's parent net and no longer come early off a clock gate's
branch, so each macro input takes about one and a half delay cells for its
50 ps hold time. This is the one class that grew, and it is left as it is
because the partition meets setup with 14.3 ps to spare.

5 MC Request Port
=================

The capture registers of ``mc_req_data`` take their input delay from the
reference register of the port budgets. The layout timer derates that
register's clock late for setup and the capture register's early, with no
clock reconvergence credit between them, so the lower the insertion, the
less both setup and hold lose. The table below gives the worst paths into
``u_req_fe.capture_data`` as sign-off reads them.

.. table:: MC request capture, sign-off slack, ps

   ============================== ============== ===============================
   Check                          Before         After
   ============================== ============== ===============================
   setup at SS (worst bit)        -6.5           +17.1
   hold at FF (worst bit)         +10.5          +2.3
   cells behind each input        8 buffers      port buffer, 2 to 3 delay cells
   ============================== ============== ===============================

The before figures are those of the whole sign-off of commit 7991939. The
after figures are the sign-off timing of the top routed at commit 0b691c4
before its ECO stage (the ECO stage changes no cell on these paths); the
whole run of the final top is in runs/signoff_rfd_top.txt.

6 Not Checked
=============

The insertion and hold figures are from the flow's own extraction, not
from sign-off's. The hold buffer classes follow names that the flow gives
to the cells it adds, so a hold fix made by resizing a logic cell is not
counted.
