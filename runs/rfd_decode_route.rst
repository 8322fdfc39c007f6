.. ===========================================================================
.. rfd_decode_route.rst : clock tree and routing runs of the decode partition
.. ===========================================================================

==========================================
Decode Partition Clock Tree and Routing
==========================================

1 Clock Tree
============

The first tree was built with a skew limit of 30 ps and left the tree
builder free to time the data paths. It reported a tree of 11 ps but kept
skew on purpose, and clocked the dispatch input register (``in_data``,
behind ``u_in_gate``) 83 ps after the mean arrival at the slow corner:

::

   [INFO CTS-0911] The tree is balanced: 58 ps are kept back for what cells,
   legalizing and routing may add to a tree with skew on purpose ...
   360.5  clock network delay (propagated)      reference register
   443.7  clock network delay (propagated)      in_data[228] capture

That register lies on a port path, where sign-off allows 30 ps, and the
input hold then needed six buffers on each of 257 dispatch bits. Hold
repair stopped at its buffer limit (RSZ-0508) with -0.6 ps left.

The SRAM clock pins are taken off the net before the tree and hung on the
register tree after it. Two faults of the first hook-up showed in the
latency reports. On a leaf net, the 25 fF clock pin slowed that leaf's
registers by 35 ps. The nearest leaf of the queue lay behind a clock gate,
and a buffer on the far side of the queue reached its pin only round the
macro, 100 ps later, because the macro blocks M1 to M4 and the queue stands
flush with the north edge.

2 Fix
=====

The tree is now built without timing (``-no_timing``), so no skew is spent
on purpose. Each SRAM gets a BUFx16f of its own at its pin face, fed from
the nearest buffer of the free-running clock on that side. The banks hang
beside register leaves. The queue has only clock gates on its pin side and
is fed from their net, about 30 ps ahead of the registers, which eases its
50 ps of hold. Wires are estimated before the constraints are read again,
so that the reference register of the port budgets is picked on them.

The table below compares the first tree with the final one, at the slow
corner on placement estimates.

.. table:: Clock tree before and after

   ================================== ============== ==============
   Figure                             First tree     Final tree
   ================================== ============== ==============
   Register latency, min to max (ps)  ~338 to 444    338.5 to 357.4
   Mean register latency (ps)         360            346.8
   Input register after the mean (ps) +83            +11
   Hold WNS before repair (ps)        -111.2         -93.8
   Hold buffers of the tree stage     3,072 (limit)  3,023
   Hold WNS after repair (ps)         -0.6           +10.0
   Setup WNS after repair (ps)        +18.1          +14.3
   ================================== ============== ==============

Hold before repair is still large, because input ports are checked early
against late capture, and 5% of 350 ps of insertion on each side is 35 ps.
Most of the 3,600 hold buffers sit on scan hops (QN to SI) and on the
dispatch inputs.

3 Routing
=========

Global routing had no overflow. Setup on global routes was -43.2 ps
(TNS -199.1) before repair and +11.3 ps after it. Detailed routing reached
0 violations in its fifth iteration. On extracted wires, fast-corner hold
was 5.0 ps, under the 10 ps margin, so a repair on the routed wires added
10 hold buffers:

::

   [INFO RCX-0910] Routed: setup slack 22.634, total 0.000, hold slack 5.046
   [INFO RCX-0911] Round 1 kept: setup slack 22.633, total 0.000, hold slack 10.380
   [INFO DRT-0199]   Number of violations = 0.

The table below gives the final figures, extracted, one corner a session,
with the functional constraints.

.. table:: Routed partition

   ============================== ========== ========== ==========
   Figure                         Slow       Fast       Typical
   ============================== ========== ========== ==========
   Setup WNS (ps)                 +11.9      +157.9     +107.2
   Setup TNS (ps)                 0          0          0
   Hold WNS (ps)                  +26.6      +10.4      +18.0
   Register latency, mean (ps)    340.8      184.8      241.2
   Register latency, range (ps)   324 to 362 173 to 202 229 to 261
   Clock-pin slew, max (ps)       63.4       44.0       46.7
   ============================== ========== ========== ==========

The router's count is 0, wire length is 186,000 um on M2 to M5 with
205,600 vias, and nothing is routed above M5.

4 Sign-off
==========

The whole sign-off run fails on three checks, and passes slack, clocks,
routing, drc, lvs, power and the rest. The register arrivals spread by
42 ps over the partition, with port registers within 17 ps of the mean,
and the clock-pin slew is 49 ps at the typical corner.

::

   fail unread_input: 25 unread inputs not listed under [[allow]] ...: dsp_data[231] ...
   fail drop/VDD: 0.44614 % (at most 0.3), 3.12 mV at sram_clock_2_buffer (42.12, 82.89)
   fail drop/VSS: 0.36871 % (at most 0.3), 2.58 mV at sram_clock_2_buffer (42.12, 83.16)
   error run: runs/signoff.csv has no row for rfd_decode

Segment bits 255 to 231 are reserved and ignored, so they are now listed
as unread inputs, and the structure check passes. Every pin over the drop
limit lies at a row end beside reconstruction bank 1, where the straps over
the bank feed only its own pins and the rails are fed from one side. That
and the missing record row stand in the pending list.

5 Not Checked
=============

Hold inside the partition in flat timing of the top is not run here, and
the 10 ps margin is meant to cover it. The view of each corner was written
from the routed database with extraction, but not compared with flat
timing.
