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

2 Budgets Against Flat Timing
=============================

The budgets of Section 1 were compared with flat timing of the routed top,
in which each of ``u_decode0`` to ``u_decode3`` is the partition's routed
netlist with its extracted parasitics. The budgeted run times the partition
alone against its port budgets, and the flat run times the same paths
across the pins of the four copies, at SS and at FF.

Every figure in this section comes from one run of ``make flat-timing``
with ``BUILD=build/flatb``, at commit 827c4b0, on the following layout
pair:

- the top's route 3, routed at commit 7991939 against the partition's
  views (DEF SHA-256 beginning ``204293b235a88481``)
- the partition route that the top merged, kept in ``build/irfix``
  (DEF SHA-256 beginning ``f648d5a99c9585c2``)

The target writes the tables of this section into ``budget.txt`` beside
its other results, with the fingerprints of the two DEFs. The copy of this
run is ``runs/flat_timing_budget.txt``. A later layout pair is explained by
running the target on it and reading the same columns.

2.1 Terms
---------

Each port class is represented by its worst path. In the budgeted run this
is the worst path from or to any bit of the class, and in the flat run the
worst path through any bit of any copy, found by a path search.

The difference between the two slacks is split into four terms, which add
up to it exactly. The table below defines each term as it enters the
slack. A wire across a pin is counted with the level that receives it.

.. table:: Terms of the difference

   =========== =================================================== ===================================================
   Term        Budgeted run                                        Flat run
   =========== =================================================== ===================================================
   Partition   the partition's path to or from the port, under     the same path, loaded and driven by the top's
               5 fF or a ``BUFx2_ASAP7_75t_R``, with the setup or  own cells and wire
               hold time of a partition register
   Top         562 ps, and for an input the delay of the           the top's path to or from its spine register,
               driving cell                                        with that register's setup or hold time
   Reference   mean clock arrival at capture less that at          the same, partition register against the top's
               launch, partition register against the reference    register
               register
   OCV         pessimism of the 5% derates on both clocks          the same, less the clock reconvergence
                                                                   pessimism removal (CRPR)
   =========== =================================================== ===================================================

The timer reads the reference register's clock on the same side as the
data, late for setup and early for hold. An input budget is therefore
launched late at the reference and captured early inside the partition,
and carries the OCV of both clocks (about 60 ps at SS). An output budget is
launched and captured on the same side and carries none. In the flat run an
output path carries the derates of about 610 ps of launch clock and 530 ps
of capture clock, less 16 ps of CRPR on the few top buffers that both
share.

Note that the slack that the flat check reads at a pin's loads carries the
CRPR of the worst path into each endpoint, not that of the path through the
pin. For ``dsp_credit``, ``dsp_valid`` and ``ret_credit`` the pins read 4
to 36 ps more than the path search, because another path into the same
register shares more of the clock tree with it, as the path from the top's
reset register into ``dispatch_credit[2]`` does. The path search gives the
figures below, and a negative result of it fails the check.

2.2 Results by Port Class
-------------------------

The tables below give the slack of the worst path of each class in ps,
with Diff the flat slack less the budgeted slack. A negative figure means
that the layout gives the port less than its budget assumes. The four term
columns add up to Diff.

``ret_valid`` leaves the partition from one register through one inverter,
147 ps at SS. In the top it is the load enable of the return spine stage,
so it reaches the valid register and the multiplexers of the 128 data
registers through an inverter, six buffers and an AO32 gate (388 ps). The
D input of ``out_data[73]``, where the worst path ends, then carries nine
hold buffers (281 ps), which the top's hold repair placed for ``ret_data``
behind the multiplexer. The top's part is therefore 681.8 ps against the
562 ps of the budget. The output budget also carries no OCV, while the flat
path loses 64.4 ps to it.

.. table:: ret_valid, worst path through u_decode0/ret_valid

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   186.7   16.0    -170.7  16.9    -119.8  -2.5    -65.4   top's part 681.8 ps, no OCV in the budget
   SS hold    121.4   116.3   -5.1    -13.7   63.4    9.9     -64.7   no OCV in the budget, top's buffers cover it
   FF setup   272.9   457.6   184.6   10.1    212.5   -1.5    -36.6   top's part 349.5 ps, within the budget
   FF hold    55.5    54.7    -0.8    -9.0    37.3    7.0     -36.1   as at SS
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

The ``ret_valid`` budget is wrong on the top's side. The top's path is a
129-register enable rather than one register, and it needs 682 ps at SS
plus the OCV of an output, where the budget gives 562 ps and no OCV. Set to
this layout, its ``-max`` output delay would be about 733 ps, at which the
budgeted run reads the flat run's 16 ps. The partition needs only 164 ps of
its share, so such a budget would still close.

``ret_data`` enters the same multiplexer from its register through one
inverter. The worst bit in the flat run, ``ret_data[23]`` of ``u_decode3``,
crosses the top through four buffers and eight hold buffers (483.4 ps with
the multiplexer), within its 562 ps. The budgeted run's worst bit is
``ret_data[101]``, whose partition path is 53 ps longer, so the Part column
compares two bits.

.. table:: ret_data, worst paths through u_decode3/ret_data[23] (setup) and u_decode0/ret_data[5] (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   154.4   225.3   70.9    52.8    78.6    7.7     -68.1   top's part 483.4 ps, no OCV in the budget
   SS hold    94.1    134.2   40.1    -4.2    100.6   8.5     -64.8   top's hold buffers exceed the missing OCV
   FF setup   262.5   580.4   317.8   22.9    329.6   2.4     -37.1   as at SS
   FF hold    40.6    54.2    13.6    -3.8    48.4    5.1     -36.1   as at SS
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

``ret_credit`` comes from the top's edge register through one inverter
(189.8 ps at SS, against 569.1 ps of budget and driving cell). The real
driver gives a slower edge than ``BUFx2_ASAP7_75t_R``, which costs the
partition's adder chain about 12 ps.

.. table:: ret_credit, worst paths through u_decode0/ret_credit (SS setup) and u_decode1/ret_credit (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   32.3    404.0   371.7   -11.5   379.3   9.7     -5.9    top's part 189.8 ps, slower edge at the pin
   SS hold    44.0    161.2   117.2   6.1     121.9   -3.2    -7.7    top's part 127.5 ps against 5.6 ps
   FF setup   170.7   636.0   465.3   -3.4    488.4   -13.3   -6.4    top's part 77.3 ps
   FF hold    25.1    74.1    49.0    3.4     56.2    -3.8    -6.8    top's part 59.3 ps against 3.1 ps
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

``dsp_valid`` and ``dsp_data`` come from the dispatch spine registers
through two cells, 179 and 199 ps at SS. The driving cell of the budget
adds 39 ps on ``dsp_valid``, whose net inside the partition carries more
load than a data bit's.

.. table:: dsp_valid, worst paths through u_decode0/dsp_valid (SS setup) and u_decode1/dsp_valid (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   35.7    453.6   417.9   -3.8    422.5   5.4     -6.2    top's part 178.7 ps against 601.2 ps
   SS hold    121.7   206.1   84.4    7.2     88.5    -3.5    -7.8    top's part 116.0 ps against 27.5 ps
   FF setup   192.4   679.1   486.8   -9.2    511.2   -9.2    -6.0    top's part 69.7 ps against 580.8 ps
   FF hold    40.8    78.3    37.5    7.9     39.8    -3.2    -7.0    top's part 54.4 ps against 14.6 ps
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

.. table:: dsp_data, worst paths through u_decode1/dsp_data[48] (SS setup) and u_decode0/dsp_data[229] (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   68.3    419.5   351.2   -10.3   368.1   1.5     -8.1    top's part 199.0 ps against 567.1 ps
   SS hold    72.5    177.1   104.6   9.7     106.4   -4.8    -6.7    top's part 110.3 ps against 3.9 ps
   FF setup   213.2   666.8   453.6   2.9     469.6   -12.8   -6.2    top's part 94.4 ps
   FF hold    24.9    67.1    42.2    5.5     51.4    -8.7    -6.1    top's part 53.5 ps against 2.0 ps
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

``dsp_credit`` reaches the top's credit register through the reset gate
and six hold buffers (237.1 ps at SS). The output budget carries no OCV,
which is most of the hold difference.

.. table:: dsp_credit, worst paths through u_decode2/dsp_credit (setup) and u_decode1/dsp_credit (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   135.2   408.2   273.1   13.0    324.9   0.4     -65.2   top's part 237.1 ps, no OCV in the budget
   SS hold    167.6   105.5   -62.1   -6.2    11.6    -0.0    -67.5   no OCV in the budget
   FF setup   221.4   646.3   424.9   6.1     444.8   10.1    -36.1   as at SS
   FF hold    99.1    64.8    -34.3   -5.4    7.5     1.0     -37.5   no OCV in the budget
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

``rst_n`` comes from the top's register ``partition_rst_n`` through an
inverter and four buffers of its tree (351.0 ps at SS). The slower edge of
the real net costs the partition 15 ps at setup.

.. table:: rst_n, worst paths through u_decode1/rst_n (setup) and u_decode0/rst_n (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   129.0   361.6   232.6   -15.3   246.4   8.0     -6.6    top's part 351.0 ps against 597.4 ps
   SS hold    52.7    275.7   223.0   16.7    218.8   -6.0    -6.4    top's part 250.3 ps against 31.5 ps
   FF setup   231.7   631.9   400.2   -16.1   409.8   12.4    -6.0    top's part 168.1 ps
   FF hold    18.7    119.5   100.8   16.4    101.1   -10.9   -5.8    top's part 116.3 ps against 15.2 ps
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

In the flat run the scan pins of the copies connect straight to the top's
scan ports, so their paths start or end at a port under the top's 300 ps
scan budget rather than at a register. The top's part of ``scan_in`` is
that budget, 67 ps of the top's driving cell on the port and 262 ps of
buffered wire to the east copies, against 611 ps in the budgeted run.
Since it starts at a port, the flat path gets no CRPR, and its OCV is
23 ps more than the budget's. ``scan_out`` ends at the top's output budget,
which carries no OCV either.

.. table:: scan_in and scan_out, worst paths through u_decode3/scan_in[1], u_decode1/scan_in[1], u_decode3/scan_out[2] and u_decode0/scan_out[0] at SS

   ================== ======= ======= ======= ======= ======= ======= ======= ==========================================
   Check              Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ================== ======= ======= ======= ======= ======= ======= ======= ==========================================
   scan_in SS setup   82.3    50.0    -32.3   20.8    -18.2   -11.6   -23.2   top's 300 ps budget and wire, no CRPR
   scan_in SS hold    56.5    155.0   98.5    19.9    109.4   -6.0    -24.7   top's part 141.5 ps against 32.1 ps
   scan_in FF setup   211.1   290.0   78.9    -8.9    101.6   1.4     -15.2   top's part 481.9 ps against 583.6 ps
   scan_in FF hold    25.1    85.8    60.7    17.7    62.9    -4.1    -15.8   top's part 82.1 ps against 19.2 ps
   scan_out SS setup  136.4   189.9   53.5    -1.8    41.1    11.3    2.8     top's 300 ps budget and wire
   scan_out SS hold   118.2   235.8   117.6   0.1     115.2   0.4     1.8     top's part 115.2 ps against 0 ps
   scan_out FF setup  219.9   350.7   130.8   2.7     126.5   0.2     1.4     as at SS
   scan_out FF hold   49.9    124.1   74.3    -0.4    70.7    3.2     0.8     top's part 70.7 ps against 0 ps
   ================== ======= ======= ======= ======= ======= ======= ======= ==========================================

Across every class the Ref column stays within 13.3 ps, so the top's spine
registers are clocked close to the partition's mean arrival, from which the
budgets count. The differences come from the two data parts and from OCV on
the outputs.

2.3 Budgets Found Wrong
-----------------------

The following budgets misstate the layout and stand as pending changes to
Section 1, whose figures are left as they are.

.. table:: Pending budget changes

   ================= ===============================================================================================
   Budget            Finding
   ================= ===============================================================================================
   ``ret_valid``     The top's side is a 129-register enable with the hold buffers of ``ret_data``, 682 ps at SS
                     where the budget gives 562 ps. About 733 ps of ``-max`` matches this layout.
   Output budgets    ``ret_valid``, ``ret_data``, ``dsp_credit`` and ``scan_out`` carry no OCV, because the
                     reference register's clock is read on the data's side. Where the flat path ends at a top
                     register, as for the first three, it loses 65 to 68 ps at SS and 36 to 38 ps at FF to OCV.
   ================= ===============================================================================================

2.4 Reset to the Top's Outputs
------------------------------

The top's ``rst_n`` reaches every valid and ready output through one gate
(Gwalior-RFD Floorplan, Section 10). The table below gives the flat slack
of these combinational paths with the top's port budgets, 200 ps on
``rst_n`` and the output budget given per port. The east edge has no ports,
so the nine outputs are all of them. ``mc_req_ready`` is the tightest, with
8.6 ps of setup slack at SS. The flat check lists these paths but does not
judge them, since they never cross a partition.

.. table:: Flat slack from rst_n, ps

   =================== ====== ========== ======== ======= ======== =======
   Output              Edge   Budget     SS setup SS hold FF setup FF hold
   =================== ====== ========== ======== ======= ======== =======
   ``fab_req_valid``   North  420        103.4    149.8   175.2    89.9
   ``fab_rsp_ready``   North  420        128.9    121.9   189.3    73.4
   ``mc_req_ready[0]`` South  610        9.8      63.2    48.6     35.0
   ``mc_req_ready[1]`` South  610        8.6      64.4    47.8     35.7
   ``mc_req_ready[2]`` South  610        9.7      63.2    48.6     35.0
   ``mc_req_ready[3]`` South  610        11.7     66.7    47.2     34.7
   ``mc_rsp_valid``    South  470        90.8     116.6   154.5    63.9
   ``cfg_in_ready``    West   375        88.3     203.7   176.1    127.9
   ``cfg_out_valid``   West   375        126.7    163.6   197.5    106.8
   =================== ====== ========== ======== ======= ======== =======

2.5 Limits
----------

Only the worst path of each class is split into terms. Where the worst
bits of the two runs differ, as for ``ret_data``, the Part column compares
two bits.

The partition's Liberty view is read by neither run, so it plays no part
in the differences above. Whether the view agrees with flat timing was not
checked here. The hold buffers on the return spine's D inputs were placed
by the top's hold repair against that view, and whether the flat design
needs all of them was not examined either.

Coupling between the two levels is grounded, as in the flat check, so no
crosstalk across the pins is timed.
