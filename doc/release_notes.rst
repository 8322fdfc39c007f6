.. ===========================================================================
.. release_notes.rst : contents and verdicts of release 1.0
.. ===========================================================================

=====================================
Gwalior-RFD Release 1.0
=====================================

1 Release
=========

Release 1.0 of Gwalior-RFD is the reference-frame decompressor at its
frozen RTL (commit 5f3728f, LANES = 5) with the top ``rfd_top`` and the
partition ``rfd_decode`` laid out, routed and signed off in ASAP7 at
1.0667 GHz. The release is the commit tagged ``v1.0``. Its RTL,
constraints, flow scripts and sign-off configurations are those of commit
3498de1, on which the top was laid out and signed off. The later commits up
to the tag add the release option of ``make signoff``, the figures of the
pending row, the run records and the documents.

2 Contents
==========

The repository holds the RTL and testbench, the constraints of both modes,
the flow scripts of every stage with the top's ECO stage, the sign-off
configurations, the documents and the run records. The hand-off files are
not committed. They are built from a checkout by ``make handoff``, which
writes each of them with a comment line that names its generator
(Gwalior-RFD Hand-off, section 2). The table below lists them.

.. table:: Hand-off files and generators

   ================================= ====================== =========================================
   Files                             Target                 Generator
   ================================= ====================== =========================================
   ``rfd_decode.lef``, Liberty at    ``handoff-rfd_decode`` ``flow/views.tcl``, one session a corner,
   SS, FF and TT                                            from constraints without a clock driver
   ``rfd_decode.v``, ``rfd_top.v``   level's target         ``flow/final.tcl``
   SPEF of each level and corner     level's target         ``scripts/handoff_spef.tcl``
   ``rfd_top.func.sdc``,             ``handoff-rfd_top``    ``scripts/handoff_sdc.tcl``
   ``rfd_top.shift.sdc``
   ``rfd_decode.pins.csv``           ``handoff-rfd_decode`` ``scripts/handoff.py pins``
   floorplan DEF of each level       level's target         ``flow/floorplan.tcl``
   ``rfd_top.gds.gz``                ``handoff-rfd_top``    ``gzip -n -9`` of the top's merged stream
   ``rfd_top.gds.gz.sha256``         ``handoff-rfd_top``    ``scripts/handoff.py record``
   ``MANIFEST``                      ``handoff``            ``scripts/handoff.py manifest``
   ================================= ====================== =========================================

The partition's LEF and Liberty views are also committed under ``views/``,
and each sign-off compares them with the views just built.

3 Sign-off Verdicts
===================

Each level was judged by the installed sign-off command, ``signoff`` 1.6d.
The table below gives the verdict lines of the whole runs on the final
layouts, whose figures are recorded in ``runs/signoff.csv``.

.. table:: Sign-off verdicts

   ============ ============================================== ==========================================
   Level        Verdict                                        Run
   ============ ============================================== ==========================================
   rfd_decode   SIGNOFF PASS, 30 checks                        whole run with --record, partition flow of
                                                               commit 730f2bd, rebuilt byte-identical since
   rfd_top      SIGNOFF PASS, 30 checks                        whole run with --record, top flow of
                                                               commit 3498de1
   ============ ============================================== ==========================================

The release run was ``make signoff SIGNOFF_FLAGS=--release`` in a clean
clone of commit 1c00916, with an empty build folder and an empty HOME. It
rebuilt both levels from synthesis to the merged stream, gave the two
verdict lines below under the release bars, which compare every figure
with the record, and then ran the project's own checks
(``runs/release_1.0.txt``).

::

   SIGNOFF PASS rfd_decode: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS rfd_top: 31 passed; not applicable: frozen, antenna, faults

The rebuilt layouts are the layouts of the whole runs above, byte for byte
in their DEF, netlists and streams.

3.1 Stream
----------

The hand-off stream ``rfd_top.gds.gz`` holds the routed top with the
partition's stream merged at its four instances. It is 22,696,950 bytes
with SHA-256
``7864c4a7782508446dc5041022554b8cdc07a8aab022b91ec101c1441d9555af``, and
the same bytes were built in the clean clone and in the main build folder
(Gwalior-RFD Hand-off, section 3). Its checksum file is committed as
``runs/rfd_top.gds.gz.sha256``.

4 Flat Timing
=============

``make flat-timing`` timed the final pair flat, the top with each of its
four partition copies as the routed netlist with its extracted parasitics.
It passes at SS and FF in the functional and the shift mode. The table
below gives the worst boundary slack over the four copies
(``runs/flat_timing_*.txt``).

.. table:: Flat timing of the boundary paths, ps

   ============ ========= ========= =========== ==========
   Corner       Setup     Hold      Shift setup Shift hold
   ============ ========= ========= =========== ==========
   SS           +67.5     +100.9    +9112.4     +152.6
   FF           +487.9    +48.0     +9352.4     +85.5
   ============ ========= ========= =========== ==========

5 Pending
=========

One row stands in ``signoff/pending``. It is a row of the project's own
flat-timing comparison and no item of the sign-off command.

.. table:: Pending rows

   ================== ===========================================================================
   Row                Reason
   ================== ===========================================================================
   partition_budget   The ``ret_valid`` output budget misstates the flat path. The top's side
                      takes 570.2 ps at SS against the 562 ps of the budget, and an output budget
                      carries no OCV, which costs the flat path 60.5 ps. Flat slack is +67.5 ps
                      against +133.3 ps budgeted. The budgets and pin order stay as fixed before
                      partition closure (Gwalior-RFD Partition Port Budgets, section 2).
   ================== ===========================================================================

6 Limits of the Figures
=======================

The DRC deck of each sign-off runs on a sample of windows, 207 of the top's
1,035 and 36 of the partition's 143, so neither stream has been checked
whole. The SRAMs have typical views only, so every timing path through
them, every power figure and the static drop are estimates. Power is
reported at TT only, with each SRAM at 6 mW when active.
