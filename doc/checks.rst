.. ===========================================================================
.. checks.rst : scan shift, four-state and layout target checks
.. ===========================================================================

=====================================
Gwalior-RFD Project Checks
=====================================

1 Checks
========

Three checks cover what the sign-off command does not measure. Each runs
from the project root in under a minute once its netlists and layouts are
built, writes its logs to
``build/checks/`` and fails when it cannot run. Each has a ``-bad`` target
that passes only when the check refuses a known bad input for the reason
that was put into it.

The table below lists the targets.

.. table:: Check targets

   ====================== ===================================================== ===================================
   Target                 Judges                                                Inputs
   ====================== ===================================================== ===================================
   ``check-scan``         every scan chain shifts over its length               stitched netlist of both levels
   ``check-xprop``        no control output is unknown after reset              RTL of ``rfd_top``
   ``check-targets``      floorplan, SLVT share and IR-drop targets             DEF, settings, sign-off reports
   ``check-scan-bad``     a crossed link and two exchanged partition pins       copies of the stitched netlists
   ``check-xprop-bad``    a control register without its reset                  copy of the RTL
   ``check-targets-bad``  an SLVT share of 30% and an IR-drop sum of 2.07%      ``tests/cases/targets_bad_*``
   ====================== ===================================================== ===================================

The make targets and the simulator's options are kept in
``tools/checks.mk``.

2 Scan Shift
============

2.1 Method
----------

The stitched netlist of each level is simulated with the PDK's cell models,
the project's SRAM models and ``scan_en`` held at 1, at the shift period of
10 ns. The PDK models only its RVT cells, so its LVT and SLVT cells run as
renamed copies of the same models.

A trace of the netlist first counts the flops of each chain, from
``scan_in`` through every ``SI`` to ``scan_out``, and the buffers and
inverters between them. A chain of *N* flops with *k* inverters must then
deliver each input bit after exactly *N* cycles, inverted when *N* + *k* is
odd, because every SDFH flop drives its chain from ``QN``.

The testbench drives an independent pseudo-random sequence into every
``scan_in`` bit and records every ``scan_out`` bit for the longest chain
plus 320 cycles. It then searches every shift at which an output follows
its own input, with at least 256 bits compared and none unknown. The shift
must be unique and equal to the traced length, with the expected
inversion.

2.2 Levels
----------

The partition run covers chains 0 to 2 of ``rfd_decode``. The top run
covers chains 12 to 19 and holds each ``rfd_decode`` instance as a
stand-in with one register on each chain. Scan pin 3\ *i* + *j* must then
show a shift of one, and the testbench also compares
``u_decode``\ *i*\ ``.scan_in[``\ *j*\ ``]`` with ``scan_in[3i+j]`` in every
cycle, so a port wired to the wrong instance or chain fails.

2.3 Not Covered
---------------

The check does not capture functional data, so the ``D`` inputs and the
scan enable's timing are not exercised. The partition chains are not
simulated through the top netlist, and shift timing is left to sign-off's
``shift`` mode.

3 Four-State Reset
==================

The RTL of ``rfd_top`` runs in four states from all registers and memories
unknown, with the project's SRAM and clock-gate models. ``rst_n`` is held
low for the first 4 cycles from power-up. From the first cycle with
``rst_n`` high (L + 1) to the end of the run, every control output must be
0 or 1 in every cycle.

The control outputs are ``fab_req_valid``, ``fab_rsp_ready``,
``mc_req_ready[3:0]``, ``mc_rsp_valid``, ``mc_rsp_last``, ``cfg_in_ready``
and ``cfg_out_valid``.

The stretch after reset is light traffic. Slot 0 of the frame table is
written, WATERMARK and MALFORMED are read and one malformed word is sent.
A stale fabric response arrives in the drain window, and three windows
from three cores are returned with ``mc_rsp_ready`` low one cycle in four.
The run also fails when no control output is unknown before reset,
because the start was then not all X, and when the traffic does not
complete within 6,000 cycles.

The check leaves out data outputs, a reset in mid-traffic and any state
that the short stretch does not reach.

4 Layout Targets
================

Each level is held to the targets below. Utilization, channel width and die
outline are judged by the floorplan check on the placed DEF, whose verdict
is taken whole, because fill cells in a final DEF would count as
utilization. The SLVT share is counted in the final DEF once the layout is
routed, and in the placed DEF before that.

The table below gives the targets.

.. table:: Layout targets

   ======================== ================================================ =====================================
   Target                   Limit                                            Source
   ======================== ================================================ =====================================
   Partition utilization    starts at 52%, within 47% to 70% when placed     floorplan check
   Channel width            above 0 and at most 12 um on each side           floorplan check
   Die outline              2:1, long edges north and south                  floorplan check
   SLVT share               at most 28% of standard cells at each level      component masters ending in ``_SL``
   IR drop                  sum of both levels' ``ir_drop_pct`` at most 2%   sign-off report of each level
   ======================== ================================================ =====================================

Taps, fillers and decaps are not counted as cells. The IR-drop item reads
``build/signoff/LEVEL/report.json`` and accepts only a whole run, with the
``ir`` check run and the figure present. A missing or early report fails
the item as not run.

Mutation survivors
==================

The sign-off command's mutation check passes on both levels. At the
partition it leaves four survivors, which were each simulated by hand on a
mutated copy of the RTL and worked through against the RTL. None changes a
port in any legal scenario, so no test can catch them.

.. table:: Partition survivors

   ============================== ===================================================================
   Mutant                         Why no port sees it
   ============================== ===================================================================
   rfd_lane.sv:110, 2 mutants     the hold arm of the slot toggle acts only while the lane is idle,
                                  where the slot selects a term that the next load overwrites
   rfd_return.sv:119, bit 1       the word count steps 0, 3, 2, 1, 4 instead of 0 to 4 and still
                                  ends a segment on every fifth word
   rfd_seg_queue.sv:58            a bypass in the cycle after the queue's last read needs a free
                                  lane that segments four cycles apart never leave
   ============================== ===================================================================
