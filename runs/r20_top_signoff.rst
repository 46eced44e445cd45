=====================================================================
R20  Top rebuilt by make signoff: tree, grid and ECO, signed off
=====================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIDE_JOBS=6`` at commit
``16ab52d`` (the ECO's round limit of ``920c390`` included), on the checkout
with the build folder of R19. It rebuilt the top from synthesis (the setup
script's content changed) against the routed R19 slice's views, while the
slice was signed off beside it (R19), then signed the top off and ran the
own checks and the final-netlist simulations. Before the run, the clock tree,
the grid and the timing repair were tried on R17's databases, each in a
folder of its own (section 2).

2. Trials on R17's databases
============================

2.1 Clock tree
--------------

R17's clock-pin slews up to 224 ps came from the flag merge's gated trees:
the tree builder had put their leaf buffers on the nearest free site to a
branch point that fell on a slice, which was in the spine, up to 130 um from
the registers in the row channels (115 of 615 tree buffers more than 20 um
from their loads). One leaf net had 165 um of wire, 78 um of it on M2 and
M3. Three ways of moving the buffers back were built from R17's stitched
database and compared at the first global route, before any repair:

=============================================  ===========  ===========  ===============  ============
Tree                                           setup (SS)   hold (FF)    clock pins       worst clock
                                                                         over 60 ps       pin slew
=============================================  ===========  ===========  ===============  ============
R17 as built                                   -51.7 ps     -60.4 ps     484              336 ps
builder's buffers to their loads' centroid     -0.3 ps      -51.8 ps     92               208 ps
(kept)
leaf buffers only                              -56.6 ps     -56.1 ps     126              183 ps
builder's and its delay buffers                -39.5 ps     -46.8 ps     84               189 ps
=============================================  ===========  ===========  ===============  ============

The clock-pin counts take the larger slew of the slow and fast corners on
the global route's parasitics, so they read higher than sign-off's at TT.

2.2 Repair at global route
--------------------------

A repair on the global route's parasitics (setup, then hold with
``scan_en`` released) reported hold met with 12 buffers on the kept tree,
but the global route that followed still showed -81.8 ps at SS. The route
stage therefore has no repair; the new ECO stage repairs on extracted
parasitics.

2.3 Power grid
--------------

The IR drop of R17 came from the first row above the slices' edges: the
grid stopped at the 0.5 um halo, so those rows met the M5 straps only at the
margin and the spine, and buffers 200 um from either end drew their current
through the M1 and M2 rails. The sign-off tool's own IR script, run on a copy
of R17's final database with the grid redone, gave the figures below.

======================================================  ===============  ===============
Grid                                                    VDD worst (avg)  VSS worst (avg)
======================================================  ===============  ===============
R17                                                     15.88% (1.50%)   11.94% (0.85%)
halo 0.2 um above and below the slices                  3.09% (1.46%)    2.27% (0.80%)
and M8 1.5 um at 5 um, M9 1.9 um, two M5 pairs in the   1.60% (0.37%)    1.57% (0.43%)
spine (kept)
and M7 0.288 um at 5.4 um, symmetric about the spine    1.12% (0.37%)    1.21% (0.42%)
======================================================  ===============  ===============

The last row took 5.7% of M7's capacity, and on R17's placement with the
kept tree the global route's overflow rose from 1,318 to 1,668 (M7 688 to
949), so M7 stays at 0.544 um and 10.8 um.

2.4 ECO stage
-------------

The ECO stage ran on R17's routed database: 25 slew buffers, 1,466 hold
buffers, 2,807 nets rerouted. Its detailed route went 5,423, 675, 485, 87,
35, 33, 32, 32, 5, 5, 5 in eleven rounds, each later round about 2.8
minutes on one thread, and was stopped there. The stage stops after 12
rounds.

3. Clock tree and route
=======================

=======================================  ===========================================
Figure                                   R20
=======================================  ===========================================
tree buffers moved to their loads        327 of 499, 111 of them more than 20 um
                                         from their loads' centroid
gated branches delayed, slice tree       33 delay buffers behind clock gates; 2 at
                                         the register tree's head; slice clock pins
                                         within 0.1 ps, slice latency 542.2 ps
                                         against the register mean of 544.0 ps
after the tree (placement parasitics)    setup +0.8 ps at SS, hold -1.5 ps at FF,
                                         2,479 hold buffers (R17: 1,985)
global route overflow (15 rounds kept)   1,441 (M7 755, M6 630, M5 23, M4 18, M3 14)
timing on the global route               setup -22.2 ps at SS, hold -56.8 ps at FF
                                         (TNS -9,823.5 ps)
detailed route, violations by round      13,499, 3,259, 2,739, 893, 589, ..., 26
                                         (rounds 13 to 15), 9 (16 to 20), 7 (21
                                         to 26), 4 (27 to 39)
detailed route time, peak memory         77 min, 18.7 GB (8 threads)
wire                                     399,379 um, 282,380 vias
violations left                          4 M2 spacing, top nets against the
                                         slices' inner edges (x 304.61 and 314.38)
=======================================  ===========================================

Of the 1,441 cells of overflow, 649 are horizontal in the two gcell columns
that the slices' inner edges cut (capacity 0 there on the horizontal layers),
and most of the rest are vertical in and beside the spine.

4. ECO
======

On the SPEF extracted from the routed database (one session, read for each
corner) the top stood at setup -55.9 ps at SS (TNS -296.5 ps, flag merge
outputs and the APB response register) and hold -60.7 ps at FF (TNS
-6,426.7 ps). The repair added 25 slew buffers and 604 hold buffers and
resized 12 cells; setup repair stopped at -2.5 ps (5 endpoints,
``u_spine.qb_data_row[311]``) and reported two failed rebufferings of
``u_flag_merge.reset_n_reg/QN`` (RSZ-0075). The first attempt's detailed
route stopped in its second round with DRT-1231 on
``u_flag_merge.entry[818]_reg/SE``. The second attempt, with that pin's net
rerouted as well (2,791 nets in all), went 7,288, 1,390, 1,031, 489, 349,
336, 289, 272, 229, 226, 113 and 70 in its 12 rounds and left 62
violations: 17 shorts on M3, 8 on M6 and 4 on M5, 10 spacing on M2 and the
rest on M3 and M4, 44 of them in the spine between x = 305 and 315 um and
36 near y = 160 um, where R17's five were.

The 12-round limit came from the trial on R17 (section 2.4), which stood at
5 after eight rounds; this ECO routed many more nets through the spine and
needed more.

5. Final stage
==============

On the final SPEF (one session, read for each corner):

===========================  ======================  =====================
Figure                       before the ECO          final
===========================  ======================  =====================
setup WNS at SS              -55.9 ps                -474.8 ps
setup TNS                    -296.5 ps               -88,573.6 ps
hold WNS at SS / FF          -59.1 / -60.7 ps        -0.1 / +1.9 ps
hold TNS                     -6,426.7 ps             -0.1 ps
===========================  ======================  =====================

The ECO mended hold but broke setup. Every worst path starts at
``u_flag_merge.reset_n_reg``, whose output net ``_02191_`` (six pins, from
x = 312.5 to 383.8 um and y = 138.4 to 166.7 um) lost its wires because a
hold buffer was put on one of its loads and a load was resized. Rerouted
through the crowded middle of the spine, its 127 um of wire (78 um on M7)
extract to 81.2 fF, against 31.6 fF in R17, and the flop's ``QN`` slews
1,074 ps::

    5   81.2 1073.8  300.2  900.7 ^ u_flag_merge.reset_n_reg/QN (SDFHx1_ASAP7_75t_L)
    9   36.4  133.0  599.3 1500.0 ^ place9099/Y (BUFx5_ASAP7_75t_L)
    ...
                             -474.8   slack (VIOLATED)

Why 127 um of wire extract to 81 fF was not found in this session. The net
is not among the router's 62 violations.

6. Sign-off
===========

``SIGNOFF FAIL``: 19 checks pass (bench 17/17, gatesim, crossings,
constrained, exceptions, sdc, grid, power, mutants, coverage, structure,
design, placement, macros, parasitics, corners, size, goals, lock). ``ir``
fails only on its stale pending row (removed with this record) and
``constrained`` passes with the ``pclk`` bound on ``scan_in[16]`` to
``[23]`` (``762f005``; it had passed on R17's layout in a run of that check
alone), so its row went before the run. ``drc`` fails with two new
rules; the rest are open with the rows given below.

::

    OPEN  slack        77 of 90 items passed
            fail setup/func/SS: -0.47484 ns (at least 0), u_flag_merge.reset_n_reg/QN to u_flag_merge.g_slice[4].g_entry[0].u_gate.u_icg/ENA; 1305 of 12098 endpoints miss, by 88.12 ns in all
            fail hold/func/SS: -0.000139 ns (at least 0), u_slice5/fl_data[11] to u_flag_merge.entry[1643]_reg/D; 1 of 12076 endpoints miss
    OPEN  electrical   0 of 31 items passed
            fail slew/func/SS: 42 pins over; worst place9099/A 1.547 ns (at most 0.32)
            fail capacitance/func/SS: 2 pins over; worst u_flag_merge.reset_n_reg/QN 81.23 fF (at most 46.08)
    OPEN  clocks       38 of 55 items passed
            fail slew/func/TT: 101.8 ps (at most 60), u_spine.cfg_rdata_row[98]_reg/CLK; 16 of 5101 pins over
            fail port_skew/func/SS/clk: 0.071534 ns (at most 0.0512), u_flag_merge.flag_data[30]_reg/CLK at 0.6565, mean 0.585; 92 of 382 port registers over
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row milvus_nav:ir: remove the row
    OPEN  routing      4 of 17 items passed
            fail rules/Short/M3: 17 in .../routing/violations.txt: VDD and _05336_ at 306.939 161.730 um, ...
    OPEN  lvs          6 of 7 items passed
            fail shorts: 7 shorts: VDD to _05336_ to fl_data[471] to fl_data[88], ...
    FAIL  drc          3 of 5 items passed
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (305.24, 163.36) in milvus_nav, ...
            fail rule/M6.AUX.3: 14 of 'M6 may not bend' at (290.45, 328.44) in milvus_nav, (290.56, 328.44) in milvus_nav, ...
    SIGNOFF FAIL milvus_nav (not signed off): 19 passed; failed: ir, drc; open: equiv, rtl, routing, lvs, slack, clocks, electrical, levels

===============================  ==========================  ==========================
Figure                           R17                         R20
===============================  ==========================  ==========================
setup WNS at SS                  -61.9 ps (24 endpoints)     -474.8 ps (1,305)
hold WNS                         -40.0 ps at FF (615)        -0.1 ps at SS (1), +1.9 ps
                                                             at FF
slew over 320 ps                 13 to 49 pins               35 to 42 pins (the reset net)
clock-pin slew at TT             223.6 ps, 402 pins over     101.8 ps, 16 pins over
port registers from the mean     54.9 ps, 2 of 382 over      71.5 ps, 92 of 382 over
skew (sign-off clocks)           --                          135.5 ps
IR drop VDD / VSS                15.9 / 11.9%                1.60 / 1.56%
router violations, shorts        5, 1                        62, 7
DRC judged markers               0                           16
power at peak                    265.4 mW                    265.5 mW
cell area (top's own)            3,339.7 um2                 3,492.2 um2
wire                             395,080 um                  406,491 um
===============================  ==========================  ==========================

The port registers of the flag output now arrive up to 71.5 ps after the
register mean at SS, against 51.2 ps; the moved tree buffers are the likely
cause, which was not examined. The
M6.AUX.3 markers lie along the north edge by the top ports, where ``lvs``
also reports M6 in the GDS that the database lacks (290.505, 328.443 um);
neither was examined further. The figures were written to
``runs/signoff.csv`` by ``--record``.

7. Own checks and simulations
=============================

``make signoff``'s own step ran the checks on the final netlists and SPEF
of R19 and R20 and then stopped at the first failing target, so the three
final-netlist simulations did not run in it; they were run by hand with
``make scan-sim-final reset-sim-final bist-sim-final`` on the same views,
and ``signoff-own`` now runs every target even when one before it fails.

===============  =========================================================  ======
Check            Result                                                     Verdict
===============  =========================================================  ======
check-flat-sta   setup -474.8 ps at SS (func, capture, mbist, tap); hold    FAIL
                 -25.4 ps at SS and -20.5 ps at FF, worst at input ports
                 such as ``etf_data[9]``, -16.3 ps at FF in shift; every
                 net annotated
check-skew       whole chip 184.4 ps at SS and 121.1 ps at FF (R17: 140.6   FAIL
                 and 103.9 ps); each slice 40.4 and 44.6 ps; slice clock
                 pins 18.0 and 15.0 ps (R17: 9.2 and 8.1 ps)
check-physical   top hold buffers 8.31% of cell area (3,980) against under  FAIL
                 8%; slice 3.28%, utilization 54.6%, SLVT 0%
check-chains     16 slice chains of 394 and 395 flops, 8 top chains of 622  PASS
                 and 623, 16 channels; every ``scan_in`` bit loads only
                 scan pins
===============  =========================================================  ======

On the same views ``scan-sim-final`` shifted every chain of both levels
(16 slice chains in 653 cycles, 24 channels of the top in 3,418 cycles) and
``reset-sim-final`` found no control output unknown after reset (1,451 ns),
and ``bist-sim-final`` ran March C- on all 72 macros through the TAP (done
2,773 clk cycles after start, no macro failing), all three PASS.

``check-flat-sta`` finds hold misses at the input ports that sign-off's
timing of the top does not (+1.9 ps at FF there); the flat session counts
the port budget from its own clock reference, and the difference was not
examined. The self-test of ``check-chains`` failed on both of its damaged
netlists, as it must (``make selftest-chains``, on these views).

8. Picture
==========

.. image:: img/milvus_nav_final_r20.png

9. Next
=======

Buffer the reset flop's fanout in the flag merge before the route, keep the
ECO from taking the wires of nets whose driver it does not change, and give
its route more rounds; examine the spine's hot spot near y = 160 um (router
violations in R17 and R20), the M6 bends at the north edge, the flag output
port registers' skew, and the input-port hold that only flat timing sees;
free the kit's hold delay cells for repair to bring the top's hold-buffer
share under 8%.
