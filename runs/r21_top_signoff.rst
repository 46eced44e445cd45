=====================================================================
R21  Top repaired on its global route, sign-off run
=====================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record THREADS=8 SIDE_JOBS=6`` at commit
``e111215`` on the checkout with the build folder of R20, from 10:36 to
14:38: synthesis to the clock tree 5 min, route stage 115 min (global
route and repair 24 min, detailed route 91.5 min), ECO 82 min, final stage,
GDS and views 2 min, and the top's sign-off 38 min. The top's
synthesis script had changed, so the top was rebuilt from synthesis against
the routed R19 slice's views, while the slice was signed off beside it
(unchanged from R19). The route-stage repair was first tried on R20's tree
in a folder of its own (section 2.3).

2. Changes
==========

2.1 Register names in synthesis
-------------------------------

R20's ``rtl`` check left 182 registers unmatched. The memory pass inside
``synth`` joined the quote input's eight 4-bit credit counters into two
16-bit words, so their flops were named ``credit[0][0..15]`` and
``credit[1][0..15]`` against the RTL's ``credit[0..7][0..3]``, and every
register whose next state reads them could not be matched. The top's
synthesis now maps memories word by word (``memory -nowiden``) before
``synth``. ``signoff run --only rtl`` on a trial floorplan of the new
netlist passed all six items. The top's own cells went from 15,343 to
15,358 by synthesis's count (15,384 by sign-off's ``size``).

2.2 Grid vias at the north channel
----------------------------------

R20's 14 ``M6.AUX.3`` markers (M6 may not bend) and two of its LVS shorts
lay on seven M5-M6 vias along y = 328.4 um. There the VSS M5 straps start
at 328.382 um, just above the slices' 0.2 um grid halo, inside the VSS M6
strap at 328.149 to 328.437 um; pdngen put a via on the 55 nm overlap whose
M6 enclosure reaches 328.449 um, 12 nm out of the strap. The floorplan now
removes every M5-M6 supply via shorter than the M6 strap's width (7, all
there), and the M5 straps meet the next VSS strap 2.7 um on.

2.3 Repair on the global route
------------------------------

R20's route stage left timing to the ECO: on the extracted routed top hold
was -60.7 ps at FF (TNS -6,426.7 ps), the ECO added 604 hold buffers and
rerouted 2,791 nets, and one of those nets broke setup. An earlier trial of
a repair on the global route (R20, section 2.2) had routed the whole design
again after it, which moved the clock nets in the spine and undid the hold
repair. The route stage now repairs on the global route's parasitics
(``repair_design`` with the clock nets held, then setup, then hold with
``scan_en`` released) and legalizes inside an incremental global route, so
only the nets that the repair changes or moves are routed again. Tried on
R20's tree in a folder of its own (22 min with 8 threads):

================================  ====================  ====================
Figure on the global route        before the repair     after
================================  ====================  ====================
setup WNS at SS                   -22.2 ps              -2.5 ps
hold WNS at FF                    -56.8 ps (563         -55.6 ps (one
                                  endpoints)            endpoint)
hold TNS                          -9,823.5 ps           -55.6 ps
cells added                       --                    39 slew buffers,
                                                        about 490 hold
                                                        buffers
global route overflow             1,441                 1,441
================================  ====================  ====================

A first version that ran the resizer inside the incremental route was
stopped after 15 minutes in its hold repair.

2.4 ECO
-------

The ECO holds the clock nets and, through the timing repair, every net
whose pins span more than 100 um and whose driver has more than 50 ps of
setup slack, so that their wires stay as routed. Its detailed route now
stops after 20 rounds instead of 12.

3. Clock tree and route
=======================

=======================================  ===========================================
Figure                                   R21 (R20)
=======================================  ===========================================
top cells synthesized                    15,358 (15,343)
tree buffers moved to their loads        346 of 497, 121 of them more than 20 um
                                         from their loads' centroid (327 of 499)
gated branches delayed                   62 delay buffers behind clock gates, 1 at
                                         the register tree's head; slice latency
                                         542.7 ps against the register mean of
                                         553.5 ps (542.2 and 544.0 ps)
after the tree (placement parasitics)    setup +11.0 ps at SS, hold -1.9 ps at FF,
                                         1,534 hold buffers (+0.8 ps, -1.5 ps,
                                         2,479)
global route overflow                    1,412 (1,441)
global route, before the repair          setup -76.9 ps at SS (TNS -2,968.8 ps),
                                         hold -97.9 ps at FF (TNS -7,217.4 ps)
repair on the global route               38 slew buffers in 20 nets, 9 setup
                                         buffers and 33 resized cells, 707 hold
                                         buffers (2,241 in all)
global route, after the repair           setup +2.5 ps at SS, hold +0.0 ps at FF
                                         (TNS 0), overflow unchanged (R20, no
                                         repair: -22.2 ps and -56.8 ps)
detailed route, violations by round      14,099, 4,242, 3,483, 1,272, 984, ...,
                                         36 (rounds 15 to 18), 28, 21, 19, 18,
                                         16 (rounds 31 to 39)
detailed route time, peak memory         91.5 min, 24.8 GB (8 threads; R20 77
                                         min, 18.7 GB)
violations left                          16 (R20: 4): 12 M2 spacing of top wires
                                         against the slices' inner edges (x =
                                         304.614 and 314.375 um), shorts and
                                         spacing on M3 at the spine hot spot
                                         near (306.7, 163.6) um
=======================================  ===========================================

The resizer's own summary lines count fewer hold buffers than it inserts
(it reported 19 at the global route); the counts above are the ``hold*``
instances in the stage databases.

4. ECO
======

On the SPEF extracted from the routed database the top stood at setup
-53.2 ps at SS (TNS -296.8 ps, the clock-gate enables of ``u_fx`` and the
flag merge's outputs) and hold -26.1 ps at SS and -23.6 ps at FF (TNS
-325.5 ps), against R20's -55.9 ps and -60.7 ps (TNS -6,426.7 ps). The
ECO held 1,292 nets (618 of them long), added 12 slew buffers in 13 nets,
resized 6 cells and added 449 hold buffers; its own timing then stood at
setup +9.7 ps and hold +5.0 ps. 465 cells were new or resized (R20: 1,538)
and 925 nets lost their wires (R20: 2,791). The first attempt's detailed
route did not stop on DRT-1231. Its 20 rounds went 3,268, 487, 366, 152,
115, 103, 74, 73, 73, 26, 26, 24, 21, 20, 20, 20, 18, 22, 19 and 19, in
77.8 min (the ninth round alone 16.3 min), and left 19 violations: 14 M2
spacing of top wires against the slices' inner edges, three M6 shorts near
(283, 216) um over the inner end of slice 2, one short and one spacing on
M3 in the spine. Wire 410,419 um, 298,547 vias.

5. Final stage
==============

On the final SPEF (one session, read for each corner):

===========================  ======================  =====================  =====================
Figure                       before the ECO          final                  R20 final
===========================  ======================  =====================  =====================
setup WNS at SS              -53.2 ps                -437.3 ps              -474.8 ps
setup TNS                    -296.8 ps               -1,608.8 ps            -88,573.6 ps
hold WNS at SS / FF          -26.1 / -23.6 ps        +2.3 / -8.7 ps         -0.1 / +1.9 ps
hold TNS                     -325.5 ps               -8.7 ps                -0.1 ps
===========================  ======================  =====================  =====================

The ECO again broke setup, this time through its own slew repair. Four
endpoints in ``u_spine`` miss by 326 to 437 ps. The three of them that were
traced run through buffers that the ECO's ``repair_design`` put on long
vertical nets of the spine (``wire12133`` and ``wire12134``; the second
worst, -425.2 ps into ``u_spine.eq_data_row[194]_reg``, was not traced).
Before the ECO those nets slewed 324 to 331 ps against 320 ps. The new
buffers stand in the spine, and their output nets, routed again through the
crowded spine, extract to 78 to 94 fF with up to 508 ps of wire delay::

    2   12.2   84.6   86.8 1182.5 ^ place8607/Y (BUFx2_ASAP7_75t_L)
    2   93.9  332.5   79.0 1261.5 ^ wire12133/Y (BUFx3_ASAP7_75t_L)
             1517.2  507.7 1769.2 ^ u_spine.eq_data_row[140]_reg/D (SDFHx1_ASAP7_75t_L)
                                  -329.7   slack (VIOLATED)

``wire12133`` at (306.2, 127.4) um drives ``u_spine.eq_data_row[140]_reg``
at y = 196.6 um and ``place8606`` at y = 219.8 um. The worst path, -437.3 ps
into ``u_spine.cfg_wdata_row[57]_reg``, runs through ``wire12134`` (78.2 fF,
601 ps from its input to the next buffer's output). The ECO holds long nets only
through its timing repair, and its slew repair, which runs first, may
still buffer them. ``u_apb.response_data[22]_reg`` misses by 80.1 ps (its
path was not traced), and the other three failing endpoints by at most 6.5
ps (the ``u_fx`` clock-gate enables). Without the ECO's slew repair these nets would have kept their
wires and their 324 to 331 ps slews; that run was not made.

6. Sign-off
===========

The slice's run (beside the top's build, same databases as R19) ended
``SIGNOFF OPEN`` with 24 checks passed and electrical, clocks and IR open
with the figures of R19. The top's run ended ``SIGNOFF FAIL`` with 20 checks
passed. Its only failed check is ``drc``, whose judged markers are gone, so
that only its pending row fails (the row is removed with this record)::

    FAIL  drc          3 of 4 items passed, 2272 s
            fail pending/*: nothing fails under the pending row milvus_nav:drc: remove the row
            note: the deck ran on 422 of the die's 2108 windows; --seed draws others
    SIGNOFF FAIL milvus_nav (not signed off): 20 passed; failed: drc; open: equiv, rtl, routing, lvs, slack, clocks, electrical, levels

The deck ran on 422 of the 2,108 windows, as in every run, so the other
windows were not checked. The changes against R20 are given below.

==============  ==========================================  ==========================================
Check           R20                                         R21
==============  ==========================================  ==========================================
slack           setup -474.8 ps at SS (1,305 endpoints),    setup -437.3 ps at SS (8 endpoints, 1.609
                hold -0.1 ps at SS                          ns in all), -210.8 ps at TT, -70.9 ps at
                                                            FF; hold -8.7 ps at FF on one shift path
electrical      35 to 42 pins over 320 ps of slew, 2 over   12 to 25 pins over, worst 1.537 ns behind
                their load limit                            ``wire12133``; 2 over their load limit
clocks          clock-pin slew 101.8 ps on 16 pins, port    85.8 ps on 11 pins
                registers 71.5 ps from the mean             (``u_flag_merge.flag_data[11]_reg``); port
                                                            skew passes
routing         62 violations                               19 violations
lvs             7 shorts                                    1 short (VSS, ``net12135``, ``net7949``)
drc             16 judged markers                           none judged
rtl             182 registers unmatched, 128 slice          registers pass; the 128 slice scan inputs
                scan inputs                                 remain (as in ``equiv``)
ir              1.60% (row stale)                           1.59% from the bumps, passes
power           265.5 mW                                    265.4 mW
==============  ==========================================  ==========================================

The top's placed cells are 19,930 with 3,424.1 um2 of cell area (R20:
21,047 and 3,492), and its wire 410,420 um.

7. Own checks and final-netlist simulations
===========================================

The running ``make signoff`` was started before ``7f222c1``, so it would
have run the own checks after the top's sign-off. They were started by hand
with ``make signoff-own`` on the same views when the top's views were
written, beside the top's sign-off, as ``make signoff`` now does. When the
top's sign-off ended, the make's own step had started the same checks again
into the same folders, and that make was stopped.

=======================  ========================================================
Check                    R21
=======================  ========================================================
check-flat-sta           FAIL: setup -437.3 ps at SS, -70.9 ps at FF (the nets
                         of section 5); hold -59.5 ps at SS and -17.8 ps at FF
                         at input ports (qc_data[16] into
                         ``u_quote_in.qb_word[16]_reg``), -60.5 ps at SS in
                         shift on the same path; every net annotated
check-skew               FAIL: whole chip 225.4 ps at SS (481.6 to 707.0 ps)
                         and 148.2 ps at FF (R20: 184.4 and 121.1 ps); each
                         slice 40.4 and 44.6 ps, slice clock pins 12.7 and
                         12.0 ps, pass
check-physical           PASS: top hold buffers 6.33% of 3,424.1 um2 (2,690
                         buffers; R20: 8.31%), slice 3.28%, SLVT 0% at both
                         levels, floorplan check 0 failed
check-chains             PASS: 16 slice chains of 394 and 395 flops, 8 top
                         chains of 622 and 623, 16 channels of 3,152 to 3,160
                         flops in order, every scan input loading only scan pins
scan-sim-final           PASS: 24 channels, 3,418 cycles
reset-sim-final          PASS: no control output unknown after reset, 1,451 ns
                         simulated
bist-sim-final           PASS: March C- on all 72 macros through the TAP, done
                         2,773 clk cycles after start, 5.55 us simulated

8. Open and next
================

- The ECO's slew repair buffers long spine nets whose slews are barely
  over the limit, and their new nets, routed late through the crowded
  spine, come out far worse (section 5). The next run drops that repair
  from the ECO or holds long nets through it as well; the few slews of 324
  to 331 ps that the routed top had before the ECO would then stay as
  electrical misses.
- The route stage left 16 violations and the ECO 19, 14 of them M2 spacing
  of top wires against the slices' inner edges. The deck's sampled windows
  show no marker, and whether they cover those spots was not checked. There
  are three M6 shorts of one ECO net over slice
  2's inner end. The global route's overflow is 1,412 (R20: 1,441, 649 of
  it in the gcell columns that the slices' edges cut).
- Whole-chip skew grew to 225.4 ps at SS. The slices' registers arrive
  from 481.6 to 534.7 ps, so the late end up to 707.0 ps is the top's own
  register tree, which the tree stage balanced to a mean of 553.5 ps on
  placement parasitics. Not examined further in this run.
- The flat-timing input hold (section 7) and the reference of its input
  budget.
- Hold -8.7 ps at FF on one shift path.
/root/.pyenv/libexec/pyenv-hooks: line 24: enable: cannot open shared object /root/.pyenv/libexec/pyenv-realpath.dylib: /root/.pyenv/libexec/pyenv-realpath.dylib: cannot open shared object file: No such file or directory
