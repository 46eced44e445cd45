==================================================================
R34  make signoff: the ECO's new steps on R32's route, both levels
==================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` in the main checkout at ``0f48dac``
(the last flow change is ``454f55f``), on 2026-12-28 from 01:36. Make found
every stage of the slice and every stage of the top up to the route current
by their stamps, and began the top at its ECO, whose script had changed
since R32 (row trim, no hold on long nets short of the hold margin, slice
output buffers). The top's route is therefore R32's.

- The slice's sign-off ran beside the ECO with 6 jobs, 01:36 to 01:57:
  SIGNOFF PASS, 27 passed (``record`` is not applicable in a ``--record``
  run).
- ECO 01:36 to 03:08 with 8 threads; final stage, GDS and views by 03:10;
  the top's sign-off (8 jobs, ``--record``) until 04:06, with ``make
  signoff-own`` beside it. From 03:12 a trial ECO (R35) ran beside the
  top's sign-off in a checkout of its own.

No step was run by hand. ``runs/signoff.csv`` holds both levels' figures
from this run.

2. ECO
======

From the stage's log and ``eco_summary.txt``::

    extracted route before repair     setup -31.4 ps (SS, 38 endpoints), hold -29.0 ps (SS), -36.0 ps (FF)
    branch trim                       slice_clk_branch1 BUFx16f -> BUFx12; spread 38.9 -> 31.4 ps
    row trim                          row0 BUFx12f -> BUFx4, row2 -> BUFx4, row3 -> BUFx2, row1 kept;
                                      spread 31.4 -> 22.8 ps (worse corner, ECO estimate)
    leaf trim                         23.8 ps against 22.8 ps, taken back
    upsizing                          scan_lockup_20_1 DLLx1 -> DLLx2, place9186 BUFx2 -> BUFx4;
                                      u_flag_merge._1158_ and ._940_ wire-bound, kept and moved halfway
    long nets                         1,474 nets held, 775 of them long; 1 long net (the scan stitch
                                      u_flag_merge.entry[1606]_reg -> u_quote_in.credit[3][3]_reg)
                                      not held, being short of the hold margin
    setup repair                      6 cells resized, 2 pin swaps: WNS +5.0 ps (estimate)
    hold repair                       404 buffers: WNS +5.0 ps (estimate), every endpoint within the margin
    port buffers                      10 (scan_in[16] to [23], scan_en, test_mode)
    slice output buffers              fl_data[218] (BUFx6f at (306.1, 232.8) um, beside u_slice2's pin),
                                      fl_valid[4] (BUFx6f at (312.9, 65.8) um, beside u_slice4's pin)
    cells_new_or_resized              924
    nets_rerouted                     1878
    drc_violations                    2 after 30 rounds (both against the ECO's own M6 strips)

The final stage's timing (``final_timing.txt``): setup -3.9 ps at SS
(TNS -10.5 ps), hold -2.8 ps at FF.

3. Sign-off
===========

Slice: SIGNOFF PASS, 27 passed, setup +3.9 ps, hold +5.8 ps, 32.3 mW (as
in R31 and R32).

Top::

    SIGNOFF OPEN milvus_nav (not signed off): 26 passed; open: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

routing, lvs, drc (0 judged markers), equiv, rtl, levels, ir (1.60% VDD,
1.56% VSS), power (265.7 mW), mutants, coverage, bench, gatesim and the
port buffers pass. Open:

- slack::

    setup/SS (func, capture, mbist, tap)  -3.9 ps, u_bist.state[0]_reg/QN to u_quote_in.skid_data[46]_reg/D;
                                          8 of 12,098 endpoints, TNS -10.5 ps
    hold/FF (func, shift, capture,        -2.8 ps, u_flag_merge.entry[1606]_reg/QN to
             mbist, tap)                  u_quote_in.credit[3][3]_reg/SI; 1 endpoint

  The stitch is no longer held and took one hold buffer (``hold11506``):
  -17.1 ps in R32, -2.8 ps now. The ECO's estimate put it at the +5 ps
  margin; the reroute took 7.8 ps off. Setup at SS is 1.6 ps worse than
  R32's on the same path.
- clocks: 56 of 5,101 register clock pins over 60 ps at TT, worst
  134.3 ps on ``u_flag_merge.entry[1855]_reg/CLK`` (R32: 59 pins, 133.8 ps).
  The ECO has no clock step; the cause is R32's (its record, section 4).
- electrical: three pins over 320 ps of slew at SS, one at TT and FF:

  ::

      u_flag_merge._156_/B   401.9 ps SS, 388.6 TT, 382.0 FF   fl_data[218]'s load (R32: 513.4 ps)
      u_flag_merge._4196_/B  326.1 ps SS                        place9186's load, fl_data[282]
      u_flag_merge._5_/Y     321.7 ps SS                        INVx1 driving fl_ready[1] (R32: 320.3 ps)

  ``fl_valid[4]``'s loads pass. The buffer on ``fl_data[218]`` stands
  beside the slice's pin and drives the whole 125 um to its one load at
  (241.5, 171.7) um. ``place9186``, upsized to BUFx4 for the ECO's 272 ps
  target (261 ps in its estimate), also stands at a pin of ``u_slice2``
  and drives 125 um to ``u_flag_merge._4196_``. ``u_flag_merge._5_`` was
  under the limit on the ECO's extracted route and was left.

4. Own checks (``make signoff-own``)
====================================

::

    check-flat-sta   FAIL  setup -4.8 ps at SS (TNS -18.4 ps) in func, capture, mbist, tap;
                           hold -5.9 ps at FF (TNS -346.7 ps): u_slice7/u_csr.cfg_rdata[25]_reg to
                           u_spine.cfg_rdata_row[217]_reg/D (slice-launched), then -4.9 ps into
                           u_slice2/u_ingress.fx_write_rate[21]_reg/D; shift -4.9 ps at FF;
                           hold +5.4 ps at SS; 0 unannotated nets
    check-skew       FAIL  whole chip 81.0 ps at SS (499.7 to 580.7 ps) and 86.7 ps at FF: pass;
                           slice clock pins 7.8 ps at SS (pass) and 21.5 ps at FF against 20 ps
    check-physical   PASS  top hold buffers 5.55% of cell area (2,464), slice 2.77% (3,280)
    check-chains     PASS  8 top chains of 622 and 623 flops, 16 channels of 3,152 to 3,160
    scan-sim-final   PASS  every chain of both levels shifts (24 chains, 3,418 cycles)
    reset-sim-final  PASS  no control output unknown after reset, 1,451 ns simulated
    bist-sim-final   PASS  March C- on all 72 macros, done after 2,773 clk cycles, 5.550 us simulated

``signoff-own`` therefore ends with ``failed: checks`` (check-flat-sta and
check-skew), and ``make signoff`` exits with its status.

5. What changed against R32
===========================

- Hold at FF: -2.8 ps on the stitch (R32: -17.1 ps), which the ECO no
  longer holds.
- Slice clock pins: 7.8 ps at SS and 21.5 ps at FF (R32: 27.9 and
  30.3 ps), from the row trim on the same detoured branch wire.
- Slew: ``fl_valid[4]`` passes and ``fl_data[218]``'s load fell from 513.4
  to 401.9 ps; a second pin of ``u_slice2``'s fl_data now misses by 6.1 ps.
- Setup at SS: -3.9 ps (R32: -2.3 ps), the same path.
- Flat hold at FF: -5.9 ps (R32: -17.1 ps on the stitch, -6.3 ps next).
- ``levels`` passes with its pending row gone: 26 checks pass (R32: 25).

The layout picture is ``runs/img/milvus_nav_final_r34.png``.
