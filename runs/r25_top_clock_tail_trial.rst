=====================================================================
R25  Top register tree's late tail cut on the global route (trial)
=====================================================================

1. Run
======

Branch ``r23`` in a checkout of its own, with main's commits up to
``901a6ab`` merged in (the flow of R22 and R23 together, without R24's
double-width rule), and the build folder of R23, so that the top restarted
at its route stage from R23's clock tree (``4_cts.odb``).
``make gds-milvus_nav views-milvus_nav`` with 8 threads from 20:54: route
stage to 22:28, ECO to 23:36, final stage, GDS and views to 23:39. The top
was then signed off with ``signoff run signoff/milvus_nav.toml --record``
(8 jobs) and the own checks were run with ``make checks`` on the same
views, from 23:41. The slice was not built again; its sign-off run of R24
stood in for the top's ``levels`` check. The branch is not merged, and the
final-netlist simulations were not run.

The route stage's log was overwritten at 23:40 by a route stage that make
started for the sign-off target (the ECO commit had changed ``retap.tcl``,
an input of the route stage) and that was stopped within a minute; the
route's figures below are from the reports it wrote and from the console
of the run.

2. Causes found
===============

On R23's global route the top's registers at SS reached 714.9 ps, while
placement's estimate at the tree stage showed no such tail (99th
percentile 588.4 ps, median 537.1 ps). A probe of the tree on the global
route found two sources:

- Two leaf buffers in the east row channel (``clkbuf_leaf_48`` and ``_49``
  of ``clk_regs``, 17 registers at x 385 to 425 um) hung on a net of 12
  loads, 177 um across, from a buffer in the spine: that stage alone took
  155 ps, and the registers came 142 to 146 ps after the ungated median.
- The builder's level balancing put chains of up to five delay buffers
  (``delaybuf_*``) before some clock gates, 12 um apart across the row
  channel. With the gated tree after them (about 220 ps from gate to
  register), the registers of ``u_flag_merge.g_slice[3]`` entries 0 and 1
  and of ``u_fx.g_entry[0]`` and ``[10]`` came 86 to 117 ps late.

The route stage's detailed route of R23 stalled in rounds 14 and 15, one
worker of each running alone for about an hour.

3. Changes on the branch
========================

- Route stage, on the global route after the repair and before the
  balance (``flow/milvus_nav/retap.tcl``): a leaf whose registers come more
  than 40 ps after the ungated median is split onto a buffer of its own
  (BUFx12f) midway between its parent's driver and it, kept only if it
  gains 10 ps; a clock gate whose registers come more than 25 ps late takes
  its clock from the ungated tree net within 20 um whose nearest load sees
  the arrival that brings the gate's registers nearest the median, and
  buffers left without load are removed. Each edit is made inside an
  incremental global route.
- The route stage's detailed route stops after 13 rounds, and the ECO's 20
  rounds take the rest.
- ECO: the first M3 track outside each slice's inner edge is closed by an
  M3 obstruction while the router runs, and the nets with wires within
  50 nm of the edge are routed again. That track lies 27 nm from the
  slice's M1 to M3 obstruction, and the M2 enclosure of a V2 on it comes
  within 13 nm of the obstruction's M2 (18 nm needed): R22's 11 M2 spacing
  markers. The obstructions are removed before the database is written.
- ECO: a clock gate whose registers stand more than 12 ps ahead of the
  ungated median on the extracted route gets a delay buffer (BUFx4) after
  it, up to three rounds.

4. Figures
==========

4.1 Global route
----------------

The tree probe reads the registers' clock arrival at SS, midway between
early and late, on the global route's parasitics. The slices' registers
are estimated from their clock pins and the view's insertion range (246.4
to 321.0 ps at SS).

==========================================  ===================  ===================
Figure                                      R23                  R25
==========================================  ===================  ===================
top registers, earliest to latest           511.2 to 672.7 ps    463.3 to 579.0 ps
top registers' mean                         543.8 ps             531.3 ps
slice clock pins                            255.9 to 265.8 ps    244.8 to 254.7 ps
slices' registers, estimated                502.3 to 586.8 ps    491.2 to 575.7 ps
leaf groups split / gates moved             --                   1 / 14
balance, slices minus registers             -28.5 -> +0.9 ps     -16.6 -> +2.3 ps
                                            (BUFx8)              (BUFx3)
==========================================  ===================  ===================

The split took the east-channel leaves from 145.9 to 47.7 ps late. The 24
earliest top registers (463 to 470 ps) are ``u_fx.g_entry[0]``'s: its gate
was moved to a net 37.5 ps earlier than its aim. Without them the top's
registers span 490 to 579 ps.

After the moves and the balance, timing on the global route stood at
-48.5 ps setup (an ICG enable of a moved gate and ``skid_data[20]``) and
-75.3 ps hold at SS (-61.2 ps at FF, shift paths into registers whose clock
came later), against +6.7 and +4.1 ps after the repair. Global-route
overflow 1,419 (R23: 1,419).

4.2 Detailed route and ECO
--------------------------

The route stage's 13 rounds went from 13,504 to 90 violations in 69.5 min
(peak 20.1 GB), wire 405,616 um. On the extracted route the ECO found setup
-46.9 ps and hold -77.2 ps at SS. The early-gate step found 17 gates early
(``u_fx``'s sixteen by 24 to 89 ps, ``u_flag_merge.g_slice[3].g_entry[1]``)
and added 35 buffers in three rounds, after which ``u_fx.g_entry[0]`` was
still 56.0 ps early: a buffer at the gate's output also takes the gated
net's load off the gate, so it added little delay, and for one gate it
took delay away. The ECO then upsized 13 drivers, held 1,325 nets (626
long), added 668 hold buffers (R22: 418), and closed eight edge strips,
whose 81 neighbouring nets were routed again: 721 cells new or resized and
1,419 nets rerouted. Its 20 rounds went 3,955, 761, 639, 304, 252, 234,
215, 208, 150, 94, 22, 19, 19, 7, 7, 7, 7, 7, 7, 5 and 5 in 63.5 min.

4.3 Sign-off and own checks
---------------------------

The top's sign-off ended ``SIGNOFF OPEN``::

    OPEN  slack        63 of 90 items passed, 335 s
            fail setup/func/SS: -0.47471 ns (at least 0), u_flag_merge.reset_n_reg/QN to u_flag_merge.entry[1802]_reg/D; 184 of 12098 endpoints miss
            fail hold/func/SS: -0.031136 ns (at least 0), u_flag_merge.entry[892]_reg/QN to u_flag_merge.entry[988]_reg/SI; 7 of 12076 endpoints miss
    OPEN  clocks       50 of 55 items passed, 571 s
            fail slew/func/TT: 77.678 ps (at most 60), u_flag_merge.flag_data[69]_reg/CLK; 17 of 5101 pins over
    OPEN  routing      4 of 7 items passed, 763 s
            fail rules/Metal_Spacing/M3: 2 ... VDD and _02638_ at 306.849 163.890 um, VDD and _02638_ at 306.849 164.430 um
            fail rules/Short/M3: 3 ... VDD and net9399 at 306.939 164.430 um, VDD and scan_u_slice5_out_8 at 312.339 164.970 um, VSS and _13000_ at 306.663 160.380 um
    OPEN  lvs          6 of 7 items passed, 674 s
            fail shorts: 2 shorts: VDD to net9399 to scan_u_slice5_out_8, VSS to _13000_

    SIGNOFF OPEN milvus_nav (not signed off): 20 passed; open: equiv, rtl, routing, lvs, slack, clocks, electrical, levels

drc passes (no judged marker in the 422 sampled windows), as do ir, power
(265.3 mW), bench, gatesim and the other checks that passed in R22; the
top's cell area is 3,391.5 um2 and its wire 408,110 um.

==============  ========================================  ========================================
Check           R22                                       R25
==============  ========================================  ========================================
slack           setup -6.7 ps at SS on one endpoint;      setup -474.7 ps at SS (184 endpoints);
                hold +4.1 ps                              hold -31.1 ps at SS, -39.3 ps at FF (7
                                                          endpoints, the worst a scan input)
electrical      6 pins over 320 ps                        up to 33 pins over, worst 1.767 ns (the
                                                          net of section 4.4); 2 hold buffers over
                                                          their load limit
clocks          clock-pin slew 85.8 ps on 11 pins         77.7 ps on 17 pins
routing         16 (11 M2 at the slices' edges, 5 M3      5 (the M3 ones alone: 2 spacing and 3
                against the spine's via stacks)           shorts against the spine's via stacks)
lvs             2 shorts                                  2 shorts
equiv, rtl      the slices' 128 scan inputs               unchanged
==============  ========================================  ========================================

The own checks ran with ``make checks`` on R25's views:

=======================  ========================================  ========================================
Check                    R22                                       R25
=======================  ========================================  ========================================
check-skew, whole chip   FAIL: 218.0 ps at SS (481.3 to 699.3      FAIL at SS: 119.8 ps (523.6 to 643.4
                         ps), 141.7 ps at FF                       ps); PASS at FF: 82.7 ps
check-skew, slices and   pass: 40.3 to 40.4 ps in a slice, slice   pass: 40.3 to 40.4 ps in a slice, slice
taps                     clock pins within 13.5 ps                 clock pins within 11.4 ps
check-flat-sta           FAIL: setup -6.7 ps, hold -59.1 ps at     FAIL: setup -474.7 ps, hold -31.1 ps at
                         SS at input ports                         SS and -39.3 ps at FF, the misses of
                                                                   sign-off
check-physical           PASS: top hold buffers 6.30% (2,680)      PASS: top hold buffers 5.37% (2,308)
check-chains             PASS                                      PASS
=======================  ========================================  ========================================

In the flat top at SS the slices' registers arrive from 523.6 to 575.3 ps
and the top's from 535.0 to 643.4 ps. 167 top registers lie above 600 ps.
Traced up their clock nets in the final database: 96 are the registers of
``u_flag_merge.g_slice[3].g_entry[1]``, the gate behind which the ECO put
three delay buffers and whose gated nets it then routed again; 59 hang on
leaves 24, 46 and 47 of the register tree in the row channels, which were
about 50 ps late on the global route and which a split did not help; 12 on
leaf 49 behind the split buffer. Without the 167 the whole chip would span
about 77 ps.

4.4 The setup miss
------------------

Every failing setup path runs from ``u_flag_merge.reset_n_reg`` through the
reset tree. One of its nets, ``net8960`` (``place8961``, BUFx3, 16 loads in
a box of 4.3 x 44.3 um), lost its wires in the ECO because setup repair
upsized one load (``u_flag_merge._603_``, AND2x2 to AND2x4) and legalization
moved it by 0.54 um. Routed again through the spine, the net extracts to
95.4 fF, and its far pin sees 572.9 ps of wire and 1.71 ns of slew::

     16   95.4  115.7   76.1  975.3 v place8961/Y (BUFx3_ASAP7_75t_L)
              1710.1  572.9 1548.2 v place8960/A (BUFx3_ASAP7_75t_L)

It is the failure of R20 and R21 again: a short net of the congested spine
routed again after the ECO's repair is routed far round. The net is 48 um
across, under the 100 um from which the ECO keeps a net's wires through its
repair.

5. Open and next
================

- The five routing markers and both LVS shorts are the spine's via stacks:
  each M2 to M5 stack under the spine's M5 straps leaves an M3 patch 90 nm
  wide centred 12 nm off the M3 track grid, which overlaps a fourth track's
  wire by 6 nm and comes 6 nm from a fifth. Branch ``rtl-scan`` centres
  every M5 strap on an M3 track (pair spacing 96 nm); its floorplan puts
  the spine's strap centres at 306.693, 306.909, 312.093 and 312.309 um, on
  the grid. It has not been routed.
- The ECO must keep the wires of short nets in the spine when only a load
  changed, or take their reroute's length into account; the reset tree's
  detour sets the setup miss and most slew pins.
- The ECO's early-gate step made the one flag-merge gate that it treated
  late in the end, and must go. A gate that lands early after a move needs
  a delay that does not unload the gate, tried on the global route as the
  split is, or the move must aim within a buffer's delay. The leaves of the
  row channels that stay about 50 ps late need their own cure (a split
  placed nearer them, or a parent of their own).
