===========================================================
R18  Slice ECO with a retry for pins without access point
===========================================================

1. Run
======

The ECO stage (``flow/nav_slice/eco.tcl``) with its repair on, on the R16
routed database, in a build folder of its own (``build/slice_eco``) and
with 6 threads, beside the top's detailed route; then the slice's final
stage on its result in the same folder. The slice in ``build/nav_slice``,
its views and the R16 sign-off are not changed by this run, and the top of
R17 is built on R16.

2. What happened
================

The first attempt repaired 25 nets (3 buffers for slew, 3 cells resized,
7 hold buffers, with the BIST select's and the test enables' case analysis
lifted for the slew repair) and took their wires off. Its detailed route
stopped in its second round:

::

    [ERROR DRT-1231] Pin u_egress.entry_word\[949\]_reg/SE does not have access point

a pin of a net that the repair had not touched (R13 stopped the same way on
``u_ingress.entry_data[390]_reg/D``). The Tcl error carries only the
message code, so the make recipe takes the pin from the log into
``5_3_eco_pins.txt`` and runs the stage again from the routed database; the
stage then takes that pin's net's wires off as well. The second attempt
(26 nets without wires) routed to 0 violations in 29 minutes (419, 269,
269, ..., 4, 4, 0; peak 23.9 GB). A third attempt, not needed here, would
take every signal net's wires off and route them again along their guides.

3. Result
=========

=====================================  ===================  ===================
Figure (extracted SPEF per corner)     R16 (no ECO)         R18 (ECO)
=====================================  ===================  ===================
setup WNS / TNS at SS                  -10.5 / -13.6 ps     +9.3 / 0 ps
hold WNS / TNS at FF                   -4.5 / -4.5 ps       +6.6 / 0 ps
router violations                      0                    0
=====================================  ===================  ===================

Both figures are the flow's final stage (``final_timing.rpt`` and
``final_hold.rpt``); ``signoff run`` has not run on this result, so the
electrical, clock-slew and IR rows of R16 stand unchanged for it.

4. Next
=======

The retry is committed with this record, so the next build of the slice
runs the ECO stage, and the top is then rebuilt on the new views.
