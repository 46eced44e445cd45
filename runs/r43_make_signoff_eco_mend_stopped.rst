======================================================================
R43  make signoff with the mended top ECO (stopped)
======================================================================

1. Run
======

The build folder of R42 was gone, so both levels were built again from
synthesis at ``c226639``:

- ``make route-nav_slice SLICE_THREADS=14``, synthesis to route of the
  slice;
- then ``make signoff SIGNOFF_FLAGS=--record SIDE_JOBS=3 SLICE_THREADS=7``
  from 02:00, which redid the slice's ECO, views and GDS, signed the slice
  off beside the top's build, and built the top from synthesis to its ECO.

The machine's session ended at about 07:45 while the ECO's first route
attempt was in round 1 of its detailed route. The top has no final
database, no sign-off and no picture from this run, and its logs and
reports were lost with the build folder. The figures below are those that
the make log and the stage logs printed while the run went on.

2. Slice
========

The slice's route stage came out as R40's (global route setup -27.7 ps,
TNS -453 ps, 0 router violations), and its ECO as R41's: 7 cells resized,
10 setup buffers, 10 hold buffers, setup +4.9 ps and hold +4.4 ps after
the reroute, 0 router violations.

Slice sign-off: SIGNOFF PASS, 27 checks passed, cell area 8,705.6 um2,
wire length 4.1912e5 um, 32.9 mW. ``runs/signoff.csv`` came out with the
figures of R41 and R42 unchanged.

3. Top to its route stage
=========================

=============================================  ==============================
Figure                                         R43
=============================================  ==============================
synthesis                                      15,297 cells, 2,833.0 um2
tree: slice clock pins at SS                   233.6 to 234.2 ps
tree stage, ``clk``                            setup +12.7 ps at SS; hold
                                               -3.1 ps at SS, -2.7 ps at FF
tree stage, ``tck`` at SS                      -138.7 ps (``tdo``, ``tdo_en``)
route stage                                    global-route overflow 1,016,
                                               149 router violations, 0
                                               unrouted nets, 18,510 cells
=============================================  ==============================

The route stage's figures are those of R41, from the same scripts.

4. Top ECO, first attempt
=========================

=====================================================  =======================
Step                                                   R43
=====================================================  =======================
slice tree branch trim                                 spread 15.0 to 3.8 ps
nets held through the repair                           1,285, 651 of them long
setup repair                                           13 resized, no pin swap,
                                                       ``RSZ-0062`` (endpoints
                                                       left under the margin)
read-row hold uncertainty                              23 ps on 256 clock pins
hold repair                                            10 buffers
port buffers                                           12
wire-bound drivers moved                               5
cells new or resized                                   810
M6 strips at the slices' edges                         8 (6 nets)
M3 strips                                              8 (63 nets)
M5 gaps                                                554 (0 nets)
nets whose wires were removed                          1,644
=====================================================  =======================

The ECO wrote ``5_3_eco_groute.odb`` before its detailed route, for any
further attempt. Round 0 of the detailed route ended at 4,756 violations
without ``DRT-1231``; the run ended in round 1.

The hold repair inserted 10 buffers where R42's, on the same route,
inserted 457 (estimate +5.0 ps). Its timing report was lost with the
build, so the cause of the difference was not found in this run.
