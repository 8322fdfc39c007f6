.. ===========================================================================
.. rfd_top_eco.rst : release 1.1 reset ECO on the routed top
.. ===========================================================================

=====================================
Release 1.1 Reset ECO
=====================================

1 Change
========

In release 1.0 ``rst_n`` reached the nine ready and valid outputs through
one gate each, the ``!rst_n`` term of ``port_block_north``,
``port_block_south`` and ``port_block_west`` in the reset controller. That
path was the top's worst setup path in the 1.0 sign-off, +10.3 ps from
``rst_n`` to ``mc_req_ready[0]`` under a 200 ps input budget, and it bound
the chip to a reset register beside the south pins.

Release 1.1 drops the term from the three assigns and from the
``block_*`` registers' inputs (``eco/rtl_reset_ports.patch``), so that
``rst_n`` reaches the register ``stage1_n`` alone and every output is cut
by a ``block_*`` register from the second cycle of a reset. The smaller
change, the assigns alone, would have left ``rst_n`` on the three
``block_*`` registers, and with 610 ps on ``rst_n`` the 1.0 layout reads
-186 ps into ``block_north`` at the north edge and -93 ps into
``block_west``. The port timing of both releases is given in the
Gwalior-RFD Interface Specification, section 6.

2 Kind of ECO
=============

The ECO is a change of wires on the routed and final 1.0 top, with three
buffers set to a lower threshold, and no cell added, moved or removed
(``flow/eco_reset.tcl`` and ``flow/eco_reset_timing.tcl``, stages of
``make gds-rfd_top_eco``). Every gate that ``rst_n`` reached through its
buffers and inverters already had another input whose net, joined to the
``rst_n`` pin, gives the gate's function with ``rst_n`` high. The script
walks the reset tree from the port, checks each candidate against the
cell's Liberty function over all input values, and moves the pin. The
table below lists the eleven pins.

.. table:: Gate pins taken off the reset tree

   ====================== ====================== ===== ======= ==============================
   Gate                   Cell                   Pin   Value   Now on the net of
   ====================== ====================== ===== ======= ==============================
   ``remap12928_merged``  AND3x4_ASAP7_75t_SL    C     1       pin A (``mc_req_ready[0]``)
   ``remap12931_merged``  AND3x4_ASAP7_75t_SL    C     1       pin A (``mc_req_ready[1]``)
   ``remap12934_merged``  AND3x4_ASAP7_75t_SL    C     1       pin A (``mc_req_ready[2]``)
   ``remap22832_merged``  AND3x4_ASAP7_75t_SL    C     1       pin A (``mc_req_ready[3]``)
   ``remap22834``         NOR2x1_ASAP7_75t_SL    B     0       pin A (``mc_rsp_valid``)
   ``_40860_``            OR2x6_ASAP7_75t_SL     B     0       pin A, ``port_block_south``
   ``_63322_``            OR3x2_ASAP7_75t_L      B     0       pin A, the ``block_*`` inputs
   ``remap6760``          AND2x4_ASAP7_75t_SL    B     1       pin A (``fab_rsp_ready``, north)
   ``_41162_``            AND3x1_ASAP7_75t_L     C     1       pin A (west handshake)
   ``remap12925``         AND2x4_ASAP7_75t_SL    B     1       pin A (``cfg_in_ready``)
   ``remap22838_merged``  AND3x4_ASAP7_75t_SL    C     1       pin A (``cfg_out_valid``)
   ====================== ====================== ===== ======= ==============================

The six buffers and inverters of the old tree that now lead to no gate,
register or port (``_40853_``, ``rebuffer7054``, ``rebuffer13268``,
``_41161_``, ``rebuffer328``, ``rebuffer7197``) stay in place, since the
frozen placement keeps every start cell, and ``rst_n`` still drives the
first of them. They draw no current but their own leakage and switch only
with ``rst_n``. The eleven nets whose pins changed were routed again by
an incremental global route and a detailed route of the whole level, which
ended with no violation.

The register then sits behind the net's port buffer and five hold buffers,
which the 1.0 ECO had set for the 0 ps minimum of ``rst_n``. On the
rerouted database's own extraction it read -17.8 ps of setup at SS under
610 ps, with 34.4 ps of hold at FF. The timing stage set the hold buffers
nearest the register to a lower threshold, one step a round, while setup
missed 10 ps and hold kept 8 ps: ``hold24118`` R to SL, ``hold14160`` R to
SL and ``hold14159`` R to L. Setup then read +19.4 ps and hold +25.0 ps on
that extraction.

::

   eco: rst_n keeps u_reset.stage1_n$_DFF_P_/D
   eco: 11 gate pins rewired
   eco: 6 cells of the old reset tree lead nowhere
   eco: 11 nets rerouted
       Completing 100% with 0 violations.
   eco: no timing path from rst_n to an output
   eco: reset register setup 19.4 ps, hold 25.0 ps

3 Frozen Figures
================

The ECO's sign-off configuration (``signoff/rfd_top_eco.toml``) names the
1.0 top's final DEF, as make rebuilds it, as the start of its ``[frozen]``
table, and keeps pins, pin order, outline and placement. The table below
gives the figures of that check.

.. table:: Frozen check of the ECO

   ================ =======
   Figure           Value
   ================ =======
   cells added      0
   cells removed    0
   cells resized    3
   cells moved      0
   nets rerouted    11
   ================ =======

The partitions' instances are start cells under the same check, and the
top's stream merges the partition's 1.0 stream unchanged.

4 Before and After
==================

The table below compares the whole sign-off runs of both tops: the 1.0
top as rebuilt in the same build folder (its ``slack`` check run alone,
which read setup and hold as the 1.0 whole run recorded them) and the 1.1
top (runs/signoff_rfd_top_eco.txt). The rows for single ports come from
``make port-slacks`` on each run's own parasitics (runs/port_slacks_1.0.txt
and runs/port_slacks_1.1.txt), which times with the same timer and reads the
sign-off figures within 3 ps where both give a path.

.. table:: Reset paths and port slacks before and after the ECO, ps

   ======================================== ========================================== ==========================================
   Figure                                   Release 1.0                                Release 1.1
   ======================================== ========================================== ==========================================
   ``rst_n`` input budget                   200                                        610
   ``rst_n`` endpoints                      204: 9 outputs and 195 register pins       1: ``u_reset.stage1_n`` D
   ``rst_n`` worst setup at SS              +10.3 to ``mc_req_ready[0]``               +20.1 to ``stage1_n``
   ``rst_n`` worst hold at FF               +24.6 to a window-slice register           +26.4 to ``stage1_n``
   ``rst_n`` setup at FF                    +48.7 to ``mc_req_ready[0]``               +150.0 to ``stage1_n`` (sign-off)
   ``mc_req_ready[0..3]`` SS setup          +10.3 to +10.7, from ``rst_n``             +110.8 to +111.2, from ``block_south``
   ``mc_req_ready[0..3]`` FF hold           +35.6 to +35.9, from ``rst_n``             +72.6 to +72.9, from ``block_south``
   ``mc_rsp_valid`` SS setup, FF hold       +129.9, +43.9                              +210.1, +70.0
   ``fab_req_valid`` SS setup, FF hold      +96.3, +69.5                               +227.3, +68.9
   ``fab_rsp_ready`` SS setup, FF hold      +130.0, +77.5                              +261.2, +98.4
   ``cfg_in_ready`` SS setup, FF hold       +129.4, +100.1                             +264.2, +100.6
   ``cfg_out_valid`` SS setup, FF hold      +142.6, +89.5                              +290.1, +92.0
   worst setup at SS (sign-off)             +10.3, ``rst_n`` to ``mc_req_ready[0]``    +15.6, ``mc_req_data[52]`` capture
   worst hold at SS (sign-off)              +34.5, ``cfg_in_data[28]``                 +34.5, ``cfg_in_data[28]``
   worst setup at FF (sign-off)             +48.7, ``rst_n`` to ``mc_req_ready[0]``    +150.0, ``rst_n`` to ``stage1_n``
   worst hold at FF (sign-off)              +5.7, ``mc_req_data[13]`` capture          +5.3, ``mc_req_data[13]`` capture
   ======================================== ========================================== ==========================================

Every ready and valid output now starts at a register, and the worst of
them at SS, ``mc_req_ready[0]`` from ``block_south``, keeps 108.0 ps in
sign-off. The top's worst setup path is the MC request capture at 15.6 ps,
which release 1.0 had as its second path. Hold at FF on
``mc_req_data[13]`` reads 0.5 ps less than in 1.0: the ECO did not touch
that path, but the detailed route of the level moved wires beside the
south pins, where four of the rewired gates stand. Power (191.0 mW at TT),
static drop (1.404% on VDD, 0.985% on VSS) and every other recorded
figure are as in 1.0, within the record's bounds.

Flat timing of the 1.1 top with the 1.0 partitions passes at SS and FF in
both modes (``make flat-timing-eco``, runs/flat_timing_1.1_*.txt), with
every partition port as in 1.0, within 0.1 ps in functional mode and
1.0 ps on the scan ports in shift mode, and ``rst_n`` to
``stage1_n`` at +24.4 ps setup and +63.2 ps hold at SS, +155.3 and +25.3
at FF. The project's own checks on the 1.1 top pass: no path from
``rst_n`` to an output at SS and FF in both modes, refused on the 1.0 top;
scan shift through every chain of the 1.1 netlist; the four-state run of
the 1.1 netlist.

5 Not Checked
=============

The six idle cells of the old reset tree are not removed, since the
frozen placement keeps every start cell, so the layout holds six cells
that serve no function. Their outputs are unloaded and their input still
hangs on ``rst_n``. The ECO's routing was judged by the router's own check
and by sign-off's routing and sampled DRC. Holding other wires fixed was
not tried, so the detailed route of the whole level could move wires that
no edit touched; the frozen check counts 11 rerouted nets.
