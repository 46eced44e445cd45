=======================================================
R19  Slice with its ECO stage, built and signed off
=======================================================

1. Run
======

``make gds-nav_slice views-nav_slice`` from the R16 routed database (commit
``e4a57ec``, the ECO retry of R18 committed), then ``make signoff``
(``SIGNOFF_FLAGS=--record``), which signed the slice off with 6 jobs beside
the top's build (R20). The ECO stage, final stage, GDS and the routed
slice's views were rebuilt; the stages before the ECO were unchanged and not
rerun.

2. ECO
======

The first attempt stopped in its second round on the same pin as in R18::

    [ERROR DRT-1231] Pin u_egress.entry_word\[949\]_reg/SE does not have access point

and the second attempt routed to 0 violations (419, 269, 11, 4, 0). The
repair added 3 slew buffers and 7 hold buffers and resized 3 cells. The
figures equal R18's, which ran the same scripts in a folder of its own.

=====================================  ===================  ===================
Figure (extracted SPEF per corner)     R16 (no ECO)         R19
=====================================  ===================  ===================
setup WNS / TNS at SS                  -10.5 / -13.6 ps     +9.3 / 0 ps
hold WNS / TNS at FF                   -4.5 / -7.4 ps       +6.6 / 0 ps
router violations                      0                    0
=====================================  ===================  ===================

3. Sign-off
===========

``SIGNOFF FAIL``: 23 checks pass, ``slack`` fails only because its pending
row is no longer needed (setup +9.3 ps at SS, hold +5.6 ps at FF in every
mode), and three stay open with their pending rows.

::

    OPEN  electrical   20 of 25 items passed
            fail slew/func/SS: 1 pins over; worst scan_lockup_13/Q 0.3638 ns (at most 0.32)
            fail port_buffers: 18 ports meet logic with no buffer or pad between: scan_in[13], scan_in[14], scan_out[0], ...
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 0.72186 % (at most 0.5), 5.05 mV at clkbuf_macro_u_param_u_macro (24.57, 71.28)
            fail drop/VSS: 0.60643 % (at most 0.5), 4.24 mV at clkbuf_macro_u_sum_bid0_u_macro (68.31, 71.55)
    OPEN  clocks       16 of 20 items passed
            fail slew/func/TT: 80.951 ps (at most 60), u_lookup.row_ask[14]_reg/CLK; 2 of 6327 pins over
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL nav_slice (not signed off): 23 passed; failed: slack; open: ir, clocks, electrical

===========================  ===============================  ===============================
Figure                       R16                              R19
===========================  ===============================  ===============================
setup / hold (sign-off)      -10.5 / -4.5 ps                  +9.3 / +5.6 ps
slew over 320 ps             22 to 32 pins a mode and corner  1 pin at SS (scan_lockup_13/Q)
clock-pin slew (TT)          81.0 ps, 2 pins                  81.0 ps, 2 pins
skew / port skew             47.2 / 28.9 ps                   46.3 / 28.6 ps
IR drop VDD / VSS            0.72 / 0.61%                     0.72 / 0.61%
power at peak                32.2 mW                          32.2 mW
cell area                    8,652.7 um2                      8,653.9 um2
===========================  ===============================  ===============================

The remaining slew miss is the chain-end lockup latch of chain 13
(``DLLx2`` after the ECO), which stands beside the chain's last flop at
x = 62.9 um and drives the ``scan_out[13]`` port on the east edge over
about 230 um. The ``port_buffers`` item lists
18 scan ports wired straight to a chain's first flop or last latch; R16's
item list was not kept, so whether it failed there is not known. The
figures were written to ``runs/signoff.csv`` by ``--record``.

4. Picture
==========

.. image:: img/nav_slice_final_r19.png

5. Not done
===========

The ECO's repair left the lockup latch's output at 363.8 ps; why
``repair_design`` passed it over was not examined. The clock-pin slew, IR
drop and the scan ports' buffers need changes before the ECO stage (clock
tree, power grid and scan stitching), which were not made in this run.
