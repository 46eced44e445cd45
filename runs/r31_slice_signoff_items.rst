===============================================================
R31  Slice rebuilt from its clock tree with its sign-off items
===============================================================

1. Run
======

R31 rebuilds the slice from its clock tree stage on branch ``s31``, in a
checkout and build folder of its own, to close the three items that the last
sign-off of the R19 layout left open (electrical, ir and clocks). Synthesis,
floorplan and placement were not run again, since their content stamps did
not change, and make's new scan stitch gave a byte-identical database. Every
OpenROAD stage ran with ``SLICE_THREADS=6`` beside the top's runs. Then
``signoff run signoff/nav_slice.toml -j 6`` ran with the slice's three
pending rows removed.

2. Causes and changes
=====================

**Scan ports.** The chains are stitched after placement has buffered the
ports, so each ``scan_in`` met its chain's first flop and each ``scan_out``
its chain-end lockup latch with nothing between. Hold repair later put a
buffer on 14 of the scan inputs, which left 18 ports for ``port_buffers``.
Each chain ends at the far end of its column, and ``scan_lockup_13`` at
x = 62.9 um drove ``scan_out[13]`` over 230 um. ``repair_design`` never
buffered a net that ended on the output port. On R19's global route the net
still read 357 ps after repair, and the ECO's repair passed it over as well.
The clock tree stage now puts a BUFx4 beside every scan port before the
tree is built. Each latch's net then ends on a cell, and the route stage's
repair buffered it (``wire9933`` on chain 13). No slew over 320 ps was left
after that repair.

**Clock-pin slew.** ``u_lookup.row_ask[14]_reg`` and ``row_bid[3]_reg``
stand in the 4.9 um gap between ``u_member1`` and ``u_index``. In R19 the
tree builder hung each on a leaf whose buffer stood 49 um away at
x = 198 um, which gave 81.0 and 63.2 ps at TT against 60 ps. No other clock
pin was over 46 ps. After the macros join the tree, every register more than
30 um from its leaf buffer now moves to a BUFx4 of its own. Registers within
10 um of each other share one buffer, which stands at their centroid and is
fed from the net above the leaf. In R31 the tree builder put the two flops
of R19 on leaves 26.8 and 24.6 um away, which the new step leaves alone. It
added seven buffers for nine other registers and one lockup latch, and the
farthest register clock pin of the final layout is 30.2 um from its driver.

**IR drop.** The worst drops were at the row ends beside a macro's halo,
where the macros' own clock buffers (BUFx12f, 30 uW each) and the tree's
BUFx12f and BUFx8 buffers gather. There the rails reach the nearest M5
strap from one side only, 1.5 to 3.6 um away::

    5.05 mV  clkbuf_macro_u_param_u_macro      VDD  3.6 um from the nearest strap
    4.53 mV  clkbuf_macro_u_sum_bid0_u_macro   VDD  2.5 um
    3.94 mV  clkbuf_5_29_0_clk_regs            VSS  1.8 um, four clock cells stacked

OpenROAD's ``analyze_power_grid``, run with the R19 sign-off's instance power
and the block's M6 pins as sources, gave exactly sign-off's 5.05 mV on R19's
layout. With every BUFx12f clock buffer moved over its row's nearest strap
pair, the drop fell to 2.58 mV on VDD and 2.64 mV on VSS. Moving the BUFx8
buffers as well gave 2.32 mV on VDD. The clock tree stage now moves each
BUFx8 and BUFx12f clock buffer over the nearest pair of core straps in its
row, or to the nearest free site within 24 sites of it, and fixes it there.
In R31, 758 of 766 such buffers were moved. The power grid is unchanged.

**ECO memory.** The ECO's detailed route ran with both corners' parasitics
loaded and reached 23.5 GB. Beside the top's sign-off, its second attempt
was stopped once at 2 GB of free memory, to spare the top's jobs, and once
by the kernel's out-of-memory kill. The ECO now routes in a session of its own
(``eco_route.tcl``, 20.5 GB at most) and times the result in a third
(``eco_reports.tcl``). The make recipe runs them in turn, with the same
retries.

3. Stages
=========

The stage figures are given below. The timing of the tree stage uses
placement parasitics, that of the global route its own, and the ECO and
final stages read the extracted SPEF at each corner.

==========================================  ==========================  ==========================
Figure                                      R19 (R29 build copy)        R31
==========================================  ==========================  ==========================
tree stage setup / hold                     +14.9 / +8.4 ps             +13.7 / +8.8 ps
global route setup WNS / TNS                -2.6 / -4.1 ps              -9.5 / -11.0 ps
global route hold                           +3.3 ps                     +2.9 ps
global route overflow                       0                           0
worst slew after route repair               357 ps (scan_lockup_13/Q)   none over 320 ps
detailed route violations by round          15,665 to 0 in 7 rounds     15,657 to 0 in 7 rounds
detailed route time, peak memory            45 min (8 threads), 21 GB   52 min (6 threads), 20.4 GB
ECO input setup / hold                      -10.5 / -4.5 ps             +3.9 / +0.2 ps
ECO repair                                  3 slew, 7 hold buffers      2 slew, 6 hold buffers
ECO route violations by round               419 to 0 in 5 rounds        462 to 0 in 7 rounds
final setup / hold (flow)                   +9.3 / +6.6 ps              +3.9 / +5.8 ps
==========================================  ==========================  ==========================

The ECO's first attempt stopped in its second round with ``DRT-1231`` on
``u_ingress.entry_data[214]_reg/SI`` and ``entry_data[547]_reg/SE``. The
second attempt, with those pins' nets rerouted as well (18 nets), was run by
hand with the recipe's commands after the memory stops. It routed clean
(462, 390, 380, 4, 1, 1, 0 violations) in 39 minutes. Its timing session
was stopped to let the final stage start, and was run by hand once sign-off
had passed. It took 67 s and gave setup +3.9 ps and hold +5.8 ps, as the
final stage did.

4. Sign-off
===========

``signoff run`` (6 jobs, 23 min) gave::

    PASS  electrical   25 of 25 items passed, 422 s
    PASS  slack        72 of 72 items passed, 424 s
    PASS  clocks       20 of 20 items passed, 1005 s
    PASS  drc          3 of 3 items passed, 1202 s
    PASS  ir           2 of 2 items passed, 1285 s
    SIGNOFF PASS nav_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The sign-off figures are compared below with the R29 run on the R19
layout.

==============================  ====================================  ====================================
Figure                          R19 layout                            R31
==============================  ====================================  ====================================
verdict                         SIGNOFF OPEN, 23 passed               SIGNOFF PASS, 28 passed
slew over 320 ps at SS          1 pin, scan_lockup_13/Q 363.8 ps      0, worst u_ingress.g_1564/B 314.7 ps
port_buffers                    18 ports without a buffer             0
IR drop VDD / VSS               0.72 / 0.61% (5.05 / 4.24 mV)         0.33 / 0.35% (2.30 / 2.48 mV)
worst drop at                   clkbuf_macro_u_param_u_macro          wire6714 (245.5, 20.8)
clock-pin slew at TT            81.0 ps, 2 of 6,327 pins over 60      46.1 ps, 0 over
skew / port skew                46.3 / 28.6 ps                        51.7 / 32.9 ps
setup at SS / hold at FF        +9.3 / +5.6 ps                        +3.9 / +5.8 ps
power at peak                   32.2 mW                               32.3 mW
cell area                       8,653.9 um2                           8,618.4 um2
wire length                     388,881 um                            386,673 um
==============================  ====================================  ====================================

The worst drop is now at a BUFx24 repair buffer at the end of a row beside
``u_index``, which placement put there. The estimate on the tree stage
(2.50 and 2.69 mV) was about 0.2 mV above the signed-off figures. The
slice's three rows are removed from ``signoff/pending``.

``make views-nav_slice`` then wrote the routed slice's views. The
abstract's outline (294.732 x 73.71 um) and all 461 pins, supply pins
included, equal those of R19's abstract.

After the merge, ``make signoff`` in the main checkout found every slice
stage current and ran the slice's sign-off again (``SIDE_JOBS`` jobs beside
the top's build), with the same verdict::

    SIGNOFF PASS nav_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

5. Picture
==========

The final layout is shown below, with the units coloured as in R19's
picture.

.. image:: img/nav_slice_final_r31.png

6. Not done
===========

The run was not recorded (``--record``), so ``runs/signoff.csv`` keeps
R19's figures. The top was not rebuilt on R31's views, and nothing of the
top was run. Whether its timing and clock balance hold with the new views
was not checked. The slice's skew rose 5.4 ps and its setup slack fell
5.4 ps against R19, both within their limits. The scan, reset and BIST
simulations of the final netlists (``signoff-own``) were not run on R31.
