======================================================================
R44  make signoff from synthesis with the mended top ECO (in progress)
======================================================================

1. Run
======

The build folder of R43 was gone, so both levels were built again from
synthesis, in the same steps as R43:

- 11:44, at ``d071be8``: ``make route-nav_slice SLICE_THREADS=14``, the
  slice from synthesis through its route stage (13:14), and beside it
  ``make milvus_nav-synth``;
- 13:36, at ``d071be8``: ``make signoff SIGNOFF_FLAGS=--record SIDE_JOBS=3
  SLICE_THREADS=7``, which made the slice's ECO, final stage, GDS and
  views, signed the slice off beside the top's build, and built the top
  from its floorplan.

While it ran, ``signoff/pending`` took back its ``routing``, ``lvs`` and
``electrical`` rows (``0414f7a``, before the slice's sign-off began; the
rows are the top's), and, before make reached the top's ECO, the ECO
script gained timing reports after the setup repair and before and after
the hold repair (``0138b2f``), which change no repair. This record was written while the top's route stage was
in its detailed route; the top has no figure of its own beyond that stage
yet, and the figures below are those that the make log and the stage logs
printed.

2. Slice
========

=============================================  ==============================
Figure                                         R44
=============================================  ==============================
synthesis                                      61,627 cells (sign-off's count)
route stage, global route                      setup -27.7 ps, TNS -453.0 ps
route stage, router violations                 0
ECO repairs                                    7 resized, 10 setup buffers;
                                               10 endpoints under the hold
                                               margin, 10 hold buffers
ECO detailed route, 13:40 to 15:07             570, 276, 273, 5, 2, 2, 0
                                               violations
after the ECO                                  setup +4.9 ps, hold +4.4 ps
=============================================  ==============================

These are R41's figures. The slice's sign-off (``--record``, 3 jobs,
15:17 to 16:37) gave SIGNOFF PASS with 27 checks passed, cell area
8,705.6 um2, wire length 4.1912e5 um and 32.9 mW, and left
``runs/signoff.csv`` unchanged, so the slice's layout is again R41's.

3. Top to its route stage
=========================

=============================================  ==============================
Figure                                         R44
=============================================  ==============================
synthesis                                      15,297 cells, 2,833.0 um2
die, slice outline                             617.824 x 338.930 um,
                                               293.976 x 73.980 um
placement, setup estimate at SS                -350.2 ps (TNS -4,664.5 ps)
scan                                           4,984 flops, 8 chains of 622
                                               and 623, 8 lockup latches
tree: slice clock pins at SS                   233.6 to 234.2 ps (0.2 ps apart)
tree stage, ``clk``                            setup +12.7 ps at SS; hold
                                               -3.1 ps at SS, -2.7 ps at FF
tree stage, ``tck`` at SS                      -138.7 ps (``tdo``, ``tdo_en``)
route stage, global route                      overflow 1,016, 450,979 um
route stage, detailed route from 16:16         13,645, 2,938, 2,727, 1,243,
                                               975, 858, 748 violations in
                                               its first seven rounds
=============================================  ==============================

Up to the global route these are R41's and R43's figures, from the same
scripts.
