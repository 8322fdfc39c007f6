.. ===========================================================================
.. rfd_top_place.rst : first placement runs of the top level
.. ===========================================================================

==============================
Top Level Placement Runs
==============================

1 First Placement
=================

The top was placed on the floorplan of the floorplan document, with the
four partitions as abstracts of the LANES = 5 layout and their slow views.
Run 1 missed setup by 152 ps on 33 endpoints. All but six were scan ports
of the partition chains:

::

   u_decode2/scan_in[1] (rfd_decode)     747.59  900.09 -152.50 (VIOLATED)
   scan_out[11] (output)                 347.40  482.25 -134.85 (VIOLATED)
   mc_req_ready[1] (output)              299.40  344.39  -44.99 (VIOLATED)
   fab_req_valid (output)                489.40  508.32  -18.92 (VIOLATED)

2 Causes and Fixes
==================

Scan pins 0 to 11 run from the west pins straight to the partitions' scan
pins, with no register between. The top's constraints gave the tester 562
ps, and the partition's own constraints give the outside another 562 ps,
so the two budgets of one path added up to more than the period. The wire
to an east partition is about 330 um, and its first 123 um lies in the
blocked channel. The top's scan share is now 300 ps at the functional
period, which leaves the wire about 230 ps and the partition its 375 ps.
Shift mode at 10 ns is not affected.

The paths from rst_n to the ready and valid outputs run through one gate
after the pin. The rst_n pin stood 70 um east of ``mc_req_ready``, and the
MC request outputs have only 99 ps after the reset's 200 ps budget. The
rst_n pin now stands beside ``mc_req_ready``, and the north request and
response groups were moved so that ``fab_req_valid`` and ``fab_rsp_ready``
lie straight above it (run 2).

Run 3 cuts the rows out of the blocked channels, as in the partition. Run
4 is the same floorplan on a new synthesis, with the clock port driven and
the staging macros' hold checks derated up by 10%.

3 Results
=========

The table below compares the four runs.

.. table:: Before and after

   ============================= ========= ========= ========= =========
   Figure                        Run 1     Run 2     Run 3     Run 4
   ============================= ========= ========= ========= =========
   Setup WNS, placed (ps)        -152.5    +12.3     +29.8     +19.2
   Setup TNS (ps)                -2,213    0         0         0
   Hold WNS, ideal clocks (ps)   -5.3      -5.4      -5.7      -5.8
   Global route overflow         none      none      none      none
   Design area (um2)             66,076    66,151    65,956    65,903
   Placed cells, taps aside                46,903    45,471    44,774
   ============================= ========= ========= ========= =========

The worst path of run 4 runs from rst_n through two inverters and an AND3
to ``mc_req_ready[1]``, with 19 ps to spare. The next endpoints are the
other ready bits, an address product in ``u_req_fe.u_issue`` (+49 ps) and
``fab_req_valid`` (+59 ps). The floorplan check passes, with eight top
chains of 1,603 to 1,610 flops and a scan_en tree of 598 nets. Synthesis
takes 15 s, global placement 18 to 31 s and placement with repair 24 to
33 s.

4 Not Checked
=============

Slack is that of ideal clocks and placement estimates at the slow corner,
and paths inside the partitions are seen only through their views. No
clock tree, detailed route, DRC or IR-drop run has been made. The early
sign-off run on the synthesized netlist fails its sdc check, because the
top's limits give no budget for rst_n or the scan ports and none for the
shift mode.
