.. ===========================================================================
.. partition_budget.rst : port budgets and pin order of the decode partition
.. ===========================================================================

=====================================
Gwalior-RFD Partition Port Budgets
=====================================

1 Budgets
=========

Every data port of ``rfd_decode`` starts or ends at a register on both
sides of the edge. The top's side holds a spine register, its wire to the
pin and the clock-to-output delay, while the partition's side holds one
register and at most a short cone behind it. The top therefore gets 60% of
the period (562 ps) and the partition 40% (375 ps), counted from the mean
clock arrival at the registers.

The table below gives the budgets as input and output delays of the
partition's constraints, with the pins in their order on the east edge.

.. table:: Port budgets and pin order

   ============== ===== ========== ========== ==================================
   Port           Dir   -max (ps)  -min (ps)  Place on the east edge, from south
   ============== ===== ========== ========== ==================================
   ret_valid      out   562        0          lower half, first
   ret_data       out   562        0          lower half, bits 0 to 127
   ret_credit     in    562        0          lower half, last
   clk            in    clock      clock      middle, first
   rst_n          in    562        0          middle
   scan_en        in    300        0          middle
   scan_in        in    562        0          middle, bits 0 to 2
   scan_out       out   562        0          middle, bits 0 to 2
   dsp_valid      in    562        0          upper half, first
   dsp_data       in    562        0          upper half, bits 0 to 255
   dsp_credit     out   562        0          upper half, last
   ============== ===== ========== ========== ==================================

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF.
``scan_en`` has a budget only in layout, where it is left free so that
shift paths are timed and repaired. Sign-off holds it at 0 in ``func`` and
at 1 in ``shift``.

The budgets are a first proposal, to be fixed before partition closure
against the placed top's spine registers.
