======================================================================
R41  make signoff after the ECO changes: slice ECO and top rebuild
======================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record SIDE_JOBS=3 SLICE_THREADS=7`` in the
main checkout at ``1f934ea``, on R40's build. Make redid each stage whose
inputs had changed: the slice from its ECO stage on R40's slice route
(``flow/nav_slice/eco.tcl`` changed), and the top from its floorplan,
since the slice's views changed with the slice's ECO. No step was run by
hand.

The slice was signed off (SIGNOFF PASS). The top was built through its
route stage, and its ECO stopped before its repairs, on a port in the slew
violator list (section 4). The make recipe then went on to the project's
own checks, which ran on R40's top netlist and are not counted.

2. Slice ECO, trial and run
===========================

Before R41, the changed slice ECO was tried in a worktree of its own on
R40's slice route, at 7 threads (the same count as R41):

=====================================================  ===========  ===========
Figure                                                 R40          trial, R41
=====================================================  ===========  ===========
setup on the extracted route, before the ECO            -8.6 ps      -8.6 ps
setup in the repair's own estimate                       +3.7 ps      +5.1 ps
setup after the ECO's reroute and extraction             -5.2 ps      +4.9 ps
hold at FF after the ECO                                 +4.4 ps      +4.4 ps
router violations after the ECO                          0            0
=====================================================  ===========  ===========

In the trial, a repair that only resized cells (no pin swap and no new
buffer) did not move the worst path from -8.6 ps, so the ECO keeps buffer
insertion. With the extracted networks read over placement estimates, a
net that the repair changes is timed on an estimate of its new wire and
not as a net without wire. R41's slice ECO repeated the trial's figures:
7 cells resized and 10 buffers inserted for setup (estimate +5.143 ps, one
endpoint under the 10 ps margin, ``RSZ-0062``), 10 hold buffers (estimate
+6.0 ps), and after the reroute setup +4.9 ps and hold +4.4 ps, with no
pin over its slew limit.

Slice sign-off (``--record``, ``runs/signoff.csv``): SIGNOFF PASS, 27
checks passed.

===========================  ====================================
Figure                       R41 (sign-off)
===========================  ====================================
setup, worst mode            +4.9 ps at SS
hold, worst mode             +4.4 ps at FF
cell area                    8,705.6 um2
utilization                  54.8%
wire length                  419,119 um, 0 router violations
power                        32.92 mW
IR drop                      0.35% (2.43 mV)
clock-pin slew, worst        34.6 ps
skew                         40.2 ps, port skew 26.2 ps
===========================  ====================================

The sign-off of R42 found the same figures on the same slice layout.

.. image:: img/nav_slice_final_r41.png

3. Top floorplan to route
=========================

The top's floorplan followed the new slice views. The slice outline and
the die are those of R40 (293.976 x 73.980 um and 617.824 x 338.930 um),
so the committed bump feed points still hold.

=============================================  ==============================
Figure                                         R41
=============================================  ==============================
placement, setup estimate at SS                -350.2 ps (TNS -4,664.5 ps)
tree: slice clock pins at SS                   233.6 to 234.2 ps (0.2 ps apart)
global route after repair, ``clk`` at SS       setup -1.7 ps, hold 0.0 ps
global route after repair, ``tck`` at SS       -105.2 ps (``tdo``, ``tdo_en``)
after the slice-tree balance, ``clk``          setup +9.8 ps, hold -12.8 ps at
                                               SS and -40.6 ps at FF
global-route overflow                          1,016 (R40: 1,023)
router violations after the route stage        149, 0 unrouted nets
=============================================  ==============================

The balance step adds delay ahead of the slice tree and leaves hold to
the ECO.

4. Top ECO stop
===============

The ECO's slew upsizing lists the pins over the search limit with
``report_check_types``. ``scan_out[21]``, which the ECO buffers only after
its last repair, was in the list, and the ECO looked ports up only by their
escaped names, under which a bus port's bit is not found::

    Error: eco.tcl, 500 eco: violator scan_out[21] names no pin or port

The lookup was mended (``fae503e``, then ``550ed3d``, section 1 of the
record of R42), and R42 went on from the top's ECO.
