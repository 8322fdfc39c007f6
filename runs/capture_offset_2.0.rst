.. ===========================================================================
.. capture_offset_2.0.rst : fabric response capture registers after routing
.. ===========================================================================

==================================================
Capture Register Offset of the 2.0 Top Layout
==================================================

1 Miss
======

The design specification sets the 265 capture registers of
``fab_rsp_data`` and ``fab_rsp_tag`` 12 to 35 ps ahead of the top's
register mean at SS and 5 to 25 ps ahead at FF (section 6.5.7). On the 2.0
candidate (top DEF ``74c1fd88``), ``make clock-table`` read:

.. code-block:: text

   OFFSET rfd_top slow capture registers 265 from -39.5 to -35.6 ps off the mean
   OFFSET rfd_top fast capture registers 265 from -23.4 to -19.1 ps off the mean

Every register stood 0.6 to 4.5 ps past the bound at SS. Sign-off's port
skew check passed, since it allows 41.7 ps at 1.2 GHz.

2 Cause
=======

The tree stage chooses the tap of the cell above these registers on its
placement estimate and keeps them within 32 ps at SS there. It placed them
26.3 to 28.8 ps ahead. On the first global routes of the same database,
before the tree's sizing and any repair, they stood 42.2 to 47.4 ps ahead,
and on the extracted final database 35.6 to 39.5 ps ahead. The route
stage's sizing of the tree to the register mean leaves these registers
out, and the ECO stage did not look at them, so no stage after the tree
held the bound or reported the routed figure against it.

3 Fix
=====

The route stage sets these registers again on the global routes, after
sizing the tree and ahead of its repairs. The ECO stage does so once more
on the extracted routed database (``aim_capture_clock`` in
``flow/clock_taps.tcl``). Each time, the three cells that clock every
capture register and nothing else are considered: the tapped leaf buffer
``clkbuf_leaf_12_clk``, the response register's clock gate and the trunk
buffer ``clkbuf_0__13952_`` after it. They take, by threshold alone, the
flavours that bring the registers' mean nearest 24 ps ahead at SS. Every
register must stay within the window at both corners and the slew at their
loads within 60 ps. In the ECO stage, which no hold repair follows, a
change must also keep the 5 ps hold margin at the registers' D pins. A
threshold keeps the footprint and pins, so no wire changes. Both stages
write the span against the window to their reports (``route.capture.rpt``,
``eco.edits.rpt``).

On this layout the route stage set the leaf buffer from SLVT to RVT and
the trunk buffer from SLVT to LVT, which put the registers 22.8 to 28.0 ps
ahead at SS on the global routes. On the extraction, the ECO stage set the
trunk buffer back to SLVT, at 22.3 to 26.1 ps ahead. One build of the flow
of commit ``dde694c`` gave top DEF ``64843c4f``, with the partition
unchanged (DEF ``10a60f21``). A trial build of the same flow in a folder
of its own gave the same DEF, GDS and figures.

4 Before and after
==================

The table below compares the two top layouts. Clock figures come from
``make clock-table`` (``runs/clock_hold_2.0.txt``) and timing from the
whole sign-off runs (``runs/signoff_2.0.txt``,
``runs/hold_ports_2.0.txt``).

.. table:: Top layout before and after

   ==================================== ====================== ======================
   Figure                               74c1fd88               64843c4f
   ==================================== ====================== ======================
   capture registers ahead, SS          35.6 to 39.5 ps        22.3 to 26.1 ps
   capture registers ahead, FF          19.1 to 23.4 ps        13.6 to 17.7 ps
   staging SRAMs ahead, SS              31.2 to 38.3 ps        30.4 to 40.0 ps
   staging SRAMs ahead, FF              12.6 to 23.2 ps        12.1 to 24.3 ps
   hold cells, top (SRAM inputs)        1,119 (48)             1,145 (14)
   hold cells, top port inputs          1,010                  1,071
   top skew without offset, SS and FF   31.2, 19.5 ps          32.7, 19.7 ps
   top cells, routed                    55,043                 55,686
   top SLVT share                       10.3%                  12.1%
   setup, rfd_top (1.0667 GHz)          +110.9 ps              +109.6 ps
   setup, rfd_top_1200                  +6.8 ps (``rst_n``)    +5.5 ps (``mc_req_data``)
   hold at FF, worst port group         +5.0 ps (cfg_in)       +4.3 ps (MC request in)
   hold at FF, fabric inputs            +5.2 ps                +5.7 ps
   top power, 1.0667 GHz and 1.2 GHz    185.4, 208.25 mW       185.52, 208.39 mW
   top drop, VDD and VSS, 1.0667 GHz    1.362%, 1.066%         1.362%, 0.989%
   top drop, VDD and VSS, 1.2 GHz       1.530%, 1.198%         1.530%, 1.111%
   ==================================== ====================== ======================

The later capture clock moved the staging macros ahead of the capture
registers at SS, by 4.3 to 17.7 ps, and the SRAM inputs' hold cells fell
from 48 to 14. At FF bank 0 still comes 0.8 to 5.6 ps after the capture
registers. The top's port inputs took 61 more hold cells. The rise of the
SLVT share to 12.1% was not traced to its cells.

5 Not checked
=============

The partition pins stay 5.8 ps (``u_decode2``) and 10.7 ps (``u_decode3``)
ahead of the balance at SS, against 5 ps, as listed in
``signoff/pending``. Flat timing still fails on six partition input holds
at FF, 0.1 to 0.5 ps under their budgets (``runs/flat_timing_2.0_*``).
