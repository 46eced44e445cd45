=====================================================================
R26  Top from synthesis on branch r26 (partial)
=====================================================================

1. Run
======

Branch ``r26`` joins branch ``rtl-scan`` (the top's RTL wires scan channels
0 to 15 through the slices; the spine's M5 straps stand on the M3 track
grid) and branch ``r23`` (R25's flow), without the early-gate step of R25's
ECO. In a checkout and build folder of its own, with the slice's stage
databases of R19 copied in, ``make gds-milvus_nav views-milvus_nav`` with 8
threads from 00:28 rebuilt the top from synthesis. The route stage ended at
01:51, and the ECO was running when this record was written. The
session's end stops it, so this record gives the figures up to the route.
Nothing of it is signed off.

2. Figures
==========

The scan stitch traced the 16 channels through the slices in the RTL's
wiring and built the top's 8 chains of 622 and 623 flops. The tree stage
delayed 8 gated branches (R23: 62) and found the slices 2.6 ps early, within
its tolerance; 1,025 hold buffers followed.

On the global route:

==========================================  ===================  ===================
Figure                                      R25                  R26
==========================================  ===================  ===================
overflow                                    1,419                1,522
setup / hold WNS at SS after the repair     +6.7 / +4.1 ps       +8.2 / +2.2 ps
leaf groups split / gates moved             1 / 14               0 / 12
balance, slices minus registers             -16.6 -> +2.3 ps     +6.2 -> -2.8 ps
                                            (BUFx3 before the    (BUFx12f before the
                                            slice tree)          register tree)
setup / hold WNS at SS after the balance    -48.5 / -75.3 ps     +12.0 / -26.5 ps
top registers, earliest to latest           463.3 to 579.0 ps    466.5 to 577.1 ps
slices' registers, estimated                491.2 to 575.7 ps    464.3 to 550.9 ps
==========================================  ===================  ===================

The last three rows are the tree probe of R25's record (clock arrival at
SS, midway between early and late; the slices from their clock pins and the
view's insertion range). Placed from the new synthesis, the top's tree
comes out earlier than R25's, and so do the slices' pins.

The route stage's detailed route went 12,344, 3,125, 2,545, 1,056, 809,
698, 655, 630, 545, 448, 376, 140, 114 and 110 violations in 59.0 min
(R25: 13,504 to 90 in 69.5 min), peak 20.7 GB, wire 401,762 um.

3. Open
=======

The ECO, final stage, sign-off and own checks of this build are still to
run. R25's open points apply: the ECO's reroute of short spine nets, and
the leaves of the row channels that stay late (R26's split trials gained
1.6 and -12.4 ps and were taken out).
