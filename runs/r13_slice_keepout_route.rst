=============================================
R13  Slice routed with the M6 keep-out
=============================================

1. Run
======

The slice was built again from synthesis by ``make gds-nav_slice
views-nav_slice`` at 8 threads, with four changes against R12: the link
inputs count 25 ps of early arrival from the top's launching flops
(``71dee42``), the configuration decode's lookup word and read select are
registered (``13023f1``), the M5 straps over the macros are at 1.08 um
(``a1e28c4``), and the ECO stage legalizes its new cells with a free site on
either side (this run's ``eco.tcl``). The M6 keep-out over the inner 20 um is
the one of R12.

.. image:: img/nav_slice_route_r13.png

2. Causes and fixes
===================

R12 left two causes: the input ports' hold buffers crowding the port band
under the keep-out, and a setup miss on the configuration path. The input
budget's minimum of 0 after the registers' mean arrival left every input 20
to 45 ps short of hold at FF (5% derates on a 190 ps tree, 8 ps of
uncertainty and the flop's hold time). The top launches every link input
from a scan flop whose clock-to-output is at least 28 ps at FF, so 25 ps of
it is now counted in the slice's budget, and the flat-timing script checks
the joined path. On the old RTL, global route with the keep-out then came out
with no overflow after repair (R12: 1,357), but setup was -71.4 ps with
-5,446.7 ps TNS, led by ``u_ingress.req_addr`` through the csr decode (an
inverter with fanout 33), the lookup unit's arbitration and the ingress entry
gates. The decode's outputs to the lookup unit and the read select are now
registered while the request waits, which changes no cycle (the bench passed
with the same figures).

On the new netlist the floorplan came out at 294.732 x 73.710 um (8,190.4
um2 of cells, 52.0%), placement met setup with +57.1 ps, and the clock tree
stage inserted 3,111 hold buffers (R8: 4,120).

3. Result
=========

The figures at each step are given below (setup at SS, hold at FF).

==================================  ============  ============  ==========
Step                                Setup WNS     Hold WNS      Overflow
                                    / TNS (ps)    / TNS (ps)    or DRC
==================================  ============  ============  ==========
placement (ideal clock)             +57.1 / 0     --            --
clock tree, after repair            +14.9 / 0     +8.4 / 0      --
global route, before repair         -51.2 /       -17.2 /       0
                                    -280.6        -2,424.3
global route, after repair          -6.3 / -13.4  +5.9 / 0      0
detailed route                      --            --            0 DRC
final, extracted SPEF each corner   -40.1 /       +2.0 / 0      --
                                    -221.3
==================================  ============  ============  ==========

Global route repair added 924 hold buffers. Detailed routing took 43 min
(violations by round: 15,762, 1,681, 691, 7, 1, 1, 0), 389,169 um of wire
and 661,083 vias, with a peak of 21.2 GB. The final database holds 65,501
cells of 8,661.6 um2, of which 4,067 hold buffers take 3.42%.

The worst setup paths after extraction end at ``u_csr.cfg_rdata`` (-40.1 ps,
reading the lookup and register words through the read multiplexer) and at
the FX row select ``take`` of the compare unit (-22.7 ps).

4. ECO stage
============

The ECO stage repaired on the extracted parasitics (19 setup endpoints, 10
hold buffers, 7 slew violations) and 48 nets lost their wires. Its detailed
route then stopped twice in its second round with

::

    [ERROR DRT-1231] Pin u_ingress.entry_data\[390\]_reg/D does not have access point

once with the new cells legalized beside their locked neighbours and once
with a free site on either side of them (276 violations left when it
stopped). The repair is off in ``eco.tcl`` until the cause is found, and the
final stage took the routed database as it was.

5. What is still open
=====================

- Setup at SS: -40.1 ps on the configuration read path and -22.7 ps on the
  FX row select, after extraction.
- The ECO stage's detailed route (DRT-1231).
- Sign-off of this database: see R14.
