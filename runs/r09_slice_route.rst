==================================
R9  Slice routing, first pass
==================================

1. Run
======

The clock tree of R8 was routed by ``make route-nav_slice`` (commits
``09a9cda`` to ``aa2c3f8``), 8 threads: global route, repair on global-route
parasitics, a second global route, then detailed routing. The final stage
(fill, extraction with the platform's ``rcx_patterns.rules``, SPEF, netlist,
DEF) and the GDS followed (``ac54fa6`` to ``b29f749``). This slice was routed
before the M6 keep-out of the inner end existed, so its abstract blocks M6
over the inner end where it has wires (1,055 shapes) and the top can't use it.

.. image:: img/nav_slice_route_r9.png

2. What happened
================

The first attempt at the repair step used ``global_route -start_incremental``
and ``-end_incremental`` around the repair. The incremental route ran alone
on one thread for 20 minutes after about 1,300 changed nets and was stopped.
The repaired placement is now routed again from the start, which takes about
2 minutes.

The second global route, after 538 hold and 57 setup buffers, left 474 edges
of overflow in the bottom 20 um of the port band in one run and 5 in the
next, where the input ports' hold buffers crowd (R8). It runs with
``-allow_congestion`` and the detailed router cleared it. A global
adjustment for that region was tried and dropped, since the router then
reported M6 with more resources than it has.

The first detailed route was killed by the kernel for lack of memory 33
minutes in, while gate-level simulations and flat timing ran beside it (peak
21.6 GB for this run). It was run again alone.

The ECO stage first repaired on parasitics that ``extract_parasitics`` gave
with both corners loaded. The slow corner's clock then reached the worst
path's first register at 176 ps, where every register lies between 297 and
350 ps once the written SPEF is read for that corner alone.
That repair touched 2,489 nets, and the detailed router reported 786,386
violations half way through its first round after 10 minutes. It was
stopped, the final views of this pass were written with the repair off, and
the stage now reads its SPEF back for each corner.

3. Result
=========

The figures at each step are given below (SS setup, FF hold).

==================================  ============  ============  ==========
Step                                Setup WNS     Hold WNS      Overflow
                                    / TNS (ps)    / TNS (ps)    or DRC
==================================  ============  ============  ==========
global route, before repair         -64.6 /       -30.1 /       0
                                    -2,404.5      -529.4
global route, after repair          -44.5 /       -12.8 /       5
                                    -1,413.3      -407.6
detailed route                      --            --            0 DRC
final, extracted SPEF each corner   -72.7 /       -14.1 /       --
                                    -1,006.6      -54.9
==================================  ============  ============  ==========

Detailed routing took 53 min 27 s (violations by round: 19,022, 2,248, 1,468,
103, 11, 0), 434,707 um of wire and 709,497 vias. The clock arrivals at the
6,326 register and macro clock pins of the final database span 52.7 ps at SS
and 52.9 ps at FF (296.9 to 349.6 ps at SS), against the 80 ps budget. The
slow view gives an insertion of 247.6 ps (early) to 312.7 ps (late).

The worst setup paths run from ``u_ingress.req_addr`` across the strip to the
configuration read mux ``u_csr.cfg_rdata`` (-72.7 ps, four repair buffers and
about 130 ps of wire), and to the FX row selects ``take`` of the compare unit
(-41.2 ps). The hold misses are scan paths between neighbouring registers of
different leaves.

4. What is still open
=====================

Setup and hold are not met after routing, and the ECO stage that should
repair them on extracted parasitics has not run to completion. Its repair
alone was run on this database with the SPEF read for each corner: 14
buffers for slew, 22 resized cells for setup (+4.2 ps at the repair's own
estimate) and 189 hold buffers (+6.0 ps). With the unchanged cells locked
while the new ones are legalized, 447 nets need new wires, against 2,568
with none locked. Its detailed route has not run. The placement
and global-route estimates differ from the extraction by up to 70 ps on the
long configuration paths. The GDS lost six M2 wires where KLayout joined
short-edged path segments (sign-off item ``lvs gds/wires``, R11).
