=======================================
R12  Slice routed with the M6 keep-out
=======================================

1. Run
======

The clock tree of R8 was routed again with the M6 keep-out over the slice's
inner 20 um that the top needs (R10), by ``flow/nav_slice/route.tcl`` and
``droute.tcl`` of commit ``b29f749``, 8 threads, in a build folder of its
own. The run was stopped in the fifth round of detailed routing.

2. Result
=========

The keep-out run is set against R9 below.

==========================================  ==============  ==============
Figure                                      R9              R12
==========================================  ==============  ==============
global route before repair, overflow        0               0
M6 resources after derating                 352,604         329,484
hold buffers added at global route          538             1,437
global route after repair, overflow         5               1,357
setup WNS / TNS after repair, SS (ps)       -44.5 /         -88.3 /
                                            -1,413.3        -3,489.4
hold WNS after repair, FF (ps)              -12.8           -53.1
detailed route violations by round          19,022, 2,248,  27,012, 10,596,
                                            1,468, 103,     9,768, 8,319
                                            11, 0
==========================================  ==============  ==============

The detailed router converged too slowly to finish (21 minutes a round at
the end, with shorts and end-of-line keep-out markers on M2 to M4 dominant)
and was stopped.

3. Cause
========

The inner 20 um is the port band, where 250 pins, the port registers and
about 750 hold buffers of the input ports already make the slice's most
crowded corner (R8, R9). Taking M6 away there pushes the horizontal wiring
of the band onto M2 and M4, which the overflow after repair shows (M2 369,
M4 463 edges). The keep-out as drawn and the port band's hold buffering
cannot both stand. Clocking the input registers earlier than the mean,
within the 30 ps that sign-off allows, would remove most of those buffers;
a keep-out that spares the band's bottom rows, or the top's jogs placed
where the slice is least crowded, are the other choices. None has been
tried.
