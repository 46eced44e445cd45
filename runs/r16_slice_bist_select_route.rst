=====================================================================
R16  Slice routed again with the BIST select repaired, and signed off
=====================================================================

1. Run
======

``make THREADS=8 gds-nav_slice views-nav_slice picture-final-nav_slice``
from the R13 clock-tree database (``4_cts.odb`` of R13, unchanged), with the
global-route stage that lifts the BIST select's case analysis for its
repair (``af91f5d``). The ECO stage's repair stayed off. Then
``signoff run signoff/nav_slice.toml -j 6 --record`` (signoff 1.6d) on the
result, in 24 minutes, beside the top's placement and clock tree.

2. Implementation
=================

==============================================  ==============================
Figure                                          Value
==============================================  ==============================
global route overflow, before and after repair  0, 0
repair at global route                          12 resized, 13 + 14 buffers,
                                                1 cloned, 779 hold buffers
after repair (global-route parasitics)          setup -2.6 ps, hold +3.3 ps
detailed route, violations by round             15,665, 1,531, 688, 23, 6, 6,
                                                0
detailed route time, peak memory                45 min, 21.0 GB (8 threads)
wire                                            388,853 um (M6 30,795 um)
final, extracted, setup at SS                   -10.5 ps, TNS -13.6 ps
final, extracted, hold at FF                    -4.5 ps, TNS -4.5 ps
cell area (sign-off ``placement``)              8,652.6 um2
clock insertion of the views, SS / FF (max)     320.2 / 225.9 ps
==============================================  ==============================

The two setup misses end at ``u_compare.g_fx_side[0].g_fx_half[0]`` take
registers (rows 8 and 9), from ``u_ingress.req_addr[2]``; the hold miss is
``u_lookup.d_ask[14]`` to ``u_lookup.row_ask[14]``, whose clock pin has 76 ps
of slew at FF behind a 24 ps clock wire.

The views' clock insertion (max of the clock-tree path arcs) differs from
R13's routed views from the same tree by +17.3 ps at SS and +22.3 ps at FF,
and from the tree-stage views by +4.1 ps and +16.0 ps. The top is therefore
built on the routed slice's views from now on.

.. image:: img/nav_slice_route_r16.png

3. Sign-off
===========

``SIGNOFF FAIL``: 23 checks passed, clocks failed, three are open on their
pending rows. Figures written to ``runs/signoff.csv``.

==============  ========  ==================================================================
Check           Verdict   Items and figures
==============  ========  ==================================================================
23 others       PASS      among them routing (0 violations), drc (0 judged markers,
                          14,638 in the 14 rules that stock blocks break too), lvs,
                          equiv, gatesim, bench (15 of 15), coverage, mutants
power           PASS      32.2 mW in the peak window
clocks          FAIL      clock-pin slew 81.0 ps at TT on ``u_lookup.row_ask[14]_reg/CLK``,
                          2 of 6,327 pins over 60 ps; skew 47.2 ps, port registers within
                          28.9 ps of the mean
slack           OPEN      setup -10.5 ps at SS in func, capture and mbist (2 endpoints);
                          hold -4.5 ps at FF in func, shift, capture and mbist (1 endpoint)
electrical      OPEN      22 to 32 pins over 320 ps of slew in each mode and corner,
                          worst ``scan_lockup_13/Q`` 363.8 ps at SS and
                          ``u_compare.g_11393/A2`` 358.8 ps at FF
ir              OPEN      0.72% on VDD and 0.61% on VSS, against 0.5% (as R14)
==============  ========  ==================================================================

Against R14 the capture-mode setup miss went from -824.0 ps to -10.5 ps and
the pins over the slew limit from 744-751 to 22-32: the BIST select now has
its buffer tree. The functional setup miss went from -40.1 ps to -10.5 ps.
The clock-pin slew is new: the pin sits behind a 24 ps clock wire at FF in
this route; the wire's layout has not been examined.

4. Next
=======

- The ECO stage's repair, with a retry for DRT-1231 that takes the named
  pins' nets off as well (tried in a folder of its own, not in this run).
- The IR drop, which the route does not change: the macro clock buffers sit
  at the row ends beside their macro's halo, 3 to 5 um from the nearest core
  M5 strap, whose straps the grid cuts around each macro.
