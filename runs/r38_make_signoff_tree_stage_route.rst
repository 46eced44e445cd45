======================================================================
R38  make signoff: the top rebuilt from the tree stage with moved wire
     buffers
======================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` in the main checkout. Its first
part rebuilt the top from the tree stage of R37 through the route stage on
the R31 slice. The second part, at ``a683ff5`` (the ECO's violator lookup),
began at the ECO by its stamps on that route, then made the final stage,
GDS and views and signed off both levels.

The machine that held the build was replaced before this record was
written, so the reports, logs and layout picture are gone. The figures
below come from ``runs/signoff.csv``, which this ``--record`` run wrote, and
from the stage summaries read while the run went on. The sign-off verdicts
and check lists of the top were not kept.

2. Route and ECO
================

=======================================  ==========================================
Figure                                   R38
=======================================  ==========================================
global route setup / hold at SS          +15.3 / +0.3 ps (FF hold 0.0 ps)
router violations after the route stage  89, no unrouted net
ECO cells new or resized                 443
ECO nets rerouted, router violations     936, 3
ECO hold repair (estimate)               353 endpoints, -20.7 to +5.0 ps, 7 buffers
row trim, slice clock pins (estimate)    11.6 to 3.0 ps apart
port buffers                             10
slice output buffers                     1 (``fl_data[218]``)
wire-bound drivers moved                 5
=======================================  ==========================================

The ECO found every slew violator by name (R36 missed
``u_flag_merge._4250_``, and the first attempt on this route stopped on
``STA-2204``).

3. Sign-off figures
===================

From ``runs/signoff.csv`` (top)::

    setup_slack_ns   -0.004999
    hold_slack_ns     0.000987
    power_mw          265.647
    wire_length_um    405330
    cell_area_um2     3386.77

The slice gave SIGNOFF PASS with 27 checks passed. Setup missed by 5.0 ps
at SS on one endpoint, ``u_flag_merge.read_ptr[12]_reg`` into a quote skid
register, whose launching leaf is delayed by a BUFx2 of the tree's early
branch and a BUFx5 with a fanout of 27. Hold met at SS (+1.0 ps) and FF
(+2.6 ps), the first top route without a hold miss since R30.

4. Not checked
==============

The top's verdict, its clock-pin slew, electrical and the project's own
checks of this run were not read before the machine was replaced.
