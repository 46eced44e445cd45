======================================================================
R42  make signoff from the top's ECO
======================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record SIDE_JOBS=3 SLICE_THREADS=7`` in the
main checkout, on R41's build. Make found every stage current up to the
top's route, since the scan stitch, written again, came out the same.

- 14:43, at ``fae503e``: the build step's top ECO stopped again in its
  slew upsizing, now with ``STA-0100`` (the timer gives no net of a port)
  on ``scan_out[21]``. The recipe went on: the slice was signed off
  (SIGNOFF PASS, 27 passed, 14:47 to 15:35), and the sign-off step then
  built the top's ECO again (make's prerequisite of the top's sign-off),
  from 15:36.
- By then the ECO script in the checkout was that of ``550ed3d``, which
  takes a violator port's net from the database's terminal. A probe of
  that script up to its upsizing, on R41's route, found the net of
  ``scan_out[21]`` and upsized its lockup latch (DLLx1 to DLLx2). The top's
  layout of R42 therefore comes from ``550ed3d``'s ECO script on R41's
  route.
- A second ``make signoff`` was started at 15:06 on ``550ed3d`` while the
  first was still running. Its ECO ran beside the first one's until it was
  killed for memory at 15:58, beside a gate-level simulation of R40's top
  netlist from the first run's own checks. The second make and those own
  checks were stopped at 16:01. The own checks were then run by
  ``make signoff-own`` on R42's views (section 5). ``make signoff`` has
  since stopped running the top's sign-off and the own checks when the
  top's build fails (``0bdeec2``).

2. Top ECO
==========

Before its repairs the extracted route gave, at SS, ``clk`` setup
-54.6 ps on the flag merge's ``flag_data`` registers and ``tck`` -106.6 ps
(``tdo_en``, ``tdo``); hold -40.6 ps at FF on scan stitches into the FX
table's registers.

=====================================================  =======================
Step                                                   R42
=====================================================  =======================
drivers upsized for slew or load                       14 (``scan_lockup_20_1``
                                                       among them)
wire-bound drivers kept, moved                         6 kept, 5 moved
nets held through the repair                           1,285, 651 of them long
setup repair                                           7 resized, 2 pin swaps;
                                                       only ``tdo_en`` and
                                                       ``tdo`` left
hold repair                                            457 buffers, +5.0 ps in
                                                       its own estimate
port buffers                                           12 (``scan_en``,
                                                       ``test_mode``,
                                                       ``scan_in[16..23]``,
                                                       ``scan_out[21]``,
                                                       ``scan_out[23]``)
slice output buffers                                   1 (``fl_data[233]``)
cells new or resized                                   495
=====================================================  =======================

The detailed route needed all three attempts. The first stopped in its
first round with ``DRT-1231`` on ``u_fx.g_entry[2].rate[7]_reg/SE``, the
second in its ninth round (215 violations) on the slice pin
``u_slice1/fl_data[79]``. The third, which reroutes every signal net
along its guides (21,333 nets), ended at 10 violations. Seven of them were
shorts of three nets to the slices ``u_slice2``, ``u_slice3`` and
``u_slice7`` or to VSS, and three were against the ECO's own M6 strips.
Those three nets (and VSS, which the step should have left out, since it
has no routed wire to take) were routed once more beside the finished
nets, with the strips in place, and the router ended at 20 violations,
with the same three nets shorted to the same slices and to VSS:

::

      4 Short  srcs: inst:u_slice2 net:fl_data\[213\]
      2 Short  srcs: net:fl_data\[213\] net:VSS
      2 Short  srcs: inst:u_slice3 net:_13356_
      4 Short  srcs: inst:u_slice7 net:net8899
      2 Short  srcs: net:VSS net:net8899
      6 Short  srcs: obstruction: (the ECO's M6 strips, removed after)

The second route of a shorted net does not mend it, so the step is of no
use as written. The full reroute of the third attempt also took the ECO's
setup repair apart: the final stage's timing on the extracted route gives
``clk`` setup -30.2 ps at SS (``u_spine.cfg_wdata_row[53]_reg/D``, and
-25.5 ps on ``u_flag_merge.flag_data[69]_reg/D``), where the repair had met
every ``clk`` endpoint in its estimate; hold meets at both corners
(+4.7 ps at SS, +1.9 ps at FF), and ``tck`` gives -107.5 ps at SS and
-61.5 ps at FF (``tdo_en``, ``tdo``).

.. image:: img/milvus_nav_final_r42.png

3. Top sign-off
===============

``signoff run signoff/milvus_nav.toml --record`` from the make recipe,
18:35 to 19:16, on the old pending rows::

    SIGNOFF FAIL milvus_nav (not signed off): 24 passed; failed: routing,
    lvs, electrical; open: slack, clocks; not applicable: frozen, antenna,
    rebuilt, faults, record

====================  ==========================================================
Check                 R42
====================  ==========================================================
routing               7 M6 shorts: VSS with ``fl_data[213]`` and with
                      ``net8899``, ``_13356_`` with ``u_slice3`` and 4 more of
                      the same nets
lvs                   2 shorts: VSS to ``fl_data[213]`` on M6 at (283.664,
                      228.048) um, VSS to ``net8899`` on V6 at (333.648,
                      288.272) um
drc                   pass, 0 judged markers
slack, setup          -30.2 ps at SS in func, capture and mbist, 5 of 12,099
                      endpoints (TNS -99.4 ps), ``u_spine.reset_n_reg/QN`` to
                      ``u_spine.cfg_wdata_row[53]_reg/D``
slack, TAP outputs    ``tdo_en`` -136.4 / -102.8 / -84.0 ps at SS / TT / FF,
                      ``tdo`` -134.2 / -101.3 / -82.5 ps, in every mode
slack, hold           +1.9 ps at FF, met in every mode and corner
clocks                75 of 5,102 pins over 60 ps at TT, worst
                      ``u_fx.fx_currency[3]_reg/CLK`` 107.2 ps; skew 92.3 ps,
                      port skew 37.7 ps, within their limits
electrical            21 pins over 320 ps at SS (9 at TT and FF), worst
                      ``u_spine.cfg_wdata_row[58]_reg/D`` 531.2 ps
ir                    pass, 1.64% (11.46 mV)
power                 pass, 270.9 mW
levels                pass
mutants               pass, 96.7% of 30 and 100% of 20; the survivor is the
                      read enable of ``u_slice6.u_sum_ask1`` stuck at 1
coverage              pass, 99.5% lines and 96.5% branches
equiv, rtl, gatesim   pass
====================  ==========================================================

Cell area 3,364.1 um2 (19,533 cells placed), wire length 404,239 um.
``runs/signoff.csv`` holds both levels' figures from this run. With the
pending rows written from these figures, ``routing``, ``lvs`` and
``electrical`` would be listed as open; no sign-off run has been made with
them.

The picture above is the final stage's. The setup, clock-pin slew and
slew misses are on nets that the third route attempt took: the ECO had
repaired them on the route stage's wires, held the long ones, and met
every ``clk`` endpoint in its estimate. The first two attempts stopped on
pins without an access point, on an SE pin that the ECO did not touch and
on a slice pin.

4. Own checks
=============

``make signoff-own TOP_SLICE_VIEW=real`` on R42's final netlists and
parasitics, 18:35 to 19:52, beside the top's sign-off.

==============================  ==============================================
Check                           R42
==============================  ==============================================
``check-flat-sta``              fail: setup -136.4 ps at SS and -84.0 ps at FF
                                (``tdo_en``), -30.2 ps among ``clk`` paths at
                                SS; hold -7.1 ps at FF (TNS -88.4 ps) in func,
                                capture, mbist and tap into
                                ``u_spine.cfg_rdata_row[131]_reg/D`` and four
                                more of the spine's read row; every net
                                annotated
``check-skew``                  pass: row taps 3.0 ps at SS and 3.9 ps at FF,
                                the whole chip 95.0 ps at SS (542.0 to
                                637.0 ps) and 82.4 ps at FF over 55,569
                                registers, 35.1 / 27.9 ps inside each slice
``check-physical``              pass: hold buffers 2.88% of the slice's cell
                                area (3,437) and 5.75% of the top's (2,444),
                                no SLVT cell, floorplan checks pass
``check-chains``                pass: slice 16 chains of 395 and 396 flops,
                                top 8 of 622 and 623, 16 channels through
                                the slices in order
``scan-sim-final``              pass: 16 slice chains in 654 cycles, 24
                                channels in 3,426 cycles
``reset-sim-final``             pass: no control output unknown after reset,
                                1,451 ns
``bist-sim-final``              pass: March C- on all 72 macros, done
                                2,773 clk cycles after start, 5.550 us
==============================  ==============================================

The flat hold miss is on the slices' configuration read path into the
spine, as in R34 (-5.9 ps): the slice view gives one clock-to-output arc a
corner, so sign-off on the views meets it at +1.9 ps.

5. Changes that follow
======================

- The top ECO's route must mend a pin without an access point without
  rerouting every net, or the repairs before it do not hold.
- The second route of a shorted net, with the ECO's strips in place, did
  not mend any of the three nets, and it took VSS into its list.
- ``make signoff`` runs neither the top's sign-off nor the own checks when
  the top's build fails (``0bdeec2``).
- The ECO's incremental global route of the shorted nets, with
  ``-allow_congestion``, wrote its congestion report (the M6 overflow of
  those nets' region) into the working folder under a garbled name; the
  file was deleted and is not kept.
