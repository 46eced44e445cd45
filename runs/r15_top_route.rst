=====================================================
R15  Top placed, clocked and routed on slice views
=====================================================

1. Run
======

The top was built by ``make build/milvus_nav/5_route.odb TOP_SLICE_VIEW=real``
at 8 threads against the views of the R13 slice's clock tree stage
(``build/nav_slice/views_cts``: abstract with M6 open over the inner 20 um but
for the supply straps, Liberty per corner with the propagated tree, insertion
316.2 ps at SS). The floorplan, placement, scan stitching and clock trees ran
four times as the causes below were found; the figures are those of the last
pass.

2. Causes and fixes
===================

**Chain hops between slices.** On the first pass the worst setup slack after
the tree was -989 ps: a slice's ``scan_out`` is driven by its chain-end DLLx1
latch, the next slice's ``scan_in`` loads about 60 fF inside its strip, and the
views give neither pin a slew limit, so repair left the hop alone (1.1 ns of
slew at the receiving pin). Each hop now gets a BUFx4 beside its driving pin
(128 buffers). The hop and the ``scan_in`` ports feed only SI pins, whose
enable is ``scan_en`` at 0 outside shift, so they are timed in shift alone; the
top's SDC says why.

**Router grid at the east column.** Global routing stopped after 30 rounds and
started 30 more for each clock net whose spacing rule it dropped. Its
congestion report put the overflow in cells of zero capacity just inside the
east column's slices: with the new slice width the column's edge lay 0.534 um
past a line of the 0.57 um routing grid, so the pin centres, 0.1 um inside
the edge, fell into the next cell, which the slice blocks. The floorplan now
moves the east column west by whole sites until its edge lies 0.15 to 0.35 um
past a grid line (spine 9.774 um).

**M7 over the slices' inner ends.** The remaining overflow, 741 cells after 5
rounds, is vertical on M7 over the inner ends of the slices in rows 1 and 2,
where the spine's vertical buses leave the spine, in grid cells whose M7
capacity is 4 of about 9 tracks beside the top's M7 supply straps. The clock
spacing rules (111 nets) are dropped before global routing, the route is
kept with its overflow after 15 rounds (931 cells, 822 of them on M7), and
the detailed router clears it.

3. Result
=========

The clock tree and the routed database are summarized below (setup at SS,
hold at FF).

=======================================  =================================
Figure                                   Value
=======================================  =================================
die                                      619.120 x 337.850 um
slice clock pins, spread at SS           0.1 ps (limit 20 ps)
slice latency against register mean      538.7 ps against 539.0 ps
setup WNS after the tree, SS             +8.4 ps (TNS 0)
hold WNS after the tree, FF              -3.7 ps (TNS -54.2 ps)
hold buffers after the tree              4,233, 8.84% of 3,491.8 um2
global route overflow (15 rounds)        931 (M7 822, M6 66, M3 26, M5 17)
detailed route violations by round       11,908, 2,380, 2,221, 552, 360,
                                         276, 249, ... 8 (rounds 33 to 42),
                                         6 (rounds 43 to 48)
=======================================  =================================

The detailed router ran its first round in about 20 minutes and then one to
two minutes a round. In the 49th round, after 6 violations at 20:46, its main
thread worked alone, with the workers idle, for 30 minutes with no output.
The run was stopped, so the stage saved no database. The stage now ends the
detailed route after 40 rounds, where the violations had stood at 8 since
round 33, and keeps what is left for the final stage's report.

4. Gate-level simulations on the R13 slice
==========================================

The gate-level simulations ran with the R13 slice's final netlist in all
eight slices of the top's stitched netlist (``build/milvus_nav/3_scan.v`` of
this run), since the top has no final netlist yet
(``make scan-sim-final reset-sim-final bist-sim-final
FINAL_TOP_NETLIST=build/milvus_nav/3_scan.v``):

- ``scan-sim-final``: PASS, every chain of both levels shifts (24 top
  channels, 3,418 cycles).
- ``reset-sim-final``: PASS, no control output unknown after reset, 1,451 ns
  simulated.
- ``bist-sim-final``: PASS, March C- on all 72 macros, done 2,773 clk
  cycles after start, 5.55 us simulated.

5. What is still open
=====================

- The top's detailed route, final stage, GDS, hand-off views and sign-off
  run; flat timing and skew through the hierarchy, which need them.
- The top's M7 overflow over the slices' inner ends (931 cells before
  detailed routing).
- The top's hold buffers: 8.84% of its cell area after the tree, against
  under 8%. Most of its hold misses before repair are scan shift paths
  between its own flops (1,127 of 1,453 endpoints at FF), which join flops
  of different leaves with 5% derates on a 539 ps tree.
