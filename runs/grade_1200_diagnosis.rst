.. ===========================================================================
.. grade_1200_diagnosis.rst : release 1.2 layouts timed at 1.2 GHz
.. ===========================================================================

==========================================
Diagnosis at 1.2 GHz of the 1.2 Layouts
==========================================

1 Runs
======

The final layouts of release 1.2 were rebuilt from commit ``a648636`` in an
empty build folder. Their DEFs are byte-identical to the released ones
(top ``e2022b97...``, partition ``18c665cd...``), and they were built with
the flow's period at 0.9374 ns. They were timed at 0.8333 ns with the
constraints of the 1.2 GHz grade (``RFD_GRADE=1200``), whose partition
budgets are the 1.0667 GHz ones scaled with the period: data inputs
``-max`` 500 ps, outputs ``-max`` 544 ps, the minimums unchanged. Setup is
taken at SS with 5% OCV and 28 ps of uncertainty, hold at FF, with scan
flops and clock gates in.

.. table:: Runs read

   ==== ================================================================== ============================================
   Run  What                                                               Figures
   ==== ================================================================== ============================================
   D1   ``signoff run signoff/rfd_decode_1200.toml --only slack,clocks,    setup -30.2 ps, 27 endpoints, TNS -411.5 ps;
        sdc,electrical`` on the 1.2 partition                              hold +13.3 ps; clocks, sdc, electrical pass
   D2   the same with ``rfd_top_1200`` on the 1.2 top                      setup -68.9 ps, 331 endpoints, TNS -6,299
                                                                           ps; ``mc_req_ready`` -14.3 ps; min period
                                                                           at the partition pins -37.5 ps
   D3   D1 and D2 with ``rfd_decode`` and ``rfd_top`` (1.0667 GHz)         +43.1 ps and +35.2 ps, hold +13.3 and
                                                                           +4.6 ps, as in release 1.2
   D4   ``make grade-paths`` on both final databases with D1's and         classes and path shapes of sections 2
        D2's parasitics                                                    and 3
   T1   a trial: the unchanged RTL and flow built with the flow's          sign-off slack at 1.2 GHz: partition +27.2
        period at 0.8333 ns, in a build folder of its own                  ps setup, +13.7 ps hold; top +10.3 ps setup,
                                                                           +2.4 ps hold, ``mc_req_ready`` +13.7 ps
   ==== ================================================================== ============================================

Sign-off's slacks are sorted into classes by ``scripts/grade_classes.py``,
which takes each endpoint's class from ``flow/grade_paths.tcl``. That script
times the same database on the same parasitics, and lists every endpoint
within 60 ps of failing with its class. The class of a path is its port
group where it starts or ends at a port, then an SRAM, a crossing of the
partition edge, a clock gate enable, the lane loop, a fan-out of 32 or
more on the path, and otherwise the unit where it starts.

2 Failing Endpoints by Class
============================

The tables below give sign-off's failing setup endpoints at SS (run D1
and D2) by class, and the least slack of every other class with an
endpoint within 60 ps of failing. Every class not listed, among them the
dispatch and return crossings at the top, the fabric interface, clock gate
enables and scan, keeps more than 60 ps. Scan in shift mode keeps
9,014 ps (partition) and 9,044 ps (top) at 100 MHz.

.. table:: Partition, release 1.2 layout at 0.8333 ns, SS

   ============================ ======== ========= ========== ===========
   Class                        Failing  WNS (ps)  TNS (ps)   Worst (ps)
   ============================ ======== ========= ========== ===========
   lane loop                    25       -30.2     -372.0     -30.2
   return stage logic           2        -22.5     -39.6      -22.5
   return outputs               0                             +7.0
   SRAM writes                  0                             +18.3
   clock gate enables           0                             +34.6
   lane, other                  0                             +42.9
   dispatch inputs              0                             +51.4
   dispatch output              0                             +66.1
   ============================ ======== ========= ========== ===========

.. table:: Top, release 1.2 layout at 0.8333 ns, SS

   ============================ ======== ========= ========== ===========
   Class                        Failing  WNS (ps)  TNS (ps)   Worst (ps)
   ============================ ======== ========= ========== ===========
   MC request inputs            56       -68.9     -2,967.7   -68.9
   configuration inputs         33       -68.2     -735.3     -68.2
   request front end logic      40       -49.7     -1,005.9   -49.7
   reset input                  1        -35.0     -35.0      -35.0
   assembler logic              199      -32.1     -1,544.3   -32.1
   MC request outputs           4        -14.3     -48.4      -14.3
   staging logic                2        -10.5     -10.8      -10.5
   SRAM writes                  0                             +11.4
   packet decoder logic         0                             +36.5
   MC data input                0                             +44.4
   fan-out of 32 or more        0                             +48.9
   fabric outputs               0                             +52.8
   ============================ ======== ========= ========== ===========

The partition's clock pins also miss the minimum period of the release
1.2 partition views by 37.5 ps. That view states the partition's own
slowest internal path, 870.8 ps, which a partition built for 0.8333 ns
will not have.

3 Worst Paths and Causes
========================

The worst paths of each failing class are given below as the flow's
script reads them on sign-off's parasitics (run D4): stages, cell and wire
delay, threshold mix (RVT, LVT, SLVT cells) and the distance from start to
end. Their slacks differ from sign-off's by up to 8 ps at the top, where
the script's port reference register is another one at the mean.

.. table:: Worst paths, partition

   ================== ==================================================== ===== ========================== =============
   Class              Path                                                 Slack Shape                      Cause
   ================== ==================================================== ===== ========================== =============
   lane loop          ``g_lane[1].u_lane.sample[0]`` to ``word_data[125]`` -30.1 19 stages, 633 ps cells,   sizing
                                                                                 40 ps wire, 0/4/15, 34 um
   lane loop          ``g_lane[4].u_lane.current`` to ``term[10]``         -24.0 residual select and shift  sizing
   return stage logic ``u_return.head_bank`` to ``outstanding[6]``         -23.6 14 stages, 651 ps, 1/13/0, threshold
                                                                                 2 um
   return outputs     ``u_return.ret_data[60]`` to ``ret_data[60]``        -19.0 4 stages, 177 ps, 2/0/2,   hold padding,
                                                                                 two hold cells of 113 ps   budget
   ================== ==================================================== ===== ========================== =============

.. table:: Worst paths, top

   ==================== =========================================================== ===== ============================= =============
   Class                Path                                                        Slack Shape                         Cause
   ==================== =========================================================== ===== ============================= =============
   configuration inputs ``cfg_out_ready`` to ``u_cfg_dec.cfg_out_data[28]``         -76.1 9 stages, 331 ps, 32 ps wire, placement,
                                                                                          1/6/2, fan-out 30, 147 um     floorplan
   MC request inputs    ``mc_req_data[20]`` to ``u_req_fe.capture_data[20]``        -69.9 5 stages, 194 ps: the port    clock offset,
                                                                                          and four hold buffers, 4 um   hold padding
   request front end    ``u_req_fe.u_issue.frame_pitch[2]`` to ``product[17]``      -49.8 20 stages, 701 ps, 0/20/0     threshold
   reset input          ``rst_n`` to ``u_reset.stage1_n``                           -35.9 5 stages, 153 ps: four        clock offset,
                                                                                          hold buffers                  hold padding
   MC request outputs   ``u_req_fe.g_core[3].u_queue.ready`` to ``mc_req_ready[3]`` -32.5 3 stages, 84 ps, 44 um:       RTL, sizing
                                                                                          inverter, AND with the port
                                                                                          block, port buffer
   assembler logic      ``u_assemble.walk_column[1]`` to ``beat_mask[9]``           -32.4 21 stages, 670 ps, 0/16/5     threshold
   assembler logic      ``u_assemble.beat_rotate[7]`` to ``out_data[215]``          -24.8 19 stages, 667 ps, 0/15/4     threshold
   staging logic        ``u_stage.head_next1[3]`` to ``head_outstanding``           -11.1 16 stages, 645 ps, 0/16/0     threshold
   ==================== =========================================================== ===== ============================= =============

The causes, class by class:

- **Lane loop.** The word register is loaded from the sample that the lane
  computes in the same cycle, so the add, clip and first-sample select are
  followed by the word's bit select. The path is already 15 of 19 SLVT
  cells. In trial T1 the flow sized it to +27.2 ps at sign-off, where it is
  still the partition's worst path, so sizing to the period suffices. The
  residual select and shift ahead of ``term`` (-24 ps) closed the same way.
- **Return stage logic.** The credit counter's update is 13 LVT stages over
  2 um, a threshold choice; T1 closed it.
- **Return outputs.** These pass sign-off at +7.0 ps with the trial budget
  of 544 ps. Two hold cells of 113 ps sit on each output, because the
  ``-min`` of -45 ps asks the partition to hold its outputs past the mean.
  The budget of the grade must keep the flat path's derates, which do not
  scale with the period (section 5).
- **MC request inputs and reset input.** The capture registers take no
  clock offset (specification, section 6.5.5) and come 17 ps after the
  reference register at SS. Hold repair put four buffers of about 40 ps at
  SS on each input, because at FF the capture clock is read late and the
  reference early. The 1.2 layout keeps 35.2 ps of setup there at
  0.9374 ns, and 104 ps less at 0.8333 ns. In T1 the same inputs pass at
  +10.3 ps of setup and +2.4 ps of hold, with 325 hold cells on
  ``mc_req_data``, so the port is closed only by a margin of 13 ps between
  its setup and hold, which the clock offset and the padding decide
  together.
- **Configuration inputs.** The output registers of ``cfg_out`` stand in
  the spine, 147 um from the west pins, and their load enable fans out to
  30 loads through three buffers after a wire of 32 ps. ``cfg_out_ready``
  leaves 430 ps after its 375 ps budget. T1 passes this class, since the
  registers were placed and the enable tree sized for the period.
- **Request front end, assembler and staging logic.** Multiplier, rotator
  and head select paths of 16 to 21 stages in LVT. T1 closed each with
  SLVT and sizing.
- **MC request outputs.** ``mc_req_ready`` comes from the queue's ready
  register through an inverter, an AND with the south port's reset block
  register and the port buffer, behind a flop of 117 ps clock-to-output
  at 3.9 fF. In T1 it passes at +13.7 ps. Folding the port block into one
  register per ready bit takes the AND gate and 30 to 40 ps off the path
  without changing the port's cycle behaviour.

4 What the Trial Leaves Open
============================

Trial T1 closes setup at both levels at 1.2 GHz with the unchanged RTL.
Its placed timing, with scan flops, clock gates, OCV and uncertainty in,
was +48.6 ps in the partition and -6.9 ps at the top at SS, inside 5% of
the period. What it misses are the clock and padding targets of release
2.0, measured by ``make clock-table`` on its final databases.

.. table:: Trial T1 against the clock and padding targets

   ================================== =============== ==================== ==================
   Figure                             Release 1.2     Trial T1             Target of 2.0
   ================================== =============== ==================== ==================
   hold cells in the chip             4,627           7,101 (4 x 976 +     at most 5,865
                                                      3,197)
   top port inputs, hold cells        1,668           2,592                by class against
                                                                           1.2
   partition SRAM inputs, hold cells  239             511                  by class
   partition mean insertion, SS       220.0 ps        231.2 ps             at most 260 ps
   top mean insertion, SS             344.3 ps        353.0 ps             at most 420 ps
   partition register skew, SS        30.1 ps         19.7 ps              at most 37.7 ps
   top register skew, SS              24.6 ps         47.4 ps              at most 33.5 ps
   partition clock pins, SS           within 1.8 ps   11.4 ps late         within 5 ps
   ================================== =============== ==================== ==================

The top's input hold cells sit mostly on ``fab_rsp_data``: 2,139 in T1
(8.4 an input) against 1,316 in release 1.2, whose capture registers are
clocked ahead of the mean. ``mc_req_data`` takes 325 (5.1 an input),
``fab_rsp_tag`` 69, ``cfg_in_data`` 47, ``mc_req_valid`` 6 and ``rst_n``
5. These were counted on the final netlists, along the chain of hold
cells behind each input.

5 Ten Worst Paths at 1.0667 GHz
===============================

Sign-off's ten worst setup endpoints at SS and hold endpoints at FF, from
runs D3 on the release 1.2 layouts, are listed below, one path to an
endpoint. The top's worst setup and hold paths are both port inputs: the
MC request inputs and ``cfg_out_ready`` for setup, ``cfg_in_data`` and
the MC request inputs for hold.

.. table:: Partition at 1.0667 GHz

   ===== ========== ================================================================ ========== ===================================================================
   Rank  Setup, SS  Path                                                             Hold, FF   Path
   ===== ========== ================================================================ ========== ===================================================================
   1     +43.1      ``u_return.ret_data[60]`` to ``ret_data[60]``                    +13.3      ``g_lane[1].u_lane.g_slot[0].data[135]`` to ``data[108]/SI``
   2     +43.2      ``u_return.ret_data[93]`` to ``ret_data[93]``                    +13.3      ``g_lane[2].u_lane.g_slot[1].data[36]`` to ``data[18]/SI``
   3     +43.3      ``u_return.ret_data[52]`` to ``ret_data[52]``                    +13.8      ``g_lane[1].u_lane.g_slot[0].base[0]`` to ``g_slot[1].base[2]/SI``
   4     +43.7      ``u_return.ret_data[85]`` to ``ret_data[85]``                    +13.9      ``g_lane[3].u_lane.g_slot[1].data[160]`` to ``data[130]/SI``
   5     +43.9      ``u_return.ret_data[45]`` to ``ret_data[45]``                    +14.8      ``g_lane[0].u_lane.g_slot[0].data[21]`` to ``data[23]/SI``
   6     +43.9      ``u_return.ret_data[95]`` to ``ret_data[95]``                    +15.2      ``g_lane[3].u_lane.g_slot[0].data[224]`` to ``data[203]/SI``
   7     +44.3      ``u_return.ret_data[70]`` to ``ret_data[70]``                    +16.0      ``g_lane[0].u_lane.g_slot[1].data[58]`` to ``data[73]/SI``
   8     +44.4      ``u_return.ret_data[14]`` to ``ret_data[14]``                    +16.9      ``g_lane[1].u_lane.g_slot[1].data[28]`` to ``data[36]/SI``
   9     +44.9      ``u_return.ret_data[79]`` to ``ret_data[79]``                    +17.5      ``g_lane[1].u_lane.g_slot[1].data[109]`` to ``data[179]/SI``
   10    +45.4      ``u_return.ret_data[47]`` to ``ret_data[47]``                    +17.7      ``g_lane[0].u_lane.pack[79]`` to ``pack[63]/SI``
   ===== ========== ================================================================ ========== ===================================================================

.. table:: Top at 1.0667 GHz

   ===== ========== ================================================================ ========== ===================================================================
   Rank  Setup, SS  Path                                                             Hold, FF   Path
   ===== ========== ================================================================ ========== ===================================================================
   1     +35.2      ``mc_req_data[20]`` to ``u_req_fe.capture_data[20]``             +4.6       ``cfg_in_data[21]`` to ``u_cfg_dec.word[21]``
   2     +35.9      ``cfg_out_ready`` to ``u_cfg_dec.response_read[1]``              +13.6      ``cfg_in_data[31]`` to ``u_cfg_dec.word[31]``
   3     +36.8      ``mc_req_data[28]`` to ``u_req_fe.capture_data[28]``             +13.8      ``mc_req_data[14]`` to ``u_req_fe.capture_data[14]``
   4     +38.3      ``cfg_out_ready`` to ``u_cfg_dec.cfg_out_data[28]``              +14.0      ``g_spine[1].u_dsp_spine.out_data[32]`` to ``out_data[40]/SI``
   5     +38.4      ``mc_req_data[33]`` to ``u_req_fe.capture_data[33]``             +14.1      ``mc_req_data[27]`` to ``u_req_fe.capture_data[27]``
   6     +39.8      ``mc_req_data[24]`` to ``u_req_fe.capture_data[24]``             +14.2      ``mc_req_data[16]`` to ``u_req_fe.capture_data[16]``
   7     +40.4      ``mc_req_data[10]`` to ``u_req_fe.capture_data[10]``             +14.2      ``mc_req_data[13]`` to ``u_req_fe.capture_data[13]``
   8     +40.5      ``mc_req_data[11]`` to ``u_req_fe.capture_data[11]``             +14.3      ``mc_req_data[12]`` to ``u_req_fe.capture_data[12]``
   9     +40.8      ``mc_req_data[15]`` to ``u_req_fe.capture_data[15]``             +14.5      ``mc_req_data[47]`` to ``u_req_fe.capture_data[47]``
   10    +40.9      ``mc_req_data[26]`` to ``u_req_fe.capture_data[26]``             +14.7      ``mc_req_data[21]`` to ``u_req_fe.capture_data[21]``
   ===== ========== ================================================================ ========== ===================================================================

In the partition the ten worst setup paths are all return outputs, and
the ten worst hold paths are scan hops from QN to SI inside one lane. The
hold checks of scan hops are timed in the functional mode too, where
``scan_en`` is 0 but the SI pin keeps its check.

6 Summary
=========

No class needs more stages in the RTL. Thresholds and sizing to the
period close the logic classes of both levels, as trial T1 shows. Two
interfaces decide the grade: the MC request inputs, whose setup at SS and
hold at FF leave 13 ps between them once padded, and ``mc_req_ready``,
whose reset gate after the ready register costs 30 to 40 ps. The hold
padding (7,101 cells in T1), the top's register skew (47.4 ps) and the
partition pins (11.4 ps off) are the work of the clock plan. The plan of
the grade is in the design specification, section 11, and the partition
budget document, section 4.

Not done here: T1 was timed only in the functional mode at SS for setup
and FF for hold, and its clock figures come from the flow's extraction.
