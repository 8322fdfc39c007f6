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

A budget counts from one reference register, whose clock the timer reads
on the same side as the data. An input budget is thus launched late at the
reference and captured early in the partition, and carries the derates of
both clocks, as the flat path does. An output budget is launched and
captured on the same side and carries none, while the flat path of an
output that ends at a top register loses 59 to 61 ps at SS and 32 to 34 ps
at FF to the derates of its two clocks (release 1.1, section 2). From
release 1.2 each budget therefore carries the flat path's derates itself:

- An output's ``-max`` is the top's 562 ps plus the derates of the flat
  path at SS. These took 59 to 61 ps on release 1.1's trees, and scaled to
  the shorter trees of release 1.2 (section 3) they come to about 46 ps, so
  the outputs get 50 ps more, 612 ps, which leaves the partition 937.4 - 28
  - 612 = 297 ps. Its slowest output path, ``ret_data`` from its register
  through one inverter and the port buffer, took 239 ps at SS in release
  1.1.
- An output's hold slack is its arrival plus its ``-min`` output delay, so
  a negative ``-min`` is the one that asks more of the partition. The flat
  hold of ``ret_valid`` fell 53.5 ps short of its budgeted hold at SS with a
  ``-min`` of 0 on release 1.1's trees, almost all of it derates, which the
  shorter trees of release 1.2 take to about three quarters. Each output
  gets ``-min`` -45 ps: the partition holds its outputs 45 ps past its mean. The partition pads
  its outputs for it, each on its own path, and the top needs no hold cells
  behind the return spine's multiplexers, which in release 1.1 also
  lengthened the ``ret_valid`` enable.
- An input's ``-min`` is the top's earliest arrival at the pin less the
  reference and derate terms of the flat path and a margin. The top's
  fastest path to a data input, from a spine register through its wire and
  the partition's port buffer, took 51.4 ps at FF (``dsp_valid``), 51.5 ps
  (``dsp_data``) and 55.6 ps (``ret_credit``) in release 1.1, and the
  reference and derate terms took up to 13.4 ps of it, so the data inputs
  get 30 ps. ``rst_n`` and ``scan_in``, whose earliest paths took 108 ps and
  167 ps, get 40 ps. With a ``-min`` of 0 the partition padded its inputs
  for the whole 49 ps that their hold needs at FF.
- ``scan_in`` comes from the tester's pin across the die under the top's
  300 ps scan budget, and its flat path took 680 ps at SS with the wire, so
  in shift mode its ``-max`` is 720 ps. Shift mode's 10 ns period leaves the
  partition's side ample room. Layout times the scan paths at the
  functional period, where ``scan_in`` keeps the data ports' 562 ps.
  ``scan_out`` crosses the die to the tester's pin the same way, so in
  shift mode its ``-max`` is 720 ps too: at 562 ps the flat slack of
  ``u_decode3/scan_out[0]`` at SS fell 59.6 ps under its budgeted slack on
  the 1.2 layouts. It ends at a top port, not at a register, so its
  ``-min`` stays 0.

The table below gives the budgets as input and output delays of the
partition's constraints, with the pins in their order on the east edge.

.. table:: Port budgets and pin order, release 1.2 (release 1.1 in brackets)

   ============== ===== ============ =========== ==================================
   Port           Dir   -max (ps)    -min (ps)   Place on the east edge, from south
   ============== ===== ============ =========== ==================================
   ret_valid      out   612 (562)    -45 (0)     lower half, first
   ret_data       out   612 (562)    -45 (0)     lower half, bits 0 to 127
   ret_credit     in    562          30 (0)      lower half, last
   clk            in    clock        clock       middle, first
   rst_n          in    562          40 (0)      middle
   scan_en        in    300          0           middle
   scan_in        in    720 (562)    40 (0)      middle, bits 0 to 2
   scan_out       out   720 (562)    0           middle, bits 0 to 2
   dsp_valid      in    562          30 (0)      upper half, first
   dsp_data       in    562          30 (0)      upper half, bits 0 to 255
   dsp_credit     out   612 (562)    -45 (0)     upper half, last
   ============== ===== ============ =========== ==================================

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs carry 5 fF.
``scan_en`` has a budget only in layout, where it is left free so that
shift paths are timed and repaired. Sign-off holds it at 0 in ``func`` and
at 1 in ``shift``.

Every port's flat slack, the worst over the four copies, must be at least
its budgeted slack at SS and at FF in both modes. ``make flat-timing``
judges this for every bit, with no tolerance.

2 Budgets Against Flat Timing
=============================

The final layout pair was timed flat by ``make flat-timing`` in the main
build folder: the top routed with the flow of commit 3498de1, after its
ECO stage (DEF SHA-256 beginning ``797e85a1a8c5daaf``), and the partition
of its passing sign-off (``7f5fc12d2f71b875``). The check passes at SS and
FF in both modes. Its outputs are runs/flat_timing_slow.txt,
runs/flat_timing_fast.txt and runs/flat_timing_budget.txt, which hold the
per-class tables of the sections below for this pair. The table below
gives the worst boundary slack over the four copies, as the pins read it.

.. table:: Worst boundary slack on the final pair, ps

   ============ ======= ========= ==============================
   Corner, mode Check   Slack     Port
   ============ ======= ========= ==============================
   SS func      setup   67.5      ``u_decode3/ret_valid``
   SS func      hold    100.9     ``u_decode0/ret_data``
   FF func      setup   487.9     ``u_decode3/ret_valid``
   FF func      hold    48.0      ``u_decode3/ret_data``
   SS shift     setup   9112.4    ``u_decode3/scan_in``
   SS shift     hold    152.6     ``u_decode1/scan_in``
   FF shift     setup   9352.4    ``u_decode3/scan_in``
   FF shift     hold    85.5      ``u_decode1/scan_in``
   ============ ======= ========= ==============================

On this pair ``ret_valid`` reads +67.5 ps flat against +133.3 ps budgeted
at SS. Of the -65.8 ps, the top's side of the path takes 8.2 ps more than
its 562 ps, the OCV that an output budget leaves out costs 60.5 ps, the
reference clocks give back 4.2 ps and the partition's side 1.2 ps less.
The finding of section 2.3 thus holds on the final pair, mostly through
the missing OCV, and stands in the pending list. The layout pair before
this one, with the top of commit 445d4e3, read +53.2 ps with 32.9 ps on
the top's side. The rest of this section works the same terms through on
an earlier pair below, whose figures differ from the final pair's by up to
about 20 ps a class.

2.0 The Earlier Pair
--------------------

The budgets of Section 1 were compared with flat timing of the routed top,
in which each of ``u_decode0`` to ``u_decode3`` is the partition's routed
netlist with its extracted parasitics. The budgeted run times the partition
alone against its port budgets, and the flat run times the same paths
across the pins of the four copies, at SS and at FF. The scan ports are
compared in shift mode, since the top declares them false in the
functional mode, and every other port in the functional mode.

Every figure in this section comes from one run of ``make flat-timing``
with ``BUILD=build/flatc``, with the flat check of commit d126d86, on the
layout pair of the clock tree rework (commits cfcfc20 to 730f2bd):

- the top's final layout after its ECO stage, with copied clock gates, scan
  chains in clock-leaf order and the reset gate pair of
  ``mc_req_ready[0]`` merged (DEF SHA-256 beginning ``2edaef9bd1f838ea``).
  Its whole sign-off did not pass, on crossings and IR drop, and the top
  was laid out again after this run.
- the partition's final layout, on which its own sign-off passes (DEF
  SHA-256 beginning ``7f5fc12d2f71b875``)

The check passes at both corners in both modes. The table below gives the
worst boundary slack over the four copies.

.. table:: Worst boundary slack, ps

   ============ ======= ========= ================================================================
   Corner, mode Check   Slack     Path
   ============ ======= ========= ================================================================
   SS func      setup   49.0      ``u_decode0/ret_valid`` to ``g_spine[0].u_ret_spine.out_data[77]``
   SS func      hold    81.5      ``u_decode3/ret_data[0]`` to ``g_spine[3].u_ret_spine.out_data[0]``
   FF func      setup   475.4     ``u_decode0/ret_valid`` to ``g_spine[0].u_ret_spine.out_data[77]``
   FF func      hold    29.8      ``u_decode3/ret_data[0]`` to ``g_spine[3].u_ret_spine.out_data[0]``
   SS shift     setup   9079.2    ``scan_in[7]`` through ``u_decode2/scan_in[1]``
   SS shift     hold    265.6     ``u_decode1/scan_out[0]`` to ``scan_out[3]``
   FF shift     setup   9337.2    ``scan_in[7]`` through ``u_decode2/scan_in[1]``
   FF shift     hold    135.6     ``u_decode1/scan_out[0]`` to ``scan_out[3]``
   ============ ======= ========= ================================================================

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
and carries the OCV of both clocks (about 55 ps at SS). An output budget is
launched and captured on the same side and carries none. In the flat run a
path between registers carries the derates of about 500 ps of launch clock
and 440 ps of capture clock, less 15.7 ps of CRPR on the top buffers that
both share.

The partition's output wire is counted with the partition in the budgeted
run, which has no receiving level, and with the top in the flat run. On
``dsp_credit``, whose net has no port buffer, this moves 40 to 45 ps from
the Part column to the Top column.

Note that the slack that the flat check reads at a pin's loads carries the
CRPR of the worst path into each endpoint, not that of the path through the
pin. For ``dsp_credit`` and ``ret_credit`` the pins read 3 to 20 ps more
than the path search, because another path into the same register shares
more of the clock tree with it. The path search gives the figures below,
and a negative result of it fails the check.

2.2 Results by Port Class
-------------------------

The tables below give the slack of the worst path of each class in ps,
with Diff the flat slack less the budgeted slack. A negative figure means
that the layout gives the port less than its budget assumes. The four term
columns add up to Diff.

``ret_valid`` leaves the partition from one register through an inverter,
a hold buffer and the port buffer, 222.6 ps at SS. In the top it is the load
enable of the return spine stage, so it reaches the valid register and the
multiplexers of the 128 data registers through an inverter, six buffers and
an AO32 gate (380 ps). The D input of ``out_data[77]``, where the worst path
ends, then carries three hold buffers (202 ps), which the top's hold repair
placed for ``ret_data`` behind the multiplexer. With the setup time of
14.8 ps the top's part is 597.1 ps against the 562 ps of the budget. The
output budget also carries no OCV, while the flat path loses 59.8 ps to it.

.. table:: ret_valid, worst paths through u_decode0/ret_valid (setup) and u_decode2/ret_valid (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   133.3   49.0    -84.4   1.3     -35.1   9.1     -59.8   top's part 597.1 ps, no OCV in the budget
   SS hold    180.5   127.0   -53.5   1.3     23.9    -18.9   -59.8   no OCV in the budget, 18.9 ps of skew
   FF setup   251.2   475.4   224.3   1.6     252.3   3.7     -33.3   top's part 309.7 ps, within the budget
   FF hold    78.8    47.1    -31.7   -0.5    14.6    -12.1   -33.8   as at SS
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

The ``ret_valid`` budget is still wrong on the top's side, by less than on
the earlier layout pair, where the top's part was 681.8 ps with nine hold
buffers. The top's path is a 129-register enable rather than one register,
and it needs 597 ps at SS plus the OCV of an output, where the budget gives
562 ps and no OCV. Set to this layout, its ``-max`` output delay would be
about 646 ps, at which the budgeted run reads the flat run's 49 ps. The
partition needs 223 ps of its share, so such a budget would still close.

``ret_data`` enters the same multiplexer from its register through one
inverter. The worst setup bit in the flat run, ``ret_data[67]`` of
``u_decode0``, crosses the top through a hold buffer, the multiplexer and
three more hold buffers (289.9 ps with the setup time), within its 562 ps.
The budgeted run's worst bit is ``ret_data[126]``, whose partition path
carries a hold buffer and the port buffer and is 62 ps longer, so the Part
column compares two bits. The worst hold bit, ``ret_data[0]`` of
``u_decode3``, reaches its spine register through the multiplexer alone.
Its flat hold slack is 46.3 ps under the budgeted, mostly for the 61 ps of
OCV that the output budget leaves out.

.. table:: ret_data, worst paths through u_decode0/ret_data[67] (SS setup), u_decode0/ret_data[39] (FF setup) and u_decode3/ret_data[0] (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   116.0   399.2   283.3   62.5    272.1   9.2     -60.5   top's part 289.9 ps, no OCV in the budget
   SS hold    127.8   81.5    -46.3   12.8    10.6    -8.7    -61.0   no OCV in the budget, no hold buffer in the top
   FF setup   240.3   662.5   422.2   17.4    433.6   4.5     -33.2   top's part 128.4 ps
   FF hold    55.1    29.8    -25.3   5.6     6.2     -3.4    -33.7   as at SS
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

``ret_credit`` comes from the top's edge register through an
``HB1xp67_ASAP7_75t_R`` delay cell and an inverter (241.7 ps at SS with the
register, against 568.0 ps of budget and driving cell). The real driver gives a slower edge than
``BUFx2_ASAP7_75t_R``, which costs the partition's adder chain about 13 ps.

.. table:: ret_credit, worst paths through u_decode2/ret_credit (setup) and u_decode3/ret_credit (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   58.6    357.1   298.5   -13.5   326.3   -10.4   -4.0    top's part 241.7 ps, slower edge at the pin
   SS hold    36.9    168.6   131.8   5.8     122.4   9.6     -6.0    top's part 127.4 ps against 5.0 ps
   FF setup   180.7   621.9   441.3   -5.6    457.8   -5.8    -5.2    top's part 107.4 ps
   FF hold    22.6    81.0    58.4    3.0     55.9    5.2     -5.6    top's part 58.5 ps against 2.6 ps
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

``dsp_valid`` and ``dsp_data`` come from the dispatch spine registers
through an inverter, and ``dsp_data`` also through an ``HB1xp67_ASAP7_75t_R``
delay cell, 150 and 214 ps at SS with the register. Both carry two hold
buffers inside the partition, placed by its own hold repair against the
budget's zero ``-min`` delay.

.. table:: dsp_valid, worst paths through u_decode2/dsp_valid (SS setup), u_decode1/dsp_valid (FF setup), u_decode3/dsp_valid (SS hold) and u_decode0/dsp_valid (FF hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   74.7    468.3   393.5   -9.8    419.2   -12.2   -3.7    top's part 149.8 ps against 569.1 ps
   SS hold    88.4    202.7   114.3   6.2     106.9   4.8     -3.6    top's part 112.1 ps against 5.2 ps
   FF setup   207.0   688.3   481.3   -3.4    499.6   -11.2   -3.7    top's part 65.7 ps against 565.4 ps
   FF hold    32.7    80.4    47.7    5.4     53.9    -8.9    -2.7    top's part 56.6 ps against 2.7 ps
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

.. table:: dsp_data, worst paths through u_decode1/dsp_data[179] (setup) and u_decode0/dsp_data[226] (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   72.7    413.3   340.6   1.7     350.0   -7.1    -4.0    top's part 214.2 ps against 564.2 ps
   SS hold    72.9    188.7   115.8   9.1     112.2   -4.1    -1.4    top's part 114.3 ps against 2.1 ps
   FF setup   214.1   668.5   454.5   0.3     465.4   -6.6    -4.6    top's part 97.8 ps
   FF hold    30.1    69.6    39.5    2.6     50.2    -10.7   -2.7    top's part 51.1 ps against 0.9 ps
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

``dsp_credit`` reaches the top's credit register through two buffers and
an AND2 gate (168.2 ps at SS with the setup time), and no longer through
hold buffers. The output budget carries no OCV, which is
most of the hold difference.

.. table:: dsp_credit, worst paths through u_decode2/dsp_credit (setup) and u_decode1/dsp_credit (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   142.7   535.6   392.8   45.3    393.8   13.2    -59.5   top's part 168.2 ps, output wire in the top
   SS hold    160.0   148.1   -11.9   -40.2   99.3    -11.7   -59.3   no OCV in the budget
   FF setup   226.2   694.0   467.8   42.4    455.5   2.3     -32.5   as at SS
   FF hold    96.7    84.9    -11.9   -38.1   68.9    -10.2   -32.4   no OCV in the budget
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

``rst_n`` comes from the top's register ``partition_rst_n`` through an
inverter and up to seven buffers of its tree (431.5 ps at SS with the
register). The slower edge of the real net costs the partition 12 ps at
setup.

.. table:: rst_n, worst paths through u_decode1/rst_n (setup) and u_decode2/rst_n (hold)

   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   Check      Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================
   SS setup   132.8   271.0   138.2   -12.2   166.5   -12.4   -3.8    top's part 431.5 ps against 598.1 ps
   SS hold    58.0    305.8   247.8   13.2    230.1   8.6     -4.0    top's part 262.1 ps against 32.1 ps
   FF setup   238.1   581.8   343.7   -13.8   367.6   -6.3    -3.7    top's part 210.3 ps
   FF hold    24.0    139.2   115.2   5.7     114.9   -0.9    -4.4    top's part 130.2 ps against 15.3 ps
   ========== ======= ======= ======= ======= ======= ======= ======= ==============================================

The scan pins of the copies connect straight to the top's scan ports, so
their flat paths start or end at a port under the top's 300 ps scan budget
rather than at a register. They are compared in shift mode at its 10 ns
period, where setup has more than 9 ns of slack and hold is the check that
matters. The top's part of ``scan_in`` at SS is the budget, 76.9 ps of the
driving cell on ``scan_in[7]`` and 303.0 ps of eleven buffers to
``u_decode2``, 679.9 ps in all. The top's scan constraints assumed about
230 ps of wire. The 380 ps measured here matter only at shift speed, since
scan data is not timed at the functional period. The worst bits of the two runs differ for
``scan_in``, so its Part column compares two bits.

.. table:: scan_in and scan_out in shift mode, worst paths through u_decode2/scan_in[1] and [2], u_decode2/scan_out[1] (SS setup), u_decode2/scan_out[2] (FF setup) and u_decode1/scan_out[0] (hold)

   ================== ======= ======= ======= ======= ======= ======= ======= ==========================================
   Check              Budget  Flat    Diff    Part    Top     Ref     OCV     Cause
   ================== ======= ======= ======= ======= ======= ======= ======= ==========================================
   scan_in SS setup   9147.9  9079.2  -68.7   58.0    -112.6  1.7     -15.8   top's 300 ps budget and 380 ps of wire
   scan_in SS hold    56.6    278.3   221.7   -5.2    242.7   1.3     -17.1   top's part 284.4 ps against 41.7 ps
   scan_in FF setup   9262.7  9337.2  74.6    36.8    45.5    4.9     -12.7   top's part 519.3 ps against 564.8 ps
   scan_in FF hold    27.0    159.2   132.2   -0.8    150.0   -3.3    -13.7   top's part 166.8 ps against 16.8 ps
   scan_out SS setup  9197.4  9171.9  -25.5   -2.2    -20.5   1.3     -4.1    top's 300 ps budget and wire, 582.5 ps
   scan_out SS hold   148.6   265.6   117.0   3.4     122.5   -5.1    -3.8    top's part 122.5 ps against 0 ps
   scan_out FF setup  9285.4  9379.0  93.6    6.6     92.0    -4.4    -0.6    top's part 470.0 ps
   scan_out FF hold   63.9    135.6   71.7    2.0     72.5    -2.8    0.0     top's part 72.5 ps against 0 ps
   ================== ======= ======= ======= ======= ======= ======= ======= ==========================================

Across every class the Ref column stays within 18.9 ps, so the top's spine
registers are clocked close to the partition's mean arrival, from which the
budgets count. The differences come from the two data parts and from OCV on
the outputs that end at a top register.

2.3 Budgets Found Wrong
-----------------------

The following budgets misstated the layouts of releases 1.0 and 1.1. From
release 1.2 Section 1 gives every output budget the derates of its flat
path, and ``ret_valid``'s top side is judged against 612 ps.

.. table:: Pending budget changes

   ================= ===============================================================================================
   Budget            Finding
   ================= ===============================================================================================
   ``ret_valid``     The top's side is a 129-register enable with three hold buffers of ``ret_data`` behind the
                     multiplexer, 597 ps at SS where the budget gives 562 ps. About 646 ps of ``-max`` matches
                     this layout.
   Output budgets    ``ret_valid``, ``ret_data``, ``dsp_credit`` and ``scan_out`` carry no OCV, because the
                     reference register's clock is read on the data's side. Where the flat path ends at a top
                     register, as for the first three, it loses 59 to 61 ps at SS and 32 to 34 ps at FF to OCV.
   ================= ===============================================================================================

2.4 Reset to the Top's Outputs
------------------------------

From release 1.1 the top's ``rst_n`` reaches one register, the first stage
of the reset pipeline beside its pin, and no output, under an input budget
of 610 ps. The flat check of the 1.1 top (``make flat-timing-eco``) fails if
any path from ``rst_n`` to an output remains, and reports the register
instead. The table below gives its flat slack.

.. table:: Flat slack from rst_n, release 1.1, ps

   ============================== ======= ======== ======= ======== =======
   Endpoint                       Budget  SS setup SS hold FF setup FF hold
   ============================== ======= ======== ======= ======== =======
   ``u_reset.stage1_n`` D         610     24.4     63.2    155.3    25.3
   ============================== ======= ======== ======= ======== =======

The path is a buffer of the ``rst_n`` net and the five hold buffers ahead
of the register, three of which the ECO set to a lower threshold
(runs/rfd_top_eco.rst). Its figures come from the flat run of the 1.1 top
with the 1.0 partitions (runs/flat_timing_1.1_budget.txt); every partition
port there reads as in release 1.0, within 0.1 ps in functional mode and
1.0 ps on the scan ports in shift mode.

In release 1.0 ``rst_n`` reached every valid and ready output through one
gate (Gwalior-RFD Floorplan, section 10), under 200 ps on ``rst_n`` and the
output budget of each port. The table below keeps the flat slack of those
combinational paths from the 1.0 layouts (runs/flat_timing_budget.txt).

.. table:: Flat slack from rst_n, release 1.0, ps

   =================== ====== ========== ======== ======= ======== =======
   Output              Edge   Budget     SS setup SS hold FF setup FF hold
   =================== ====== ========== ======== ======= ======== =======
   ``fab_req_valid``   North  420        99.6     150.7   173.6    86.8
   ``fab_rsp_ready``   North  420        115.3    141.2   184.5    82.0
   ``mc_req_ready[0]`` South  610        4.5      69.0    45.7     38.5
   ``mc_req_ready[1]`` South  610        9.6      67.6    46.7     35.0
   ``mc_req_ready[2]`` South  610        12.7     65.5    48.3     33.7
   ``mc_req_ready[3]`` South  610        12.6     65.6    48.2     33.7
   ``mc_rsp_valid``    South  470        86.7     117.5   158.0    61.2
   ``cfg_in_ready``    West   375        84.1     204.2   176.9    124.5
   ``cfg_out_valid``   West   375        90.7     198.7   183.4    118.7
   =================== ====== ========== ======== ======= ======== =======

``mc_req_ready[0]`` was the tightest, with 4.5 ps of setup slack at SS. Its
path was the port buffer of ``rst_n``, an AND3 and the port buffer of the
output (94.9 ps with the input's driving cell), against the 99.4 ps that
the two budgets and the 28 ps of uncertainty left.

2.5 Limits
----------

Only the worst path of each class is split into terms. Where the worst
bits of the two runs differ, as for ``ret_data`` and ``scan_in``, the Part
column compares two bits.

The partition's Liberty view is read by neither run, so it plays no part
in the differences above. Whether the view agrees with flat timing was not
checked here. The hold buffers on the return spine's D inputs were placed
by the top's hold repair against that view, and whether the flat design
needs all of them was not examined either.

The scan classes are timed in shift mode with SE left unknown at the clock
gates (Gwalior-RFD Flat Timing, Section 1). The other classes are compared
in the functional mode only.

Coupling between the two levels is grounded, as in the flat check, so no
crosstalk across the pins is timed.

3 Clock Insertion
=================

The port budgets of Section 1 count from the mean clock arrival at the
registers of each level, so the partition's insertion delay cancels at a
boundary only if the top's registers are clocked as late as the
partition's. The top's tree therefore balances its registers to the
partition's clock tree arcs. From release 1.2 the trees are planned as in
the design specification, section 6.5, and the targets below replace
those of release 1.1.

3.1 Targets
-----------

The table below gives the targets of release 1.2, with the figures of
release 1.1's final layouts for comparison, from the run record Clock
Trees, Hold Padding and Power, Release 1.1.
Insertion is the clock arrival at the register clock pins, from the
level's clock pin, SRAMs and partitions left out.

.. table:: Insertion targets, ps

   ========================================== ============== ========= ============== =========
   Figure                                     SS target      SS, 1.1   FF target      FF, 1.1
   ========================================== ============== ========= ============== =========
   partition registers, mean                  at most 260    325.8     about 145      178.9
   partition registers, max less min          at most 37     37.7      at most 30     30.4
   top clock port to partition clock pins     balance +/- 5  208-211   balance +/- 10 120-128
   top registers, mean                        at most 420    507.8     about 230      291.3
   top registers, max less min, no offset     at most 33     33.5      at most 25     20.6
   ========================================== ============== ========= ============== =========

The balance is the arrival at a partition's clock pin that puts the
partition's register mean, which its views carry, on the top's register
mean. The partition thus expects its clock pin at the top's register mean
less its own, and ``make clock-table`` gives both figures for each copy.
Every boundary class of ``make flat-timing`` must then show a reference
term, the mean arrival at capture less that at launch, within 15 ps at SS
and at FF, which is what the budgets of Section 1 count on.

3.2 The View's Insertion
------------------------

The partition's own report gives the mean, 325.8 ps at SS. The top reads
the partition's insertion from the ``max_clock_tree_path`` arc of its
Liberty view, which is the latest register's arrival: 340.4 to 347.4 ps at
SS for an input slew of 20 to 40 ps, 342 to 345 ps at the slew that the
top delivers (24 to 33 ps), and 198.7 to 202.7 ps at FF. The top's timer
adds its late derate of 5% to that arc as to any cell arc.

The remaining difference, about 17 ps from the latest register to the
mean and 17 ps of derate at SS, is right for the tree builder, which must
not clock the top's registers ahead of the partition's latest ones. It is
also why the top's registers come about 15 ps ahead of the partitions'
mean: port budgets lose that much on the dispatch side and gain it on the
return side.

The views are written one corner a session, from the functional
constraints with no driving cell on any port, so that each view has its
own corner's delays and no arc carries a driving cell's delay. The
partition's sign-off reads its clock latency as 325.2 ps at SS, in step
with the mean above. On the first layouts the partition's sign-off read
341 ps and the top's view 431 to 445 ps (runs/rfd_top_route.rst), on a
partition tree 11 levels deep.

4 Budgets of the 1.2 GHz Grade
==============================

The partition's budgets at 0.8333 ns are derived as those of section 1.
The top's side of every data port gets 60% of the period, 500 ps, and the
partition the rest less the 28 ps of uncertainty, 305.3 ps for an input.
The terms that do not scale with the period stay as they are:

- An output's ``-max`` carries the derates of the flat path at SS on top
  of the top's share. They follow the two levels' insertion delays, not
  the period. Release 1.1's 59 to 61 ps, scaled by the trees of the
  grade's first trial (means of 231 ps and 353 ps against 325.8 ps and
  507.8 ps), come to about 42 ps, and section 1's 46 ps is not that
  scaling. The outputs keep 50 ps, so their ``-max`` is 550 ps and the
  partition's side of an output has 833.3 - 28 - 550 = 255.3 ps. The term
  is read again from the flat run of the grade's layout pair, and an
  output whose flat derates exceed 50 ps takes its ``-max`` from that run.
  In the second trial the slowest output, ``ret_data`` from its register
  through the port buffer, kept +26.1 ps at sign-off.
- An output's ``-min`` of -45 ps and the inputs' minimums (30 ps for data,
  40 ps for ``rst_n`` and ``scan_in``) come from hold, which the period
  does not move. Flat timing checks them again at SS and at FF on the
  layout pair of the grade.
- ``scan_in`` and ``scan_out`` keep 720 ps in shift mode, whose period is
  10 ns at both grades, and the top's share in the functional mode, where
  layout times them.

The table below gives the budgets of the 1.2 GHz grade, with those of the
1.0667 GHz grade in brackets. The pins and their order are those of
section 1.

.. table:: Port budgets at 1.2 GHz

   ============== ===== ============ ===========
   Port           Dir   -max (ps)    -min (ps)
   ============== ===== ============ ===========
   ret_valid      out   550 (612)    -45
   ret_data       out   550 (612)    -45
   ret_credit     in    500 (562)    30
   rst_n          in    500 (562)    40
   scan_in        in    720          40
   scan_out       out   720          0
   dsp_valid      in    500 (562)    30
   dsp_data       in    500 (562)    30
   dsp_credit     out   550 (612)    -45
   ============== ===== ============ ===========

``scan_in`` and ``scan_out`` take the top's share, 500 ps (562 ps), in
the functional mode. ``constraints/rfd_grade.sdc`` holds the share and the
derate term of each grade, and the sign-off configurations of the grade,
``rfd_decode_1200`` and ``rfd_top_1200``, state the same budgets. Flat
timing judges every port's flat slack against its budgeted slack at each
grade with no tolerance.
