=====================================================================
R26  Top from synthesis on branch r26 (trial)
=====================================================================

1. Run
======

Branch ``r26`` joins branch ``rtl-scan`` (the top's RTL wires scan channels
0 to 15 through the slices; the spine's M5 straps stand on the M3 track
grid) and branch ``r23`` (R25's flow), without the early-gate step of R25's
ECO. In a checkout and build folder of its own, with the slice's stage
databases of R19 copied in, ``make gds-milvus_nav views-milvus_nav`` with 8
threads from 00:28 rebuilt the top from synthesis, and the route stage
ended at 01:51. The ECO begun then was stopped by the end of that session.

From 02:25 the ECO, final stage, GDS and views were run again with the make
recipes' commands (the checkout's slice stamps differ from its copied
databases, so make would have rebuilt the slice), after one more commit:
a driver that no cell of its family brings under the slew target now keeps
its cell (``304d18f``). Its first attempt stopped at 02:52 in the detailed
route on a pin without access point (DRT-1231), and the second, which also
reroutes that pin's net, ended at 05:37. The top was then signed off with
``signoff run signoff/milvus_nav.toml --record`` (6 jobs) and
``make signoff-own`` on the same views from 05:40. The slice was not built
again; its sign-off of R22 stood in for ``levels``. The branch is not
merged.

2. ECO
======

The upsizing left ``place8758`` (BUFx3, 3 loads, 285.6 um of wire) as it
was, since even BUFx24 left its loads at 530 ps; at sign-off no other net
is over its slew limit, so R25's reroute of a reset net through the spine
did not recur. Before its repair the extracted top stood at setup -52.3 ps
and hold -31.5 ps at SS, with 528 hold endpoints. The repair resized or
added 691 cells, almost all hold buffers, and 1,399 nets lost their wires.
The second attempt's 21 rounds went 2,448, 658, 586, 352, 281, 228, 222,
220, 218, 218, 173, 96, 93, 93, 68, 68, 38, 38, 38, 15 and 15 violations.
Rounds 12, 13 and 15 ran 35, 35 and 29 min, each on one thread, so the
detailed route took 2 h 42 min and the whole ECO 2 h 44 min (R22: 78.7
min).

3. Sign-off
===========

``signoff run`` gave SIGNOFF FAIL with 19 checks passed:

.. code-block:: text

   SIGNOFF FAIL milvus_nav (not signed off): 19 passed; failed: equiv, rtl,
   drc; open: routing, lvs, slack, clocks, electrical, levels

``equiv`` and ``rtl`` fail only because their pending rows, written for
main's R22, now find nothing to excuse. ``drc`` fails on four markers at the
spine's crossing with the lower row channel, two "M4 may not bend" at
(306.64, 163.08) and (306.75, 163.08) um and two M5 spacing at
(306.84, 163.94) um, where the router left its shorts of ``fl_ready[1]``
against the supply. ``levels`` is open because the slice's sign-off report
(R22) predates the top's RTL change. The power is 265.4 mW. The table
compares the checks that differ from R22 (main's latest sign-off). Flat
figures are the own checks'.

==============================  ================================  ================================
Check                           R22 (main)                        R26 (branch r26)
==============================  ================================  ================================
equiv / rtl                     open: the slices' scan inputs     pass; both fail only on their
                                                                  pending rows, which must go
slack                           setup -6.7 ps at SS, 1 endpoint   setup -38.3 ps at SS, 5
                                                                  endpoints (TNS -140.8 ps); hold
                                                                  met (+2.3 ps SS, +1.2 ps FF)
electrical                      6 pins, worst 390.1 ps            3 pins on one net, 657.7 ps at SS
clocks                          11 clock pins over 60 ps,         50 pins over 60 ps, worst
                                worst 85.8 ps                     94.0 ps (TT)
routing                         16 router violations              15
lvs                             2 shorts                          7 shorts
drc                             pass (422 sampled windows)        4 markers at the spine crossing
check-skew, whole chip          218.0 ps SS, 141.7 ps FF          111.1 ps SS, 98.4 ps FF
check-skew, slice clock pins    13.5 ps SS, 12.5 ps FF            21.4 ps SS (over 20), 19.5 ps FF
check-flat-sta                  setup -6.7, hold -59.1 ps (SS)    setup -38.3, hold -23.6 ps (SS)
check-physical, hold buffers    6.30% of top cell area            4.65% (2,031 buffers)
==============================  ================================  ================================

The setup misses are the flag merge's read path, from ``read_ptr`` (the
ungated tree's late end, about 617 ps at the register) into ``flag_data``
and ``skid_data`` of the gated branches of flag merge slice 6, the tree's
early end (about 488 ps). The 15 router violations, and so the LVS shorts,
sit in three places: 11 in the spine where it crosses the lower row channel
(x 304.6 to 309.1 um, y 162.9 to 165.2 um: M3 shorts between signal nets,
M4 and M5 against the supply and ``fl_ready[1]``), three on M6 beside
``u_slice6`` at (334.4, 233.4) um on a gated clock net, and one on M6
beside ``u_slice2``. None is on the via stacks of R22's shorts, which the
strap alignment removed. At the crossing, the spine's M5 strap pair (VSS
at x 306.633 to 306.753 um, VDD at 306.849 to 306.969 um) leaves a gap of
96 nm, room for an M5 wire, and the router put ``fl_ready[1]`` into it
beside the pair's M6 and M8 straps; an M5 blockage in that gap is the next
step (not tried). The slice clock pins spread more than in R22
because the tree stage of this build placed the slice tree's rows
differently: on the global route the pins spread 12.1 ps (218.7 to
230.8 ps), and the routed rows 2 and 3 gained about 9 ps more than rows 0
and 1.

Passing checks: size, placement, structure, design, grid, macros,
crossings, bench, power, coverage, parasitics, corners, gatesim, ir,
exceptions, constrained, sdc, mutants and goals. check-chains passes, as
does check-physical, and the scan shift, reset and BIST simulations of the
final netlists pass (BIST: 72 macros, done after 2,773 cycles).

The routed top is pictured in ``img/milvus_nav_final_r26.png``.

4. Open
=======

The branch is not merged: against R22 it clears ``equiv`` and ``rtl``,
halves the whole-chip skew and lowers the hold-buffer share, but misses
setup by more, fails the DRC deck at the spine's crossing with the lower
row channel, has more clock pins over their slew limit and more LVS shorts,
and its slice clock pins miss the 20 ps tap target. The top tree's
spread is the cause of the setup miss, and R27 narrows it on the global
route.
