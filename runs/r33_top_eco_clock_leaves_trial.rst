======================================================================
R33  Top ECO trial: clock leaf drivers back at their registers, row trim
======================================================================

1. Run
======

R33 is R32's route (the main checkout's ``5_route.odb`` of R32) with the
ECO run again from branch ``s32`` (commit ``a4ccff0``), in a checkout and
build folder of its own, with the make recipes' commands and 8 threads.
The slice is R31's (its build folder is R32's, read only). The first
attempt, started at 21:05 beside R32's ECO, was killed by the kernel's
out-of-memory handler at 22:07 in the router's round 12 (40 violations),
when R32's ECO and final stage ran beside it. The second attempt ran from
22:59 to 00:44 beside R32's own checks and a CI run, followed by the final
stage, GDS and views (00:44 to 00:48). Sign-off ran with ``--only routing,
lvs, slack, clocks, electrical, ir, power, levels, parasitics, corners``
(8 jobs) and R32's pending rows, so drc, equiv, rtl, the bench, mutants,
coverage and gatesim were not run on R33. ``make check-skew
check-flat-sta`` ran beside it and stopped after check-skew failed, so
check-flat-sta did not run.

2. Changes
==========

2.1 Clock leaf nets
-------------------

On R32's extracted route 53 register clock pins were over 60 ps at TT
(worst 133.7 ps, R32 record section 4). The trial's ECO took each clock net
whose register or gate pins are over 60 ps at SS, splits its loads into
groups no wider than 40 um at the widest gap along the longer side, moved
the driver to the largest group's centroid when that is more than 20 um
away and gave every other group a copy of the driver at its centroid, fed
from the driver's input net. The cells are made after the timing repair
(the resizer stops with EST-0104 on cells that it did not make), so the
repair does not see the new clock arrivals; sign-off judges them.

From the ECO's log::

    12 clock nets over 60.0 ps at SS, 9 drivers moved, 6 copies
    wire9549 (BUFx24)   moved from (392.4, 172.0) to (324.1, 171.0) um, 10 loads;
                        copied as clkbuf_eco_0 at (349.3, 171.2) um, 1 load
    wire9548 (BUFx16f)  moved from (357.6, 247.1) to (310.8, 176.1) um, 10 loads
    delaybuf_9_clk      moved from (305.3, 146.3) to (307.6, 84.4) um, 4 loads;
                        copied as clkbuf_eco_5 at (306.3, 169.6) um, 2 loads
    clknet_leaf_44_clk_regs: clkbuf_leaf_44_clk_regs copied as clkbuf_eco_3
                        at (317.9, 251.2) um, 2 loads

2.2 Row and leaf trim of the slice tree
---------------------------------------

The branches' trim took the slice clock pins from 38.9 to 31.4 ps on R32's
extracted route. Row 1 is late on a branch it shares with row 0, so a
weaker branch buffer cannot reach it, and no single row buffer narrows the
spread, since the other early rows stay early. After the branches, each
row buffer and then each slice's leaf buffer now takes the weaker cell of
its family that brings its slices nearest the latest slice clock pin at
both corners, and a level that does not narrow the spread is taken back::

    slice_clk_branch1   BUFx16f -> BUFx12
    slice_clk_row0      BUFx12f -> BUFx4     gap 14.4 ps to the latest pin
    slice_clk_row2      BUFx12f -> BUFx4     gap 21.7 ps
    slice_clk_row3      BUFx12f -> BUFx2     gap 23.9 ps
    row buffers bring the spread from 31.4 to 22.8 ps
    leaf buffers give 23.8 ps against 22.8 ps and are taken back

A weaker cell adds up to 19 ps at SS but only 8 to 10 ps at FF, while
row 1's delay is the wire's and about the same at both corners, so the
trim cannot reach 20 ps at both.

3. Result
=========

The ECO's own figures before the reroute::

    setup repair        6 cells resized, 2 pin swaps; WNS +5.0 ps (estimate)
    hold repair         999 endpoints short of the margin, 404 buffers, left at
                        -17.0 ps on u_quote_in.credit[3][3]_reg/SI (RSZ-0064), the
                        held stitch of R32
    cells new or resized  936 (R32: 770)
    nets rerouted         1,899 (R32: 1,574)
    drc_violations        2 after 30 rounds, both against the ECO's own M6 strips

The trim's weaker row buffers clock rows 0, 2 and 3 later, which gives 257
more endpoints short of the hold margin than in R32 (999 against 742) and
251 more hold buffers.

Router violations by round::

    R33   3096  677  545  202  175  166  146  129  129  112   42   40   40   (rounds 0 to 12)
    R32   2176  438  409  168  139  137  124  107  100  100   75   58   34   (rounds 0 to 12)

Both ended at 2 after round 30.

Sign-off (partial)::

    clocks      PASS   no clock pin over 60 ps at TT (R32: 59 pins, 133.8 ps); the
                       R32 pending row finds nothing to excuse
    routing     PASS   lvs PASS   power PASS   corners PASS   parasitics PASS
    slack       OPEN   setup -23.9 ps at SS on 11 endpoints (TNS -93.3 ps), worst
                       u_flag_merge.count[6]_reg/QN to u_flag_merge.flag_data[93]_reg/D;
                       hold -28.3 ps at SS (5 endpoints), -18.6 ps at TT (40) and
                       -33.9 ps at FF on 106 endpoints (TNS -1469 ps), worst
                       u_bist.fail[33]_reg/QN to u_bist.fail[30]_reg/SI
    electrical  OPEN   as R32: u_flag_merge._156_/B at 513.6 ps at SS

``check-skew``::

    slow (SS) registers, whole chip   103.6 ps (498.6 to 602.2)   FAIL (R32: 81.9)
    slow (SS) slice clk pins (taps)     7.2 ps                    PASS (R32: 27.9)
    fast (FF) registers, whole chip   102.4 ps                    FAIL (R32: 89.2)
    fast (FF) slice clk pins (taps)    21.1 ps                    FAIL (R32: 30.3)

4. Reading
==========

The clock-leaf step removes every clock-pin slew miss, but it runs after
the timing repair, which therefore never sees the registers' new clock
arrivals. The worst hold misses are scan stitches into the registers of
the split leaves (``u_bist.fail``, ``u_fx.fx_rate``, ``u_spine.cfg_rdata_row``
under ``clknet_leaf_26_clk_regs`` and ``clknet_leaf_44_clk_regs``), and the
whole chip's spread passes 100 ps: its latest register, at 602.2 ps at SS,
is one of the top's, while the slices' registers end at 579.4 ps. The step is taken out of the ECO again.
It has to run before the timing repair on extracted parasitics: as a stage
of its own between the route and the ECO, with its own reroute and
extraction (about an hour of routing on the top), so that the ECO repairs
setup and hold on the new clock.

The row trim brings the slice clock pins to 7.2 ps at SS, but 21.1 ps at
FF, since a weaker cell adds less delay at FF than at SS, and the late
row's delay is the wire's. It stays in the ECO.

5. Next
=======

Two more steps that R32 called for are in the ECO now and have not
finished a full ECO: no hold on a long net with a load short of the hold
margin, and a buffer at a slice's output pin whose net is over its slew
limit. A probe of the ECO up to its reroute on R32's route, with the
clock-leaf step taken out, picks the same two slice output nets and
releases only the stitch from holding.

The layout picture is ``runs/img/milvus_nav_final_r33.png``.
