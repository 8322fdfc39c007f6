.. ===========================================================================
.. grade_1200_layouts.rst : layouts of the 1.2 GHz grade, trials T1 to T5
.. ===========================================================================

=====================================
Layouts of the 1.2 GHz Grade
=====================================

1 Runs
======

Each trial below rebuilt both levels from synthesis in a build folder of
its own, with the flow's period at 0.8333 ns, and each decided one step of
the plan (Gwalior-RFD Design Specification, section 11). Sign-off figures
come from ``signoff run ... --only slack,clocks`` of the grade's
configurations on the trial's databases. Clock and padding figures come
from ``make clock-table`` with the flow's extraction. The flow's placed
timing is that of the placement stage at SS, with scan flops, clock gates,
OCV and uncertainty in and an ideal clock.

.. table:: Trials

   === ======= ============================================================
   Run Commit  Change
   === ======= ============================================================
   T1  023d3a3 release 1.2 RTL and flow, period 0.8333 ns (diagnosis trial)
   T2  2f7cb0e hold cells recovered on the global routes
   T3  168f834 RTL: ``mc_req_ready`` registers; MC request and ``rst_n``
               capture registers taken ahead of the mean with the fabric
               response's (moved up to their leaves' input nets); hold
               buffers of the MC request inputs traded both ways in the ECO
               stage
   T4          as T3, partition entry buffers fed from the tap that brings
               each pin nearest the balance
   T5          as T3, entries that no size brings within 5 ps of the
               balance at SS get a second buffer; sizes judged at SS and FF
   T6          as T3, the MC request capture registers on a copy of their
               leaf buffer, tapped 24 ps ahead on the estimate
   T7          as T6, the MC request and ``rst_n`` capture registers left
               on the tree
   T8          as T6, aimed 12 ps ahead on the estimate
   === ======= ============================================================

2 Results
=========

The table below gives the figures that decided each step, in ps where
they are times. Hold cells are counted in the chip, four partitions and
the top, the partition's being 976 in T1 and 781 from T2 on. Skew is the
spread of the top's registers without a planned offset, and the pins are
the partitions' clock pins against the balance. T6 to T8 count the MC
request capture registers among the registers with an offset. An empty
cell was not measured.

.. table:: Figures of the trials

   ========================= ===== ===== ===== ===== ===== ===== ===== =====
   Figure                    T1    T2    T3    T4    T5    T6    T7    T8
   ========================= ===== ===== ===== ===== ===== ===== ===== =====
   placed setup, partition   +48.6 +41.1 +41.1 +41.1 +41.1 +41.1 +41.1 +41.1
   placed setup, top         -6.9  -4.8  +8.8  +8.8  +8.8  +8.8  +8.8  +8.8
   sign-off setup, partition +27.2 +26.0 +26.0 +26.0 +26.0 +26.0 +26.0 +26.0
   sign-off hold, partition  +13.7 +12.6 +12.6 +12.6 +12.6 +12.6 +12.6 +12.6
   sign-off setup, top       +10.3 +2.9  +12.3       -1.0  -0.9  +6.8
   sign-off hold, top        +2.4  +0.9  +3.2                    +5.0
   sign-off clocks, top            pass  fail                    pass
   hold cells, top           3,197 1,458 1,199 1,333 1,144 1,172 1,119 1,085
   hold cells, chip          7,101 4,582 4,323 4,457 4,268 4,296 4,243 4,209
   top skew at SS            47.4  20.0  29.7  36.0  27.4  34.1  31.2  32.1
   pins at SS, worst         1.7   6.8   9.1   2.4   8.5   12.2  10.3  11.8
   pins at FF, worst         6.1   8.9   7.5   10.2  7.8   9.6   8.7   9.2
   ========================= ===== ===== ===== ===== ===== ===== ===== =====

3 Steps
=======

**T1.** The unchanged flow at 0.8333 ns closed setup at both levels, the
top only by 10.3 ps on the MC request inputs, with hold of 2.4 ps on the
same inputs. It took 7,101 hold cells. The fabric response inputs kept
more than 30 ps of hold at FF with eight or nine hold cells each: the
tree stage pads them on placement estimates, and routing takes the
registers earlier. The run record Diagnosis at 1.2 GHz of the 1.2 Layouts
gives the rest.

**T2.** Hold cells whose paths keep the margin without them are taken out
on the global routes, one cell of a chain a round. The first version
repaired hold again right after, which put 246 buffers back on twenty
``ret_data`` outputs that no repair can lift to the margin; without it the
partition took 781 hold cells and the top 1,458. The top's skew fell to
20.0 ps at SS. The MC request inputs kept only +2.9 ps of setup and
+0.9 ps of hold.

**T3.** With the MC request and ``rst_n`` capture registers tapped ahead
of the mean, 28.4 to 39.7 ps at SS, the MC request inputs kept +12.3 ps of
setup and more than +3.2 ps of hold, and the top's worst hold moved to
the fabric inputs (+3.2 ps). The top took 1,199 hold cells. ``u_decode3``'s
clock pin came 9.1 ps ahead of the balance at SS: its entry buffer's feed
comes so early that even the slowest size, ``BUFx4_ASAP7_75t_R`` (141.2 ps
against 151.3 ps on the extraction), leaves it short.

**T4.** Fed from the tap nearest the balance, every pin came within 2.4 ps
at SS, but the taps were 120 to 190 um away, the long feeds scaled less
from SS to FF (pins 8.0 to 10.2 ps late there), and the loaded shared net
raised the top's skew to 36.0 ps at SS. With distance weighed at 0.3 ps a
micron instead, one partition took a tap 78 ps late at the tree's
estimate, and that run was stopped at the tree.

**T5.** An entry that no size brings within 5 ps of the balance at SS gets
a second buffer in front, beside its pin, and each entry is sized by the
larger of its SS error and half its FF error. The two east entries took
one, and on the tree's estimate every pin came within 1.2 ps. Routed and
extracted, ``u_decode2`` came 8.5 ps after the balance at SS with its
fastest size, and ``mc_req_data[7]`` missed setup by 1.0 ps in sign-off.

**T3, continued.** Sign-off's clock check failed on T3: the 57 MC request
and ``rst_n`` capture registers, moved up to their leaf's input net, saw
84 ps of clock slew at TT against 60 ps.

**T6.** The capture registers that share a leaf take a copy of the leaf
buffer instead, and the copy is tapped like the response register's clock
gate. The slew was mended, but routing took the MC request registers up to
41.6 ps ahead at SS, and ``mc_req_data[2]`` missed setup by 0.9 ps.

**T7.** With the MC request and ``rst_n`` capture registers on the tree,
the inputs kept +7.3 ps of setup at SS and +5.6 ps of hold at FF in
sign-off, ``rst_n`` +6.8 ps and +13.7 ps, and the top's worst hold was
``cfg_in_data`` at +5.0 ps. Sign-off's clock check passed.

**T8.** Aimed 12 ps ahead, the MC request registers came 13 to 29 ps ahead
at SS, and the flow's timing read +4.2 ps of setup and +4.3 ps of hold, no
better than T7. It was not taken to sign-off.

4 Outcome
=========

The layouts of the grade are built with the flow of T7. A clock offset of
the MC request capture registers did not pay: the 0.24 X that the plan
computed was lost to the routed offset's spread (T6, T8), and the window
is shared by the ECO stage's trade of hold buffers instead. The partitions'
clock pins stay within 5 ps of the balance at SS on the west but not on the
east after three attempts (T3, T4, T5), and on T7's layout ``u_decode3``
comes 10.3 ps ahead at SS and ``u_decode2`` 5.4 ps. At FF every pin is
within the target. The miss stands in ``signoff/pending`` with those
figures. Sign-off's clock and port
checks, which judge the registers and not the partition pins, pass on T7.

Not done here: T4, T5, T6 and T8 were not timed by sign-off at the
partition level, which they left unchanged from T3, and T1 to T6 were
not timed by sign-off at SS hold.
