=================================================================
R32  make signoff: the top rebuilt on the R31 slice and signed off
=================================================================

1. Run
======

R32 is the first top that ``make signoff`` built from synthesis to GDS and
views on the merged flow (main at ``c0a1384``; later commits changed only
records and docs), with the slice's R31 layout and views. It ran in the
main checkout in two parts, since the session that started it ended during
the top's ECO:

- ``make signoff`` (no ``--record``), 17:40 to 19:10 on 2026-12-27: the
  slice's stages were current from R31's build and make left them alone;
  the slice was signed off again (SIGNOFF PASS, 28 passed); the top was
  built from synthesis to the route stage (synthesis to the clock tree
  stage 17:40 to 17:46, route stage 17:46 to 19:10). Its ECO was stopped
  with the session.
- ``make signoff SIGNOFF_FLAGS=--record``, from 19:37: make found every stage
  up to the route current by its stamps and began at the ECO. The slice's
  sign-off ran beside it with 6 jobs (SIGNOFF PASS, 27 passed, with
  ``record`` not applicable since the run writes the figures). The ECO ran
  19:37 to 22:06 with 8 threads, beside a trial of the next ECO (R33) in a
  checkout of its own; final stage, GDS and views 22:06 to 22:09; the top's
  sign-off (8 jobs, ``--record``) 22:09 to 22:58, with ``make signoff-own``
  beside it.

No step was run by hand. ``runs/signoff.csv`` holds both levels' figures
from this run.

2. Build
========

Synthesis gave 15,358 cells for the top (flag merge 6,881, spine 3,386).
After placement the worst setup slack was -317.6 ps on the ideal clock's
estimate, as in R27. The tree stage balanced the slices against the
registers to 0.1 ps between the row taps at the placement estimate.

Route stage (reports ``route_global_balanced.txt``, ``route_summary.txt``)::

    global route after the balance    setup +2.3 ps  hold -24.0 ps (SS)
                                      setup +209.7   hold -35.6 ps (FF)
    detailed route                    43 violations after 13 rounds, 0 unrouted nets

ECO (``eco_summary.txt`` and the stage's log)::

    extracted route before repair     setup -31.4 ps (SS, 38 endpoints), hold -29.0 ps (SS), -36.0 ps (FF)
    slice clock pins                  38.9 ps apart before, 31.4 ps after the branch trim
                                      (slice_clk_branch1 BUFx16f -> BUFx12)
    setup repair                      6 cells resized, 2 pin swaps: WNS -31.4 -> +5.0 ps (estimate)
    hold repair                       153 buffers, left at -17.0 ps on u_quote_in.credit[3][3]_reg/SI (RSZ-0064)
    port buffers                      10 (scan_in[16] to [23], scan_en, test_mode); no output port needed one
    wire-bound drivers moved          u_flag_merge._1158_, u_flag_merge._940_
    cells_new_or_resized              770
    nets_rerouted                     1574
    drc_violations                    2   (both M6 spacing to the ECO's own strips at the slices' zone
                                           edges, x = 334.3 and 284.7 um; the strips are removed before
                                           the database is written)

The route's slices were clocked apart because the router took the slice
tree's lower branch wire (``slice_clk_branch0_net``) from the branch buffer
at (308.9, 51.6) um down to row 0, west to x = 292 um and up over the slice
on M7, then east again over M4 to M6 to row 1 at (309.0, 92.6) um: 153 um
of wire and four layer changes for a 41 um gap. On the extracted route
row 1's buffer input sees 138.5 ps of slew at SS against 77.8 ps at row 0,
and rows 0 to 3 reach their slices at 271.4, 299.1, 262.1 and 260.5 ps at
SS (read with a probe on the ECO's extracted parasitics).

3. Sign-off
===========

``make signoff``'s slice run: SIGNOFF PASS, 27 passed (not applicable:
frozen, antenna, rebuilt, levels, goals, faults, record). Setup +3.9 ps,
hold +5.8 ps, 32.3 mW, as in R31.

The top's run::

    SIGNOFF FAIL milvus_nav (not signed off): 25 passed; failed: levels;
    open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
    faults, record

``levels`` fails only on its pending row: the top now stands on the signed
off slice (``nothing fails under the pending row milvus_nav:levels: remove
the row``), and the row is removed. routing, lvs and drc pass (0 router
violations, 0 judged DRC markers), as do equiv, rtl, ir (1.60%), power
(265.7 mW), mutants and coverage. Open:

- slack::

    setup/func/SS  -2.3 ps, u_bist.state[0]_reg/QN to u_quote_in.skid_data[46]_reg/D;
                   5 of 12098 endpoints miss, by 4.7 ps in all
    hold/func/FF   -17.1 ps, u_flag_merge.entry[1606]_reg/QN to u_quote_in.credit[3][3]_reg/SI;
                   1 of 12076 endpoints
    hold/func/TT   -4.9 ps, the same endpoint

  Setup is met at TT and FF and hold at SS (+5.1 ps). The setup path's
  launching register is clocked 96.3 ps after its capturing one at SS. The
  hold path is a scan stitch from a flag-merge register on a gated tree,
  clocked at 312.4 ps at FF, to a quote-input register clocked at 392.5 ps
  through two long tree nets (``clkbuf_3_3_0_clk_regs``, 58.9 fF); the ECO's
  hold repair reports it as the one endpoint it could not bring within its
  margin.
- clocks: clock-pin slew 133.8 ps at TT on ``u_flag_merge.entry[1855]_reg/CLK``,
  59 of 5,101 pins over 60 ps (R30: 49, 91.2 ps). Skew and port skew pass.
  A probe on the route's extracted parasitics found the cause (section 4).
- electrical: 9 pins over 320 ps of slew at SS, worst
  ``u_flag_merge._156_/B`` at 513.4 ps, the one load of the slice output
  ``fl_data[218]``; seven loads of ``fl_valid[4]`` at 345.1 ps; and
  ``u_flag_merge._5_/Y`` (INVx1, driving ``fl_ready[1]``) at 320.3 ps. The
  ECO cannot resize a slice's output pin, and its log names both nets as
  left. The port buffers pass: no output port met logic this time.

4. Clock-pin slew: cause
========================

Read on the route's extracted parasitics at TT before the ECO (53 register
pins over 60 ps, worst 133.7 ps) with a probe that walks the trees:

- The flag merge's gated trees of slice 6 end in wire buffers that the tree
  builder's net repair added (``wire9545`` to ``wire9550``). They stand at
  x = 357 to 392 um, while their 10 or 11 registers lie at x = 305 to
  350 um in the middle channel. The leaf buffers above them
  (``clkbuf_3_6__f``, ``clkbuf_3_7__f``) had followed them there, since the
  tree stage moves each of the builder's buffers to the centroid of its
  loads and a wire buffer was their only load. ``wire9548`` stands at
  (357.6, 247.1) um, 76 um above its registers.
- ``clknet_leaf_44_clk_regs`` and ``delaynet_9_clk`` reach two groups of
  loads about 80 um apart; ``delaybuf_24_clk`` and ``wire9554`` stand 78 um
  from their loads.

R33 tries an ECO step against both, and a finer trim of the slice tree.

5. Own checks (``make signoff-own``)
===================================

::

    check-flat-sta   FAIL  setup -2.3 ps at SS (func, capture, mbist, tap), the endpoints of slack;
                           hold -17.1 ps at FF (TNS -321.5 ps) on the same scan stitch, then -6.3 ps
                           on u_spine.cfg_rdata_row[213]_reg/D and three like it (slice-launched);
                           shift -3.7 ps at FF; hold +1.7 ps at SS; 0 unannotated nets
    check-skew       FAIL  whole chip 81.9 ps at SS (499.5 to 581.4 ps), 89.2 ps at FF: pass;
                           slice clock pins 27.9 ps at SS and 30.3 ps at FF against 20 ps
    check-physical   PASS  top hold buffers 5.25% of cell area (2,315), slice 2.77% (3,280);
                           top utilization 85.7% of the core with the slices
    check-chains     PASS  8 top chains of 622 and 623 flops, 16 channels of 3,152 to 3,160
    scan-sim-final   PASS  every chain of both levels shifts (24 chains, 3,418 cycles)
    reset-sim-final  PASS  no control output unknown after reset, 1,451 ns simulated
    bist-sim-final   PASS  March C- on all 72 macros, done after 2,773 clk cycles, 5.550 us simulated

``signoff-own`` therefore ends with ``failed: checks`` (check-flat-sta and
check-skew).

6. What changed against R30
===========================

- The top stands on the signed-off R31 slice; ``levels`` passes.
- Setup at SS: -2.3 ps on 5 endpoints (R30: -13.3 ps on 2). The flag
  merge's read path, R30's worst, now meets.
- Hold: one scan-stitch endpoint misses by 17.1 ps at FF (R30: met).
- Row taps: 27.9 / 30.3 ps (R30: 12.0 / 15.2 ps), from the detoured branch
  wire.
- Clock-pin slew: 59 pins (R30: 49).
- Slew: three slice output nets (R30: none).
- Port buffers: pass (R30: two scan outputs).
- Flat hold at SS: +1.7 ps (R30: -13.1 ps).

The layout picture is ``runs/img/milvus_nav_final_r32.png``.
