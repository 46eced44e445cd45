=====================================================================
R22  Top ECO with driver upsizing in place of its slew repair
=====================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` at commit ``ba90817`` on the
checkout with the build folder of R21, from 15:46 to 17:57. Only the ECO
script had changed, so the top restarted from its ECO stage on R21's routed
database (5_route.odb), while the slice was signed off beside it
(unchanged from R19). ECO 81 min (detailed route 78.7 min), final stage,
GDS and views 2 min, the top's sign-off 47 min beside other runs.

The ECO stage wrote its database and summary and then stopped with a Tcl
error (``invalid command name "boxes"`` at a line past the script's end):
eco.tcl had been edited in the checkout and put back while the stage ran,
and OpenROAD reads a script as it runs it. make then took the
written database as up to date, ran the final stage and the top's sign-off
on it, but had started the own checks before the final stage, on R21's
views. The own checks and the final-netlist simulations were therefore run
again by hand (``make signoff-own``) on R22's views; section 6 gives those.
A run of the committed script from a clean checkout does not meet the
error, since the file is then unchanged.

2. Change
=========

2.1 Cause in R21
----------------

R21's ECO ran ``repair_design`` before its timing repair. On the extracted
route 25 pins stood over 320 ps of slew (up to 476 ps). The repair buffered
three long vertical nets of the spine whose slews were 324 to 331 ps, and
the new nets, routed late through the crowded spine, extracted to 78 to 94
fF with up to 508 ps of wire delay: setup fell from -53.2 ps to -437.3 ps
at SS.

2.2 Stronger drivers
--------------------

The ECO now mends slew and load misses by a stronger cell of the driver's
own family (``BUFx2`` to ``BUFx24``, ``SDFHx1`` to ``SDFHx4``, ``DLLx1`` to
``DLLx3``, and so on), the smallest that brings every pin of the net off
the violator list and under 272 ps (85% of the limit), and never by a new
buffer. A resized driver keeps its net, whose wires are routed again from
the driver's new pin. Clock nets and fixed cells are left. The rounds
repeat while a driver changes, since a stronger cell loads its own input
net more.

2.3 Trial on R21's routed top
-----------------------------

The upsizing and the ECO's timing repair were run in a folder of their own
on R21's routed database with its extracted SPEF, up to the detailed route
(2 min with 8 threads):

==========================================  ================================
Figure                                      R21's routed top
==========================================  ================================
pins over a slew or load limit              25 before, 2 after (348.8 and
                                            322.4 ps, where the wire's own
                                            resistance sets the slew)
drivers upsized                             13 (8 buffers, 3 scan flops, one
                                            lockup latch, one inverter)
setup WNS at SS after the timing repair     +9.7 ps (before the upsizing
                                            -53.2 ps)
hold WNS after the hold repair              +5.3 ps at SS, +5.0 ps at FF
==========================================  ================================

3. ECO
======

On R21's extracted route (setup -53.2 ps at SS, hold -26.1 ps at SS and
-23.6 ps at FF), the ECO upsized 13 drivers as in the trial, held 1,301
nets (627 of them long) through its timing repair, resized 9 cells for
setup (+9.7 ps) and added 418 hold buffers (+5.0 ps). 459 cells were new or
resized and 923 nets lost their wires (R21: 465 and 925). The detailed route's 20
rounds went 1,992, 607, 500, 189, 153, 105, 95, 74, 74, 29, 28, 28, 20, 20,
19, 19, 16, 16, 16 and 16 in 78.7 min (the first round 10.3 min, the ninth
16.6 min), and left 16 violations (R21: 19): 11 M2 spacing of top wires
against the slices' inner edges (x = 304.614 and 314.375 um), two M3
spacing and three M3 shorts against the supply in the spine at x = 306.66
to 306.94 um. Wire 407,919 um.

4. Final stage
==============

On the final SPEF (one session, read for each corner):

===========================  ======================  =====================  =====================
Figure                       before the ECO          final                  R21 final
===========================  ======================  =====================  =====================
setup WNS at SS              -53.2 ps                -6.7 ps                -437.3 ps
setup TNS                    -296.8 ps               -6.7 ps                -1,608.8 ps
hold WNS at SS / FF          -26.1 / -23.6 ps        +5.0 / +4.1 ps         +2.3 / -8.7 ps
pins over the slew limit     25                      6                      12 to 25
===========================  ======================  =====================  =====================

The one setup miss is the flag merge's reset into the enable of the clock
gate ``u_flag_merge.g_slice[6].g_entry[1].u_gate.u_icg``. The path runs
through the reset tree that placement buffered; one wire of it, from
``place8970`` (BUFx12f) to ``place8969``, takes 170 ps, and its far pins slew
337 to 343 ps::

     7   51.4038    0.0266    0.0573    0.8688 v place8970/Y (BUFx12f_ASAP7_75t_L)
     2    1.9837    0.0216    0.1703    1.0391 v place8969/Y (BUFx12f_ASAP7_75t_L)
    29   43.1261    0.0649    0.0370    1.0761 v place8964/Y (BUFx6f_ASAP7_75t_L)

The six pins over the limit lie on three such nets: ``net8713``
(``place8714``, BUFx24, 12 loads over 41 x 76 um; 351 to 390 ps),
``net8917`` (``place8918``, BUFx24, the reset to slices 3 and 7 and
``u_fx``; 383 ps) and ``net8969`` (the net above). The ECO had already
given two of the drivers its strongest cell: the slew there is the wire's.

5. Sign-off
===========

The slice's run (beside the top's ECO, same databases as R19) ended
``SIGNOFF OPEN`` with 24 checks passed and electrical, clocks and IR open
with the figures of R19. The top's run ended ``SIGNOFF OPEN`` with 21
checks passed, drc among them (no judged marker in the 422 sampled
windows)::

    OPEN  slack        86 of 90 items passed, 326 s
            fail setup/func/SS: -0.006711 ns (at least 0), u_flag_merge.reset_n_reg/QN to u_flag_merge.g_slice[6].g_entry[1].u_gate.u_icg/ENA; 1 of 12098 endpoints miss, by 0.006711 ns in all
    OPEN  electrical   15 of 31 items passed, 319 s
            fail slew/func/SS: 6 pins over; worst place8713/A 0.3879 ns (at most 0.32), place8917/A 0.3835 ns (at most 0.32)
    OPEN  lvs          6 of 7 items passed, 663 s
            fail shorts: 2 shorts: VDD to net8610, VSS to cfg_rdata[182]
    SIGNOFF OPEN milvus_nav (not signed off): 21 passed; open: equiv, rtl, routing, lvs, slack, clocks, electrical, levels

==============  ==========================================  ==========================================
Check           R21                                         R22
==============  ==========================================  ==========================================
slack           setup -437.3 ps at SS (8 endpoints),        setup -6.7 ps at SS in func, capture, mbist
                -210.8 ps at TT, -70.9 ps at FF; hold -8.7  and tap on one endpoint; TT and FF meet
                ps at FF on one shift path                  setup; hold +4.1 ps, met in every mode and
                                                            corner
electrical      12 to 25 pins over 320 ps, worst 1.537 ns;  6 pins over in each mode and corner, worst
                2 over their load limit                     390.1 ps at FF; none over its load limit
clocks          clock-pin slew 85.8 ps on 11 pins           unchanged (the ECO holds the clock nets)
routing         19 violations                               16 violations (11 M2 spacing at the
                                                            slices' edges, 2 M3 spacing, 3 M3 shorts
                                                            against the supply)
lvs             1 short                                     2 shorts (VDD to net8610, VSS to
                                                            cfg_rdata[182], both on M3 in the spine)
drc             no judged marker                            no judged marker
equiv, rtl      the slices' 128 scan inputs                 unchanged
power, ir       265.4 mW, 1.59%                             265.4 mW, ir passes
==============  ==========================================  ==========================================

The top's cell area is 3,424.0 um2 and its wire 407,919 um.

6. Own checks and final-netlist simulations
===========================================

Run by hand with ``make signoff-own`` on R22's views after the top's
sign-off.

=======================  ========================================================
Check                    R22
=======================  ========================================================
check-flat-sta           FAIL: setup -6.7 ps at SS (the endpoint of section 5),
                         met at FF (+257.2 ps); hold -59.1 ps at SS and -17.4 ps
                         at FF at input ports (qc_data[16] into
                         ``u_quote_in.qb_word[16]_reg``), -59.5 ps at SS in
                         shift; every net annotated. The input budget counts
                         from the mean clock arrival over all registers, which
                         in the flat top the slices' 50,616 registers set
                         (476.9 ps at SS), while the top's input registers are
                         clocked near 615 ps; sign-off times the top alone,
                         whose mean is the top's own, and meets hold. The
                         miss is the whole-chip skew below seen at the ports.
check-skew               FAIL: whole chip 218.0 ps at SS (481.3 to 699.3 ps)
                         and 141.7 ps at FF (R21: 225.4 and 148.2 ps); each
                         slice 40.3 to 40.4 ps and 44.5 to 44.6 ps, slice clock pins
                         13.5 and 12.5 ps, pass
check-physical           PASS: top hold buffers 6.30% of its cell area (2,680
                         buffers, 19,908 cells), slice 3.28%, SLVT 0% at both
                         levels, floorplan check 0 failed
check-chains             PASS: 16 slice chains of 394 and 395 flops, 8 top
                         chains of 622 and 623, 16 channels of 3,152 to 3,160
                         flops in order, every scan input loading only scan pins
scan-sim-final           PASS: 24 channels, 3,418 cycles
reset-sim-final          PASS: no control output unknown after reset, 1,451 ns
                         simulated
bist-sim-final           PASS: March C- on all 72 macros through the TAP, done
                         2,773 clk cycles after start, 5.55 us simulated
=======================  ========================================================

7. Open and next
================

- The last setup miss and the six slew pins sit on three reset and enable
  nets of 100 to 190 um whose slew is set by the wire. A stage after the
  ECO that routed those three nets again at double width (an NDR of twice
  the minimum width on M2 to M7), without adding or moving a cell, was
  committed (``7710c87``) and started on R22's ECO database, and was
  stopped and reverted (``58b764b``) in the detailed route's first round:
  as in the ECO, that round counted about 1,000 violations by 30% of the
  die (959), so it would have needed the ECO's 20 rounds (about 80 min).
  Its figures were not reached. Widening the nets whose driver the ECO has
  already made its strongest, inside the ECO before its own detailed
  route, is the next step.
- The route leaves 11 M2 spacing markers at the slices' inner edges, each
  an M2 jog 18 nm from the edge off an M3 wire on the first track outside
  it, which the M2 end-of-line keep-out (25 nm) forbids, and three M3
  shorts against the supply in the spine. They come from the route stage
  and the ECO's rounds do not clear them.
- Clock-pin slew on 11 pins of the top's register tree and whole-chip skew
  (section 6) are untouched by the ECO.
