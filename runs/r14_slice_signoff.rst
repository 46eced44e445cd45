======================================
R14  Slice sign-off on the R13 layout
======================================

1. Run
======

``signoff run signoff/nav_slice.toml -j 6 --record`` (signoff 1.6d) ran on
the routed slice of R13 (``6_final.odb`` and ``6_final.gds``) in 23 minutes,
beside the top's routing. The macros' Liberty for power are the copies
without the kit's placeholder power (``flow/lib/macro_power_lib.py``), and
the GDS is streamed without the DEF's short end stubs
(``flow/lib/def_stubs.py``). The verdict was ``SIGNOFF FAIL``: 21 checks
passed, 3 are open on pending rows, and 4 failed only because their pending
rows of R11 no longer match a failure (those rows are removed). The run
wrote 18 figures to ``runs/signoff.csv``.

2. Verdicts
===========

The checks and their verdicts are given below.

==============  ========  ==================================================================
Check           Verdict   Items and figures
==============  ========  ==================================================================
lock            PASS      2 of 2
size            PASS      61,548 cells synthesized, 57,637 logic cells, 6,311 registers
structure       PASS      7 of 7
design          PASS      14 of 14
placement       PASS      65,501 cells, 8,661.6 um2, utilization 54.7%
crossings       PASS      6 of 6
equiv           PASS      6 of 6
rtl             PASS      7 of 7
grid            PASS      7 of 7
coverage        PASS      3 of 3
bench           PASS      15 of 15 (tested where it stands)
gatesim         PASS      24 of 24
mutants         PASS      2 of 2
parasitics      PASS      3 of 3
corners         PASS      17 of 17
clocks          PASS      skew 45.6 ps, port registers within 24.7 ps of the mean
                          (limit 51.2 ps), clock-pin slew 53.6 ps (limit 60 ps)
sdc             PASS      38 of 38
constrained     PASS      33 of 33
exceptions      PASS      3 of 3
macros          PASS      15 of 15
power           PASS      32.3 mW in the peak window (7,377 to 15,580 ns), 7.7 mW of
                          it in the macros
routing         FAIL      0 router violations, 0 opens, 0 shorts; stale pending row
drc             FAIL      0 markers judged (14,460 in the 15 rules that stock blocks
                          break too); stale pending row
lvs             FAIL      0 wires missing from the GDS; stale pending row
record          FAIL      figures written; stale pending row
slack           OPEN      setup -40.1 ps (func and mbist, SS), -824.0 ps (capture, SS);
                          hold +2.0 ps
electrical      OPEN      744 to 751 pins over 320 ps of slew, one driver at 136 to 141 fF
ir              OPEN      0.72% on VDD and 0.61% on VSS, against 0.5%
==============  ========  ==================================================================

Against R11, routing, DRC and LVS now pass: the router's patches survive
because extraction runs in a session of its own, and the stream-out keeps
every wire end. Power is 32.3 mW instead of 73.5 mW with the macros at the
specification's 1.5 and 0.5 mW, against the plan's estimate of 15 mW a slice
(7.5 mW of it macros), so the logic takes 24.6 mW against 7.5 mW estimated
for 27,000 cells.

3. Causes of what is open
=========================

The capture-mode miss and the slew failures share one cause. The BIST select
``u_bist.busy`` reaches the multiplexers of all nine macro wrappers, and in
the functional mode it is a constant, so placement and routing repair never
buffer it; only the ECO stage lifts its case analysis, and the ECO's repair
is off (R13). The worst pin is ``u_quote.g_3/B`` at 2.09 ns of slew at SS.

The functional setup miss is the configuration read path into
``u_csr.cfg_rdata`` (-40.1 ps), 17 endpoints and 221 ps in all.

The worst static drop sits at the macro clock buffers of ``u_param`` and
``u_sum_bid0`` in the slice's top rows (5.05 mV on VDD, 4.25 mV on VSS). The
denser straps over the macros (1.08 um against 2.7 um) moved the worst VDD
drop from 0.74% (R9 layout with the same macro power) to 0.72%, so the
macros' own vias were not the limit; the top rows above the last M6 strap
are.

4. Next
=======

- Lift the BIST select's case analysis in the global-route repair as well as
  in the ECO, so that the routed database carries its buffer tree. This is
  in ``route.tcl`` now (``af91f5d``). Global route of the R13 clock-tree
  database with it, in a folder of its own and not detail-routed, gave 0
  overflow, setup -2.6 ps and hold +3.3 ps after repair, and in the capture
  mode, on placement parasitics, setup +18.8 ps and one pin over 320 ps of
  slew (a scan SI pin at 431 ps).
- Find the ECO's DRT-1231 (R13) and run its repair.
- Feed the slice's top and bottom rows from an M6 strap at each edge, or
  keep the macro clock buffers out of them.
