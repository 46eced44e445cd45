=============================================================
R45  top on committed slice views, two-stage ECO, shorts left
=============================================================

1. Run
======

The build folder of R44 was gone, so both levels were built again from
synthesis, each stage by a ``make`` target:

- 06:31, at ``7e40b59``: ``make route-nav_slice SLICE_THREADS=14`` (the
  slice from synthesis through its route stage, 07:26) and beside it
  ``make milvus_nav-synth``;
- 07:28, at ``edc1c89``: ``make gds-nav_slice views-nav_slice
  macro-power-libs SLICE_THREADS=7``, the slice's ECO, final stage, views
  and GDS (08:12);
- 08:13: ``make update-slice-views``, which copied the slice build's views
  into ``views/nav_slice`` (committed in ``a851e73``);
- 08:13, with the work tree of ``a851e73``, committed a minute later:
  ``make eco-milvus_nav``, the top from its floorplan on the committed
  views through its ECO's two stages.

At 10:47, beside the top's ECO route, the slice's sign-off ran by hand
as ``make signoff`` runs it (``signoff run signoff/nav_slice.toml --record
-j 6 --out build/signoff/nav_slice``), so that a top sign-off would not
wait for it: SIGNOFF PASS, 27 checks passed, setup +4.9 ps, hold +4.4 ps,
cell area 8,705.6 um2, 32.9 mW, and ``runs/signoff.csv`` unchanged.
``make signoff`` itself did not run in this session: the top's ECO ended
at 13:28, with three nets shorted that ``routing`` and ``lvs`` would fail,
too late for a sign-off run before the session's end.

2. Slice
========

=============================================  ==============================
Figure                                         R45
=============================================  ==============================
synthesis                                      61,636 cells in Yosys's count
route stage, global route                      setup -27.7 ps, TNS -453.0 ps,
                                               0 overflow
route stage, router violations                 17,388, 1,915, 1,071, 16, 1,
                                               1, 1, 1, 0
ECO detailed route, 07:28 to 08:02             570, 276, 273, 5, 2, 2, 0
                                               violations
after the ECO (final stage)                    setup +4.9 ps, hold +4.4 ps
=============================================  ==============================

These are R41's and R44's figures from the same scripts: the slice's
layout is again R41's. Its views are those now committed in
``views/nav_slice``.

3. The hold repair's count of 10 buffers
========================================

After R44's record its build went on (figures read from its logs before
the build folder was lost): the top's route stage ended with 149 router
violations and 0 unrouted nets, and its ECO's hold repair ended with
``RSZ-0064`` and ``RSZ-0032`` "Inserted 10 hold buffers", at -8.4 ps at FF
(TNS -17.6 ps) in its own estimate on ``u_fx.g_entry[5].rate[23]_reg/SI``.
The block had gained 769 ``hold*`` cells (1,987 in ``5_route.odb``, 2,756
in ``5_3_eco_groute.odb``), and R42's script, probed on the same route and
SPEF, inserted 457 and reached +5.0 ps.

The cause is in the tool. In the resizer's public source (``RepairHold.cc``,
``repairEndHold``, of the version whose progress table has an ``Area``
column, as this OpenROAD's has), a hold buffer that leaves the worst setup
slack worse and under the setup margin, or the driver's slew more than 20%
worse, is backed out with the journal, and the count of inserted buffers is
then set to zero instead of being taken down by one. So ``RSZ-0032`` names
only the buffers inserted after the last one backed out, and the loop,
which goes on only while a pass leaves the count higher than it found it,
ends after any pass that backed one out, with endpoints still short of the
margin. The count also feeds the ``-max_buffer_percent`` check, which then
does not see the buffers inserted before the last back-out.

A probe showed it on this machine's OpenROAD before the top's ECO ran:
the slice's clock-tree database (``4_cts.odb`` of this run), placement
parasitics, scan_en's case lifted, 60 ps of hold and 40 ps of setup
uncertainty on every clock (so that setup is under its margin and buffers
are backed out), and ``repair_timing -hold -hold_margin 5 -setup_margin 0
-max_buffer_percent 25`` called again while a call added ``hold*`` cells:

=====  ===================  ===================  ======================
Call   ``RSZ-0032`` count   ``hold*`` cells      worst hold after (ps)
                            added to the block
=====  ===================  ===================  ======================
1      170                  33,141               -37.5 (``RSZ-0064``)
2      2,908                2,908                +5.0
3      (no violation)       0                    +5.0
=====  ===================  ===================  ======================

The top's ECO (``edc1c89``) therefore calls the repair again, up to eight
times, while a call adds ``hold*`` cells and the worst hold slack is under
the 5 ps margin, within one call's buffer allowance in all, and writes
each call to ``reports/eco_hold_calls.txt``. In this run:

=====  ===================  ===================  ======================
Call   ``RSZ-0032`` count   ``hold*`` cells      worst hold after (ps)
                            added to the block
=====  ===================  ===================  ======================
1      10                   769                  -8.4 (``RSZ-0064``),
                                                 TNS -17.6 ps
2      10                   10                   +5.0
=====  ===================  ===================  ======================

The first call repeats R44's exactly (639 endpoints under the margin at
the start, 548 of them ``SI`` and 89 ``D`` at FF, from -40.6 ps and TNS
-1,377.4 ps with the read row's 15 ps of extra uncertainty); the second
found 8 endpoints left and met the margin. After the repair the ECO's
estimate gives ``clk`` setup +8.1 ps at SS and hold +5.8 ps at SS and
+5.0 ps at FF (``reports/eco_after_hold_timing.txt``). The clock tree and
route stages call the same repair once; what they leave, the ECO repairs.

4. Top
======

=============================================  ==============================
Figure                                         R45
=============================================  ==============================
synthesis (06:31)                              15,297 cells, 2,833.0 um2
die, slice outline                             617.824 x 338.930 um,
                                               293.976 x 73.980 um
placement, setup estimate at SS                -350.2 ps (TNS -4,664.5 ps)
scan                                           4,984 flops, 8 chains of 622
                                               and 623, 8 lockup latches
tree: slice clock pins at SS                   233.6 to 234.2 ps (0.2 ps apart)
tree stage, ``clk``                            setup +12.7 ps at SS; hold
                                               -3.1 ps at SS, -2.7 ps at FF
tree stage, ``tck`` at SS                      -138.7 ps (``tdo``, ``tdo_en``)
route stage, global route (08:42)              overflow 1,016, 450,979 um
route stage, detailed route, 08:43 to 09:40    13,645, 2,938, 2,727, 1,243,
                                               975, 858, 748, 725, 692, 683,
                                               513, 229, 149 violations; 0
                                               unrouted nets
ECO repairs, 09:41 to 09:44                    14 drivers upsized for slew
                                               or load; setup repair 13
                                               resized, 1 cloned; 779 hold
                                               buffers in two calls; 12
                                               port buffers, 1 slice output
                                               buffer, 5 wire-bound drivers
                                               moved; 820 cells new or
                                               resized; 1,654 nets lose
                                               their wires
ECO estimate after the repairs                 ``clk`` setup +8.1 ps at SS;
                                               hold +5.8 ps at SS, +5.0 ps
                                               at FF; ``tck`` -135.2 ps at
                                               SS (``tdo_en``)
=============================================  ==============================

Up to the route stage these are R41's and R44's figures from the same
scripts, on the same slice views. The committed views are the slice
build's own, so the top's stages read the same views as before.

5. The ECO's detailed route
===========================

Each attempt starts from ``5_3_eco_groute.odb`` (``edc1c89``); attempt 1
routes it as it stands, and each later one first takes the wires of the
nets of every pin named so far.

=======  ==========  ================  ======================================
Attempt  Start       Nets rerouted     Rounds (violations) and end
                     besides the
                     ECO's 1,654
=======  ==========  ================  ======================================
1        09:44       0                 5,085, 1,207; ``DRT-1231`` on
                                       ``u_fx.g_entry[2].rate[7]_reg/SE`` in
                                       round 2
2        10:01       ``net9102``       5,107, 1,205, 1,031, 598, 576, 499,
                                       470, 464, 430; ``DRT-1231`` on
                                       ``u_slice1/fl_data[79]`` in round 9
3        10:39       and               5,103, 1,206, 1,038, 559, 508, 468,
                     ``fl_data[175]``  441, 424, 415; ``DRT-1231`` on
                                       ``u_slice1/fl_data[91]`` in round 9
4        11:22       and               5,137, 1,206, 1,038, 584, 521, 444,
                     ``fl_data[187]``  435, 432, 429, 427, 358, 280, 244,
                                       164, 129, 85, 72, 179, 51, 48, 23,
                                       20, 20, 19, 19, 19, 19, 13, 10, 10;
                                       no stop in 30 rounds (13:00)
=======  ==========  ================  ======================================

The fourth attempt ended its 30 rounds with 10 markers, 7 of them not
against the ECO's own obstructions, all M6 shorts of three nets at the
edge of a slice's open M6 zone (the 20 um beside its inner edge):
``fl_data[213]`` with VDD and ``u_slice2`` at x = 283.637 to 284.075 um,
``_13356_`` with ``u_slice3`` at 283.829 um and ``net8899`` with VSS and
``u_slice7`` at 333.621 to 334.059 um. They are R42's three shorted nets,
and the route stage's report already has shorts of ``_13356_`` and
``net8899`` at the same edges. Their guides in ``5_route.odb`` run M6
through the slices' M6 blockage: ``fl_data[213]`` from x = 277.02 to
283.86 um over ``u_slice2`` (blocked up to 283.858 um), ``net8899`` from
332.31 to 334.59 um into ``u_slice7`` (blocked from 333.848 um). So they
start in the route stage's global route, which ends with 1,016 cells of
overflow and sends these nets over blocked M6, and the detailed router
then ends their M6 wires inside the blockage. The ECO's first mend pass
(the three nets and the 9 signal nets within 1 um, from 13:00) went 140,
26, 24, then 22 to 20, and ended with 20 markers, 14 of them not against
its obstructions, so rerouting the nets on the same global-route grid did
not mend them, as in R42. The second pass (47 nets within 3 um, from
13:11) went from 353 after its first round to 30, and the stage wrote
``5_3_eco.odb`` at 13:28 with 30 markers, 21 of them not against its
obstructions, every one a short of ``fl_data[213]``, ``net8899`` or
``_13356_`` (with VSS, VDD and the slices). ``eco_summary.txt``: 820 cells
new or resized, 1,716 nets rerouted, 4 attempts, 7 markers before the
mend, 2 mend passes, 30 markers.

The first two stops are those of R42's ECO, on the same route. None of the
three nets was changed by the repair. What was read of them in the
databases:

- Access points do not explain the stops by themselves. ``pin_access`` on
  ``5_route.odb`` and on ``5_3_eco_groute.odb`` (with the ECO's router
  obstructions in place) gives the same macro access points in number
  (3,185 generated, 2,690 planar and 1,075 via, 0 pins without one), so
  the ECO's M3 edge strips beside the slices' inner edges do not take the
  slice pins' access points away. The unique-instance class of
  ``u_fx.g_entry[2].rate[7]_reg``, keyed here as the router keys it
  (master ``SDFHx1``, orientation ``MX``, origin modulo the M1 to M3 track
  pitches), has the same 1,299 members and the same lowest-id member in
  both databases, so no flop of that class was resized or added by the
  ECO (which resized two ``SDFHx1`` flops, in other classes).
- Each named pin is crossed by a line of the routing-cell grid (570 nm
  cells from the origin), and the net's wire meets the pin on that line:
  the slice pins of ``u_slice0`` to ``u_slice3`` span x = 303.658 to
  303.858 um, across the line at 303.810 um, and the M4 patches of
  ``fl_data[175]`` and ``fl_data[187]`` run from 303.804 to 303.822 um;
  the ``SE`` pin spans x = 220.585 to 221.624 um, and ``net9102``'s M2
  reaches it from 220.581 to 220.617 um, across the line at 220.590 um.
  The router adds a pin to a worker when the net's wire meets it inside
  the worker's box, and stops when none of the pin's access points lies
  in that box (``FlexDRWorker::initNet_term_helper`` in the router's
  public source), so a worker whose edge is that line, and whose region
  has a marker to work on, can stop the route. This is read from the
  geometry and the source, not shown: the access points of the slice pins
  could not be read through the database's Tcl or Python interface.
- A count of all nets whose wire crosses such a line where it meets one
  of their pins gave 6,673 nets, too many to reroute without losing the
  wires on which the repair was timed, and it missed ``fl_data[187]``, so
  that count is not a usable rule yet.

The right-hand slices (``u_slice4`` to ``u_slice7``, mirrored) have their
inner-edge pins at x = 313.848 to 314.048 um, where no line of the grid
crosses them, and no stop has named one of their pins.

6. Final stage
==============

``make final-milvus_nav TOP_SLICE_VIEW=real`` (13:36 to 13:43) built the
final database on the ECO's layout, shorts and all; its view check found
the slice build's four views equal to the committed ones. On its
extracted parasitics (``reports/final_timing.txt``):

=============================================  ==============================
Figure                                         R45 final stage
=============================================  ==============================
``clk`` setup at SS                            -21.6 ps
                                               (``u_flag_merge.flag_data[69]_reg/D``;
                                               ``flag_data[93]`` -20.4,
                                               ``[84]`` -14.6, ``[95]`` -13.0,
                                               ``skid_data[36]`` -10.7 ps)
``clk`` hold                                   +7.2 ps at SS, +0.6 ps at FF
``tck`` setup                                  -105.6 ps at SS, -60.2 ps at
                                               FF (``tdo``, ``tdo_en``)
TNS at SS                                      -308.6 ps
=============================================  ==============================

The ECO's estimate had ``clk`` setup at +8.1 ps and hold at +5.0 ps at FF;
the flag merge's ``flag_data`` registers miss setup on the extracted
layout by up to 21.6 ps, as ``flag_data[69]`` did in R42 (-25.5 ps). Why
the estimate missed them was not read in this session: whether the
two mend passes, which rerouted 59 nets, among them slice outputs
``fl_data[213]``, ``fl_data[240]`` and ``fl_data[363]``, changed those
paths is not known. No sign-off ran on this layout.

.. image:: img/milvus_nav_final_r45.png

7. Still open
=============

- The top's ECO ended with the three nets shorted, so its layout cannot
  be signed off (``routing`` and ``lvs`` would fail as in R42). The route
  stage keeps the three named pins with the repair stage's database
  (``fc87561``), so a route stage started again on the same repair
  begins at the fourth attempt. Whether the
  three stops come from the wires that meet pins on a line of the
  router's cell grid is not shown, and no rule picks those nets out yet;
  the fourth attempt, with the same geometry at many other slice pins,
  did not stop.
- The M6 shorts of ``fl_data[213]``, ``_13356_`` and ``net8899`` start in
  the route stage's global route (guides over the slices' M6 blockage,
  1,016 cells of overflow). A rerouting of those nets in the ECO, with its
  guides made again on a grid that keeps the overflow, may end the same
  way, as R42's did; the mend that this points to is in the route stage's
  global route and was not tried.
- The layout of this run has its final database and picture but no GDS,
  views or sign-off, and its flat timing was not run. ``signoff/pending``,
  ``runs/signoff.csv`` and the README keep R42's figures.
