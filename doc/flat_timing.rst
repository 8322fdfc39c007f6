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
linked into one design, at SS and at FF, one corner and mode a session.

The four copies ``u_decode0`` to ``u_decode3`` resolve to the partition's
routed netlist, never to its Liberty view. Each level's constraints are
read with the clock tree taken as built, so that the port budgets count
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
   Top constraints         ``constraints/rfd_top.func.sdc`` and ``constraints/rfd_top.shift.sdc``
   Partition constraints   ``constraints/rfd_decode.func.sdc`` and
                           ``constraints/rfd_decode.shift.sdc``, for the budgeted runs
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

Each corner is timed in the functional mode and in the shift mode, and
each mode in two sessions. The flat session times the whole design with
the top's constraints. The budgeted session times the partition alone with
its own constraints and unmodified SPEF, and its slack at each port is the
budgeted slack that the flat slack is compared against.

The table below gives the port pins that each mode measures.

.. table:: Modes

   ========== ===================== ================================================================
   Mode       Pins measured         Reason
   ========== ===================== ================================================================
   func       every port but clk    the top declares its scan ports false, so the 24 scan pins of
                                    the copies are untimed in the flat session
   shift      ``scan_in[*]`` and    scan data reaches the partitions' registers only while
              ``scan_out[*]``       ``scan_en`` is high, so the scan pins are timed here
   ========== ===================== ================================================================

The other ports are not measured in shift mode. Their hold paths are the
functional ones, and their setup paths have ten times the period.

In shift mode ``scan_en`` holds the SE pin of every clock gate high.
OpenSTA then drops the ASAP7 gate's unconditional CLK to GCLK arc in favour
of its conditional arc, which passes falling edges only, and every register
behind the gate loses its rising clock. The shift sessions therefore set SE
to an unknown value at every gate that the constant reaches (178 in the
partition, 1121 in the flat design), which leaves the gates open as in
shift. ``scan_en`` stays high at every other pin. Without this step, 20 of
the 24 scan pins of the copies and 5 of the 6 of the partition were untimed
in shift mode, because the first and last registers of those chains sit
behind gates.

2 Results
=========

A port pin's slack is the worst slack of any path through it. It is read at
the pin's loads on the far side of the boundary (inside the partition for an
input, in the top for an output), since every path through such a load
crosses the pin. The worst setup and the worst hold path of each session
are then searched again with ``-through`` the pin, and the check fails if
the two slacks differ by more than 0.05 ps.

The table below gives the files written into ``build/flat`` for each
corner, with MODE one of ``func`` and ``shift``.

.. table:: Results per corner

   =============================== ==============================================================
   File                            Content
   =============================== ==============================================================
   ``CORNER/flat.MODE.tsv``        setup and hold slack per copy and port bit, with its state
   ``CORNER/partition.MODE.tsv``   budgeted setup and hold slack per port bit
   ``CORNER/table.MODE.tsv``       budgeted slack, worst flat slack of the four copies, difference
   ``CORNER/*.MODE.paths.rpt``     worst setup and hold path through a partition port
   ``CORNER/*.MODE.classes.rpt``   worst path of each port class, clocks expanded
   ``CORNER/reset.rpt``            paths from ``rst_n`` to the top's valid and ready outputs
   ``flat_timing.txt``             tables per port group and per copy, every fault, the verdict
   ``flat_timing_CORNER.txt``      the same for one corner, with that corner's faults
   ``budget.txt``                  worst path of each class split into terms, reset paths
   =============================== ==============================================================

Every text file starts with the SHA-256 of both DEFs. The difference is the
flat slack less the budgeted slack. A negative difference means that the
top gives the port less than its budget assumes.

Each port bit is in one of five states, which the table below defines.

.. table:: States of a port bit

   ========== ======================================================================================
   State      Meaning
   ========== ======================================================================================
   timed      the bit carries slack
   unread     no load beyond the boundary, such as the reserved segment bits ``dsp_data[255:231]``
   constant   held by case analysis, which is ``scan_en`` in either mode
   false      loaded and untimed, and timed once the session's exceptions on the ports at the ends
              of its paths are removed
   untimed    loaded but untimed for any other reason
   ========== ======================================================================================

The false state is found by the timer, not by name. After every other
report the session collects the top-level ports in the fan-in and fan-out
of each untimed bit's loads, removes the exceptions on them with
``unset_path_exceptions`` and reads the loads again. In the functional
flat session the 24 scan pins of the copies become timed through the
false paths from ``scan_in[*]`` and to ``scan_out[*]`` of the top's
functional constraints.

The check fails, with a line that starts with ``FAIL``, when any of the
following holds:

- a setup or hold slack through a partition pin is negative in either mode
  at either corner
- a bit is untimed, in a flat or a budgeted session
- a bit is false in the functional mode but is not timed in the shift mode
  of the same scope
- a scan pin is in any state but timed in shift mode
- a copy has a different set of port pins than the partition
- an input file is missing or empty
- a copy is missing or is not linked to the partition's netlist
- a cell other than a filler or tap has no timing view
- a driver with loads has no parasitics, in either level
- a copy's input-port wire does not land in exactly one top net
- the worst path found by search disagrees with the slack read at the pins
- the worst path of a class in the budgeted session has no counterpart in
  the flat session, unless every bit of the class is false there

The make target ``flat-timing`` runs both corners in both modes, eight
sessions, and exits non-zero on a fault. The target ``flat-timing-bad``
runs the slow corner on three kept cases and passes only when each is
refused for the reason put into it. The table below lists them.

.. table:: Kept cases of flat-timing-bad

   ======================================= ======= ===============================================================
   Case                                    Mode    Must be refused with
   ======================================= ======= ===============================================================
   ``tests/cases/flat_bad_budget.sdc``     func    negative setup slack into the scan inputs of a copy, from a
                                                   900 ps scan budget and no false paths
   ``tests/cases/flat_bad_untimed.sdc``    func    ``loaded but untimed`` on the scan pins, which have neither a
                                                   budget nor a false path
   ``tests/cases/flat_bad_shift.sdc``      shift   negative setup slack into the scan inputs of a copy, from a
                                                   9900 ps scan budget at the 10 ns shift period
   ======================================= ======= ===============================================================

3 Limits
========

Only the scan pins are timed in shift mode. Paths that lie wholly within
one level, and the top's own port paths that never reach a partition, are
left to the sign-off of each level.

The slack of the scan pins depends on the top's port budgets, whose
reference register is chosen from the mean clock arrival of every register
in the flat design, partition registers included. The top's own flow
chooses it from the top's registers alone.

With SE unknown at the clock gates in shift mode, the gates' own enable
checks in that mode carry no meaning and are not read. The reference
register of the shift budgets is chosen while the constraints are read,
before SE is cleared at the gates, so it comes from the registers outside
them, as in any other run of the shift constraints.

Coupling between the two levels is grounded on both sides, so no crosstalk
across the boundary is timed. A top that is placed but not routed gets the
placement estimate of its wires, and its hold is repaired only at routing,
so results on such a top are no verdict on the design.

4 Failures Seen
===============

The check was seen to refuse the following inputs. The first three were
seen before the shift sessions were added, when a line named no mode.

.. table:: Refusals

   ============================================ ===================================================================
   Input                                        Refusal
   ============================================ ===================================================================
   Top netlist with ``u_decode2`` of a new type ``FAIL flat slow: u_decode2 is not linked to the rfd_decode netlist``
   Partition SPEF missing                       ``FAIL partition slow: missing input ...``
   Partition SPEF without one loaded net        ``FAIL partition slow: 1 loaded nets lack parasitics, first _12174_/Y``
   ``tests/cases/flat_bad_budget.sdc``          setup slack from -309.4 to -585.1 ps on all 24 scan pins of the copies
   ``tests/cases/flat_bad_untimed.sdc``         ``FAIL slow func: u_decode0/scan_in[0]: loaded but untimed`` and the
                                                same on the other 23 scan pins
   ``tests/cases/flat_bad_shift.sdc``           setup slack from -248.5 to -520.8 ps in shift mode on all 24 scan pins
   ============================================ ===================================================================

The last three were refused by ``make flat-timing-bad`` on the layout pair
of Gwalior-RFD Partition Port Budgets, Section 2.
