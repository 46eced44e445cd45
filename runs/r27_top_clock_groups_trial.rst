=====================================================================
R27  Top clock groups trimmed on the global route (trial)
=====================================================================

1. Run
======

Branch ``r27`` is branch ``r26`` with two more steps in the top's route
stage. In a checkout and build folder of its own, the route stage restarted
from R26's clock tree (``4_cts.odb``) with 8 threads at 03:08. Its detailed
route was held from 03:31 while R26's ECO routed, since two detailed routes
of the top need about 41 GB together, and was let go at 04:19, when that
ECO had reached its slow late rounds; it ended at 05:22. The ECO followed at
05:30 and was killed for memory in its second round (section 5). The
figures below are from the route stage's reports, from the ECO's report of
the extracted route before its repair (``eco_before``), and from the clock
probe of R25's record, run on the global route after the balance and on the
routed database with the ECO's extracted parasitics. Nothing of this run is
signed off.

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

6. Open
=======

- The trims are judged on the global route, whose delays differ from the
  extracted route's by group (section 4). Scaling the estimate's layer or
  via resistance does not help: on R27's global route, against its
  extracted arrivals, the groups' residual spread (rms, after the mean
  shift of 30.6 ps) was 10.7 ps unscaled, 12.3 ps with the layer
  resistance at 1.3 times, 11.3 ps with the via resistance at twice and
  14.2 ps at four times. Trimming the groups again on the extracted route,
  in the ECO before its repair, is the next step.
- R27's ECO is to be run again on its route.
