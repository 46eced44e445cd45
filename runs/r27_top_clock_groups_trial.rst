=====================================================================
R27  Top clock groups trimmed on the global route, signed off by hand
=====================================================================

1. Run
======

Branch ``r27`` is branch ``r26`` with two more steps in the top's route
stage. In a checkout and build folder of its own, the route stage restarted
from R26's clock tree (``4_cts.odb``) with 8 threads at 03:08. Its detailed
route was held from 03:31 while R26's ECO routed, since two detailed routes
of the top need about 41 GB together, and was let go at 04:19, when that
ECO had reached its slow late rounds; it ended at 05:22. The ECO followed at
05:30 and was killed for memory in its second round (section 5). It ran
again alone from 07:31 with one more step, the strap-pair gaps of section
5, then the final stage, GDS and views, all with the make recipes'
commands. ``signoff run --record`` (6 jobs) and ``make signoff-own`` ran in
the same checkout from 09:03 (sections 6 and 7). The route-stage figures
below are from the route stage's reports, from the ECO's report of the
extracted route before its repair (``eco_before``), and from the clock
probe of R25's record, run on the global route after the balance and on the
routed database with the ECO's extracted parasitics. Branch ``r27`` is
merged with this record.

2. Cause
========

R26's routed top spread its ``clk`` registers from 484.0 to 595.1 ps at SS
(midway between early and late arrival). Its global route after the balance
already spread them from 466.5 to 577.1 ps, so the tree itself, and not only
the router, made the spread. A group is a clock gate or a leaf buffer of the
ungated tree with the registers behind it. On R26's global route the gated
branches of flag merge slice 6 and ten leaves of the register tree came 22
to 31 ps ahead of the ungated median, and the channel leaves, 56 to 108 um
from their parent in the spine, came 34 to 69 ps after it.

3. Change on the branch
=======================

Two steps follow R25's split and retap on the global route, before the
balance (``flow/milvus_nav/retap.tcl``, ``flow/milvus_nav/route.tcl``):

- A group more than 15 ps ahead of the ungated median gets a BUFx2 before
  its gate or leaf buffer, one more a round while it stays early. A buffer
  that leaves its group more than 15 ps late is taken out.
- A group more than 20 ps after the median is lifted one stage. A gate
  behind one of the tree stage's delay buffers loses that buffer, and any
  other gate or leaf takes its clock from the net that drives its parent. A
  lift that leaves the group more than 20 ps early, or gains less than 5 ps,
  is taken back.

The early step runs again after the lift. Tried first on R26's global route
after its balance (a copy of the database): the ``clk`` registers went from
466.5-577.1 ps to 489.3-549.4 ps.

4. Figures
==========

In the run, the early step added 14 buffers, the lift lifted 37 groups and
removed 2 buffers left without load, and the second early step added 18
buffers. The balance then found the slices 4.3 ps ahead of the registers,
within its tolerance, so no delay cell went in (R26: a BUFx12f before the
register tree).

The table compares the two runs. Clock figures are the probe's, for the
top's 4,825 ``clk`` registers at SS.

==========================================  ===================  ===================
Figure                                      R26                  R27
==========================================  ===================  ===================
global route: setup / hold WNS at SS        +12.0 / -26.5 ps     +8.5 / -17.1 ps
global route: hold WNS at FF                -24.0 ps             -26.8 ps
global route: registers, earliest-latest    466.5-577.1 ps       480.6-549.9 ps
global route: 1st-99th percentile           470.8-544.9 ps       491.7-536.7 ps
route stage's router violations (13 rds)    110                  113
routed: registers, earliest-latest          484.0-595.1 ps       499.0-580.7 ps
routed: 1st-99th percentile                 499.4-587.3 ps       502.5-574.5 ps
routed: slice clock pins                    227.6-248.6 ps       228.1-248.8 ps
routed, before the ECO: setup WNS at SS     -52.3 ps             -27.1 ps
routed, before the ECO: hold WNS at SS/FF   -31.5 / -28.3 ps     -32.0 / -25.5 ps
endpoints that the ECO's hold repair saw    528                  552
==========================================  ===================  ===================

The route stage's router went 12,501, 3,062, 2,450, 1,091, 959, 727, 644,
598, 545, 430, 250, 142, 121 and 113 violations in 62.5 min, peak 20.5 GB,
wire 401,722 um.

The spread narrowed by 29.4 ps on the routed top (111.1 to 81.7 ps), less
than on the global route (41.3 ps), because the router does not add the same
delay to every group. From the global route to the extracted route the
registers moved by 30.6 ps on average, but the gated groups of ``u_fx``
moved only 7.6 to 10.0 ps and those of ``u_flag_merge`` 43.6 to 53.3 ps.
The lift had moved six ``u_fx`` gates a stage up on the global route, so
those gates' registers came out earliest in the routed top (502.8 to
510.3 ps), and the hold misses before the ECO are now led by
``u_fx.g_entry[12]``'s scan inputs (-32.0 ps). The flag merge's gates hang
from the gate tree's long spine nets (``clknet_0_clk``, 52 x 45 um, and the
leaves behind it), whose routed wires follow their guides by layer within a
few um, so the difference is not a detour; its cause was not found.

The routed top is pictured in ``img/milvus_nav_route_r27.png`` (from the
route stage's database).

5. ECO
======

The ECO started at 05:30 from R27's route. Before its repair it found 9
setup and 552 hold endpoints, and it changed 719 cells (1,417 nets lost
their wires). Its detailed route was held until R26's ECO had written its
database at 05:37, and round 0 left 1,907 violations (R26: 2,448). At 05:52,
in round 1, the kernel killed it for memory, with R26's sign-off and own
checks running beside it. The run has no ECO database and nothing of it is
signed off.

The second ECO ran alone from 07:31 to 09:01 with one more step. The top
grid's M5 straps come in pairs 96 nm apart, and in R26 the router put
``fl_ready[1]`` into the gap of the spine's pair, which gave four of its
DRC markers. The ECO now closes each gap of at most 150 nm between two M5
supply straps with an obstruction while its router runs (554 gaps), and a
net with an M5 wire in a gap loses its wires. On R26's final database the
step finds ``fl_ready[1]``; on R27's route it found no such net. The ECO
kept ``place8758`` (a BUFx3 whose net's slew of 665.3 ps the wire sets),
held 1,428 nets (765 of them long), changed 719 cells and rerouted 1,417
nets. Its router went 1,830, 560, 434, 207, 176, 163, 162, 156, 140, 140,
140, 120, 104, 94, 91, 91, 51, 170, 42, 32 and 29 violations in 20 rounds.
The guide-tile rounds took minutes, not R26's 30 minutes. The final
stage's timing report gave::

    Corner slow   clk  setup -18.3   hold 4.0
    Corner fast   clk  setup 184.9   hold 3.2
    tns max -37.6
    tns min 0.0

6. Sign-off
===========

``signoff run --record`` gave SIGNOFF FAIL with 20 checks passed::

    SIGNOFF FAIL milvus_nav (not signed off): 20 passed; failed: equiv, rtl,
    drc; open: routing, lvs, slack, clocks, electrical, levels

``equiv`` and ``rtl`` fail only on the pending rows written for R22, which
found nothing left to excuse and are removed with this record. ``drc``
fails on four markers at the router's violations in the spine just below
its crossing with the middle row channel::

    fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (312.04, 163.63) in milvus_nav, (312.14, 163.63) in milvus_nav
    fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (308.62, 162.06) in milvus_nav, (308.58, 162.06) in milvus_nav

The other checks that differ from R22 (main's sign-off before this record)
and from R26 are given below. Flat figures are the own checks'.

==============================  ======================  ======================  ======================
Check                           R22                     R26                     R27
==============================  ======================  ======================  ======================
equiv / rtl                     open (slice scan ins)   pass                    pass
slack, setup at SS              -6.7 ps, 1 endpoint     -38.3 ps, 5 endpoints   -18.3 ps, 4 endpoints
slack, hold SS / FF             +4.1 / +4.1 ps          +2.3 / +1.2 ps          +4.0 / +3.2 ps
electrical                      6 pins, 390.1 ps;       3 pins, 657.7 ps        3 pins, 656.8 ps;
                                9 ports unbuffered                              10 ports unbuffered
clocks, pins over 60 ps         11, worst 85.8 ps       50, worst 94.0 ps       49, worst 92.2 ps
routing, router violations      16                      15                      29
lvs, shorts                     2                       7                       7
drc, judged markers             0                       4                       4
power                           265.4 mW                265.4 mW                265.4 mW
==============================  ======================  ======================  ======================

The setup misses are in the flag merge's read path, worst
``u_flag_merge.read_ptr[13]_reg/QN`` to ``u_flag_merge.flag_data[85]_reg/D``.
``read_ptr`` is clocked at the late end of the top's register tree and
``flag_data`` in the gated branches of flag merge slice 6. The slew misses
are one net, ``net8757``. Its driver ``place8758`` stands in the spine at
(313.4, 226.5) um beside its own driver, and the net runs about 125 um to
three flag-merge entry registers at (382 to 384, 171) um. Of the 29 router
violations, 25 lie in the spine at x 304.9 to 312.9 um and y 159.8 to
164.2 um, between slices 1 and 5 just below the middle row channel, where
the global route's overflow is highest. The other four are M6 markers at
the inner edges of ``u_slice6`` (a gated clock net of the flag merge
against the slice and VDD) and ``u_slice2``. No net had an M5 wire in a
strap-pair gap.

The slice was signed off on this RTL in the same checkout before the top
(SIGNOFF OPEN, 23 passed; ir, clocks and electrical open, as in R22; the
lock files were not compared in that run). ``levels`` is open because the
slice is not signed off.

7. Own checks
=============

``make signoff-own`` on R27's views gave the figures below.

==============================  ======================  ======================  ======================
Figure                          R22                     R26                     R27
==============================  ======================  ======================  ======================
whole chip skew, SS / FF        218.0 / 141.7 ps        111.1 / 98.4 ps         95.6 / 75.9 ps
slice clock pins, SS / FF       13.5 / 12.5 ps          21.4 / 19.5 ps          20.9 / 19.1 ps
each slice, SS                  40.3 to 40.4 ps         40.3 to 40.4 ps         40.3 to 40.4 ps
flat setup WNS at SS            -6.7 ps                 -38.3 ps                -18.3 ps
flat hold WNS at SS / FF        -59.1 / -17.4 ps        -23.6 ps at SS          -19.9 / -10.7 ps
top hold buffers                6.30%                   4.65%                   4.72% (2,062)
==============================  ======================  ======================  ======================

check-skew fails only on the slice clock pins, 20.9 ps at SS against
20 ps::

    slow (SS) registers, whole chip     55441    485.2    580.8     95.6    100  PASS
    slow (SS) slice clk pins (taps)         8    233.9    254.8     20.9     20  FAIL
    fast (FF) registers, whole chip     55441    299.1    375.0     75.9    100  PASS
    fast (FF) slice clk pins (taps)         8    154.0    173.1     19.1     20  PASS

The slices' first registers are clocked at 485.2 to 493.6 ps in rows 0 and
1 and at 504.2 to 506.2 ps in rows 2 and 3. The flat hold misses are
slice-to-flag-merge paths such as ``u_slice5/u_egress.fl_data[82]_reg`` to
``u_flag_merge.entry[1618]_reg`` (clock 473.8 ps at launch, 614.1 ps at
capture, -19.9 ps), which the top's sign-off with the slice's timing views
meets (+4.0 ps at SS). In the top's own timing of that path (the final
database with the slice's slow view, read afterwards), ``u_slice5/clk`` is
reached at 220.4 ps and the view's clock-to-output arc to ``fl_data[82]``
takes 388.1 ps, so the port switches at 608.5 ps. In the flat top the same
port switches at 581.4 ps, 361.0 ps after the slice's clock pin. The view
has one arc per corner, indexed by load only, and it is 27.1 ps slower
than the flat early path, so the top's hold timing on the views is
optimistic for paths that the slices launch.

check-physical and check-chains pass, and scan-sim-final and
reset-sim-final pass (24 channels in 3,418 cycles; 1,451 ns with no control
output unknown), and bist-sim-final passes (March C- on all 72 macros, done
after 2,773 clk cycles, no macro failing). ``make signoff-own`` therefore
failed only on check-flat-sta and check-skew.

The routed top is pictured in ``img/milvus_nav_final_r27.png``.

8. Open
=======

- The spine just below the middle row channel holds 25 of the 29 router
  violations, the four DRC markers and six of the seven LVS shorts. Its
  cells fill only 30 to 48% of the spine in any 20 um band, but in an
  11 um window there (y 155 to 166 um) the routed wires take about 229 of
  the 271 vertical M3 tracks, 168 of about 200 on M5 and every M7 track,
  while M7 over the slices 20 to 40 um from the spine carries only 25
  nets. Its vertical demand must move to M7 over the slices at the route
  stage, for example by lowering the global route's M3 and M5 capacity in
  that part of the spine (not tried).
- The slice clock pins of rows 2 and 3 end late (20.9 ps at SS). A trim of
  the row taps on the global route, judged against the extracted figures
  of this run, is next.
- ``net8757`` needs its driver between its own driver and its loads.
- Ten input ports meet logic with no port buffer: ``scan_in[16]`` to
  ``scan_in[23]``, which the stitch wires to their chains' first flops
  after placement, and ``scan_en`` and ``test_mode`` (sign-off names five
  and counts ten; the ten were listed from the final database).
- The trims are judged on the global route, whose delays differ from the
  extracted route's by group (section 4). Scaling the estimate's layer or
  via resistance does not help: on R27's global route, against its
  extracted arrivals, the groups' residual spread (rms, after the mean
  shift of 30.6 ps) was 10.7 ps unscaled, 12.3 ps with the layer
  resistance at 1.3 times, 11.3 ps with the via resistance at twice and
  14.2 ps at four times.
