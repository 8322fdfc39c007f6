.. ===========================================================================
.. flat_timing.rst : flat timing across the top and its partitions
.. ===========================================================================

=====================================
Gwalior-RFD Flat Timing
=====================================

1 Method
========

The top ``rfd_top`` is closed against the Liberty views of ``rfd_decode``,
and each partition against its own port budgets. Neither run sees a path
that starts in one level and ends in the other. The flat check times those
paths in OpenSTA, with the netlists and extracted parasitics of both levels
linked into one design, at SS and at FF, one corner a session.

The four copies ``u_decode0`` to ``u_decode3`` resolve to the partition's
routed netlist, never to its Liberty view. The top's functional constraints
are read with the clock tree taken as built, so that the port budgets count
from the mean clock arrival as in the flow, and every clock is propagated.

The table below lists the inputs.

.. table:: Inputs of the flat check

   ======================= ======================================================================
   Input                   Source
   ======================= ======================================================================
   Partition netlist       ``build/rfd_decode/final.v``
   Partition parasitics    extracted from ``build/rfd_decode/final.def``
   Top netlist             ``build/rfd_top/final.v``, or written from the latest placed DEF
   Top parasitics          extracted from ``build/rfd_top/final.def``, or estimated from placement
   Top constraints         ``constraints/rfd_top.func.sdc``
   Partition constraints   ``constraints/rfd_decode.func.sdc``, for the budgeted run
   Cell libraries          ASAP7 NLDM, RVT, LVT and SLVT, at SS or FF
   Macro libraries         ``fakeram_256x128`` and ``fakeram7_64x256``, typical only
   ======================= ======================================================================

The parasitics are written by ``scripts/extract_spef.tcl`` in OpenROAD from
each level's DEF, with the platform's RC rules. The layout databases have a
newer schema than OpenROAD reads, so the DEF serves as the database. ASAP7
has one RC deck, so one SPEF per level serves both corners. The macros
carry the 10% derate of the common constraints.

The partition's SPEF is read under each copy's instance path, except for
its input-port nets. OpenSTA gives a net the parasitics of its driver's
level, so the driver of an input sat in the top and saw neither the wire
inside the partition nor the pin behind it. On ``u_decode0/scan_in[0]`` its
load read 1.8 fF where the partition's own wire alone is 12.7 fF.
``scripts/stitch_spef.py`` therefore appends each input-port net to the top
net that drives it, once for each copy, and leaves it out of the file read
under the instance paths. The same driver then reads 16.1 fF. Coupling
capacitance of a moved net is grounded, as the timer does by default.
Output nets need no such step, because their driver's level is the
partition and the top's part of the wire was seen to be included.

Every SPEF is read again after the SDC, in the same order, because a load
set after the parasitics is timed wrongly until they are read again.
Reading the top's file alone at that point was seen to replace the
partition's part of every output net, and the driver of
``u_decode2/dsp_credit`` then read 0.5 fF instead of 24 fF.

A second session per corner times the partition alone with its own SDC and
unmodified SPEF. Its slack at each port is the budgeted slack, which the
flat slack is compared against.

2 Results
=========

A port pin's slack is the worst slack of any path through it. It is read at
the pin's loads on the far side of the boundary (inside the partition for an
input, in the top for an output), since every path through such a load
crosses the pin. The worst setup and the worst hold path of each corner are
then searched again with ``-through`` the pin, and the check fails if the
two slacks differ by more than 0.05 ps.

The table below gives the files written into ``build/flat`` for each corner.

.. table:: Results per corner

   ========================= ==============================================================
   File                      Content
   ========================= ==============================================================
   ``CORNER/flat.tsv``       setup and hold slack per copy and port bit, with its state
   ``CORNER/partition.tsv``  budgeted setup and hold slack per port bit
   ``CORNER/table.tsv``      budgeted slack, worst flat slack of the four copies, difference
   ``CORNER/*.paths.rpt``    worst setup and hold path through a partition port
   ``flat_timing.txt``       tables per port group and per copy, every fault, the verdict
   ========================= ==============================================================

The difference is the flat slack less the budgeted slack. A negative
difference means that the top gives the port less than its budget assumes.

Each port bit is in one of four states. A timed bit carries slack. An
unread bit has no load beyond the boundary, such as the reserved segment
bits ``dsp_data[255:231]``. A constant bit is held by case analysis, which
is ``scan_en`` in the functional mode. An untimed bit has loads but no
constrained path.

The check fails, with a line that starts with ``FAIL``, when any of the
following holds:

- a setup or hold slack through a partition pin is negative at either corner
- a bit is untimed, in the flat or the budgeted run
- a copy has a different set of port pins than the partition
- an input file is missing or empty
- a copy is missing or is not linked to the partition's netlist
- a cell other than a filler or tap has no timing view
- a driver with loads has no parasitics, in either level
- a copy's input-port wire does not land in exactly one top net
- the worst path found by search disagrees with the slack read at the pins

The make target ``flat-timing`` runs both corners and exits non-zero on a
fault. The target ``flat-timing-bad`` runs the slow corner with the kept
case ``tests/cases/flat_bad_budget.sdc``, a copy of the top's functional SDC
that gives the scan inputs and outputs a budget of 900 ps. It passes only
when the check refuses that case with negative setup slack into the scan
inputs of a partition, which the committed SDC never gives.

3 Limits
========

The check reads the functional mode only. Shift mode, the paths that lie
wholly within one level and the top's own port paths that never reach a
partition are left to the sign-off of each level.

Slack of the scan ports in the flat run depends on the top's port budgets,
whose reference register is chosen from the mean clock arrival of every
register in the flat design, partition registers included. The top's own
flow chooses it from the top's registers alone.

Coupling between the two levels is grounded on both sides, so no crosstalk
across the boundary is timed. A top that is placed but not routed gets the
placement estimate of its wires, and its hold is repaired only at routing,
so results on such a top are no verdict on the design.

4 Failures Seen
===============

The check was seen to refuse the following inputs.

.. table:: Refusals

   ============================================ ===================================================================
   Input                                        Refusal
   ============================================ ===================================================================
   Top netlist with ``u_decode2`` of a new type ``FAIL flat slow: u_decode2 is not linked to the rfd_decode netlist``
   Partition SPEF missing                       ``FAIL partition slow: missing input ...``
   Partition SPEF without one loaded net        ``FAIL partition slow: 1 loaded nets lack parasitics, first _12174_/Y``
   ``tests/cases/flat_bad_budget.sdc``          setup slack from -276.8 to -546.4 ps on all 24 scan pins of the copies
   ============================================ ===================================================================
