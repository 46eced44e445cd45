=====================================================================
R23  Top clock balance measured as the skew check measures it (trial)
=====================================================================

1. Run
======

A checkout of its own on branch ``r23`` (from ``ba90817``, the flow of
R22), with a build folder of its own into which R21's and R22's stage
databases of both levels were copied, so that the content stamps let the
top restart at its clock tree stage. ``make gds-milvus_nav views-milvus_nav``
with 8 threads from 17:26, beside R22's sign-off and own checks. The branch
is not merged, and nothing of it is signed off; the figures below are the
flow's own and a probe's. The run had not ended when this record was
written (section 5).

2. Cause
========

The whole-chip skew of R21 and R22 (225.4 and 218.0 ps at SS against 100
ps) puts the slices' registers at 481 to 535 ps and the top's later, up to
699 ps. The tree stage's balance compared the slices, counted with the late
arrival at their clock pin plus the view's latest internal register
(``max_clock_tree_path``, 321.0 ps at SS), against the top's registers
counted midway between early and late arrival (``mean_clock_arrival``),
as the flat skew check and the port budgets count them. It therefore saw
the slices 41 ps late in R21 and delayed the register tree by one buffer.
On R21's global route the top's register tree then came out about 80 ps
slower than on placement parasitics, and the slices' tree about 16 ps (mean
late arrival 553.5 ps at the tree stage, 632.4 ps on the global route and
632.1 ps extracted), so the global route foretells the extracted latencies.

3. Changes on the branch
========================

- Both sides of the balance are counted alike (``flow/milvus_nav/balance.tcl``
  on the branch): a slice by the middle of its clock pin's early and late
  arrival at SS plus the middle of the view's insertion range (246.4 to
  321.0 ps); the top's registers by ``mean_clock_arrival``.
- The route stage balances the two again on the global route, after its
  repair: a delay cell before the early tree's head, beside the head's first
  cell, routed in an incremental global route, of the size that brings the
  two nearest (BUFx2 to BUFx12f). Three attempts failed on the tool before
  this order: ``insert_buffer`` stopped with a floating-point exception in
  its legalizer inside an incremental global route; a database edit of a
  fixed cell stopped with ODB-0370; and after any cell was added in the
  database the next repair of the session stopped with EST-0104
  (inconsistent parasitics state), even after a new estimate. The cell is
  therefore made and wired in the database, and the balance comes after the
  repair, so that the ECO repairs what it moves.
- ``repair_design`` on the global route with 15% slew and 10% load margins.
- ECO: nets that stay over the slew target with their driver's strongest
  cell are routed at double width (M2 to M7); the ECO's detailed route stops
  after 12 rounds (R22: rounds 13 to 20 took about 24 of its 78.7 min for 12
  violations).

4. Figures
==========

==========================================  ============================  ============================
Figure                                      R23 (trial)                   R21 (same placement)
==========================================  ============================  ============================
tree stage: slices minus registers          -10.5 ps, no delay buffer     +41.0 ps, one buffer at the
                                                                          register tree's head
after the tree (placement parasitics)       setup +11.0 ps, hold -1.2 ps  setup +11.0 ps, hold -1.9 ps
                                            at FF, 1,145 hold buffers     at FF, 1,534 hold buffers
global route, before the repair             setup -50.0 ps at SS, hold    setup -76.9 ps, hold -97.9
                                            -78.2 ps at FF                ps
global route, after the repair              setup +6.7 ps, hold -29.0 ps  setup +2.5 ps, hold +0.0 ps
                                            at FF                         at FF
slew and load repair                        36 buffers in 30 nets         38 buffers in 20 nets
balance on the global route                 -28.5 ps to +0.9 ps with a    --
                                            BUFx8 before the slice tree
global route, after the balance             setup +6.7 ps, hold +8.8 ps   --
                                            at SS and -11.3 ps at FF
global route overflow                       1,419                         1,412
detailed route, violations by round         13,382, 3,747, 3,388, 1,383,  14,099, 4,242, 3,483, 1,272,
                                            ..., 174, 87 (round 14)       ..., 36 (rounds 15 to 18)
==========================================  ============================  ============================

5. State at the time of writing
===============================

The detailed route went 13,382, 3,747, 3,388, 1,383, ..., 223, 174 and 87
violations in its first 14 rounds (about 75 min), and its 15th round then
ran on one thread, at 50% of the die with 86 violations, from about 19:13
to 20:13 without output, as R15's 49th round did, and the run was then
stopped. The ECO (with
the double-width nets) and the final stage had not started, so there is no
extracted figure, no sign-off and no flat skew of this trial. The branch's
databases up to the global route are kept in its own build folder.

A probe read both global routes in the same way: the top's registers at
their mid arrival at SS, and the slices' registers estimated as their clock
pin's mid arrival plus the view's insertion range (246.4 to 321.0 ps):

====================================  =====================  =====================
On the global route, SS               R21                    R23 (after the balance)
====================================  =====================  =====================
top's 4,825 registers                 552.4 to 711.7 ps,     511.2 to 672.7 ps,
                                      mean 593.0 ps          mean 543.8 ps
slices' registers (estimate)          463.0 to 550.1 ps      502.3 to 586.8 ps
whole chip (estimate)                 248.8 ps               170.3 ps
====================================  =====================  =====================

The estimate read 248.8 ps where the flat check measured 225.4 ps on R21's
routed top, so it runs high. It still leaves the top's own registers
spread over 161 ps on the global route.

6. Reading
==========

The corrected measure no longer delays the register tree at the tree
stage, and the balance on the global route moved the slices about 29 ps
later: on the global route the two ranges now overlap, and the estimated
whole-chip spread fell from 248.8 to 170.3 ps. The rest is the top
register tree's own spread, which this change does not touch (on R21's
extracted route 4,796 of its 4,825 registers arrived late between 560 and
680 ps at SS and 29 later, up to 742 ps). On R23's global route the top's
registers arrive (mid, SS) at a median of 538.5 ps, 95% by 624.7 ps; the
late tail is the gated branches of the flag merge's slice 3 entries (leaf
means 636 to 646 ps) and two plain leaves in the east row channel at
x = 385 to 425 um (664 and 669 ps), and the 2,688 gated registers arrive on
average 16.6 ps after the 2,137 plain ones. What the ECO, the extracted
route and the flat check make of it, and what the hold left on the global
route (-29.0 ps at FF, against +0.0 ps in R21) costs in the ECO, was not
measured.
