==========================================================
R29  Top ECO with the slice tree's branches trimmed
==========================================================

1. Run
======

R29 is R27's route with the ECO run again, from branch ``r29`` (commit
``b906688``, merged with this record). In a checkout and build folder of
its own, the ECO ran alone with 8 threads from 10:05 to 11:58, then the
final stage, GDS and views, all with the make recipes' commands.
``signoff run --record`` (6 jobs) and ``make signoff-own`` followed in the
same checkout from 12:00. The slice is R19's layout, as in R27.

2. Cause and change
===================

In R27 the eight slice clock pins spread 20.9 ps at SS against the 20 ps
allowed between row taps. The slice tree is a root at y 133.4 um with two
branch buffers 81 um above and below it, each feeding two row taps. On
R27's routed top the upper branch (rows 2 and 3) came out 10.9 ps after the
lower one, from the root's routed wires, while the rows under each branch
agreed within 7.4 ps.

The ECO now trims the branches on the extracted route, before its repair.
Each branch buffer in turn tries every weaker cell of its family and keeps
the strongest one that comes within 1 ps of the nearest spread at both
corners, if that gains at least 2 ps and keeps its net's slew within
60 ps. On R27's route the lower branch went from BUFx16f to BUFx12, which
gave 15.0 ps at the worse corner (11.7 ps at SS). Of the weaker cells only
BUFx12 and BUFx12f kept the branch net's slew within 60 ps (57.2 and
55.0 ps). The upper branch kept its cell. The log lines::

    ECO: slice_clk_branch0    BUFx16f_ASAP7_75t_L    -> BUFx12_ASAP7_75t_L
    ECO: slice_clk_branch1    BUFx16f_ASAP7_75t_L    -> BUFx16f_ASAP7_75t_L
    ECO: slice clock pins spread 20.7 ps before, 15.0 ps after (worse corner)

The resized buffer's nets, the root's among them, were routed again with
the ECO's other changes: 691 cells new or resized, 1,362 nets rerouted. The
router went 1,824, 561, 479, 257, 239, 226, 218, 214, 183, 151, 125, 78,
75, 47, 44, 36, 30, 30, 21, 10 and 10 violations. Rounds 12 and 13 ran
18 min and about 25 min on one thread.

3. Results
==========

The table compares R29 with R27. Sign-off figures are ``signoff run``'s,
flat figures the own checks'.

==============================  ======================  ======================
Figure                          R27                     R29
==============================  ======================  ======================
slice clock pins, SS / FF       20.9 / 19.1 ps          11.9 / 15.0 ps
whole chip skew, SS / FF        95.6 / 75.9 ps          86.3 / 75.7 ps
slack, setup at SS              -18.3 ps, 4 endpoints   -17.1 ps, 4 endpoints
slack, hold SS / FF             +4.0 / +3.2 ps          +4.0 / +2.9 ps
flat hold WNS at SS / FF        -19.9 / -10.7 ps        -13.6 / -9.5 ps
electrical, slew pins           3, 656.8 ps             3, 636.2 ps
clocks, pins over 60 ps         49, worst 92.2 ps       49, worst 90.1 ps
routing, router violations      29                      10
lvs, shorts                     7                       3
drc, judged markers             4                       0
==============================  ======================  ======================

check-skew passes at both corners::

    slow (SS) registers, whole chip     55441    493.8    580.1     86.3    100  PASS
    slow (SS) slice clk pins (taps)         8    242.4    254.3     11.9     20  PASS
    fast (FF) registers, whole chip     55441    298.8    374.5     75.7    100  PASS
    fast (FF) slice clk pins (taps)         8    157.6    172.6     15.0     20  PASS

The slices of rows 0 and 1 are now clocked about 8 ps later, so the whole
chip's earliest register moved from 485.2 to 493.8 ps and the slices'
launch into the top gained hold. The setup misses are the flag merge's read
path of R27 (``read_ptr[13]`` to ``flag_data[85]``, -17.1 ps). The slew
misses are ``net8757`` again. Six of the ten router violations lie in the
spine just below the middle row channel, three are the gated clock net of
``u_flag_merge.g_slice[6].g_entry[2]`` against ``u_slice6``'s edge and VDD
at (334.4, 233.4) um, as in R26 and R27, and one is an M6 spacing against
``u_slice2``. The three LVS shorts are among them.

The own checks other than the simulations gave: check-skew passes,
check-physical passes with the top's hold buffers at 4.66% of its cell
area (2,033 buffers; R27: 4.72%), check-chains passes, and check-flat-sta
fails with setup -17.1 ps and hold -13.6 ps at SS and -9.5 ps at FF on
paths that the slices launch into the top, such as
``u_slice7/u_csr.cfg_rdata[16]_reg`` to ``u_spine.cfg_rdata_row[208]_reg``.

``signoff run --record`` gave SIGNOFF FAIL with 22 checks passed::

    SIGNOFF FAIL milvus_nav (not signed off): 22 passed; failed: drc; open:
    routing, lvs, slack, clocks, electrical, levels

``drc`` fails only on the pending row written for R27's four markers, which
found nothing left to excuse and is removed with this record: the deck
judged no marker in its 422 sampled windows. ``equiv``, ``rtl`` and ``ir``
pass, power is 265.4 mW, and ``levels`` is open because the slice is not
signed off.

scan-sim-final and reset-sim-final pass on R29's final netlists (every
chain of both levels shifts; 1,451 ns with no control output unknown).

4. Not run
==========

bist-sim-final was still running when this record was written, so no BIST
figure is given for R29 (R27's final netlists pass it).
