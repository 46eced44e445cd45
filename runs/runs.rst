=========
Run table
=========

Each run that decided something is listed below with its record. Up to R7,
timing is setup at the SS corner with ideal clocks and placement parasitics.
From R8 the clock is propagated and hold is given at FF; R9's final figures
use the extracted SPEF read once for each corner. Cell area leaves out
macros, taps and fill.

====  ======================================  ==========  ========  ==========  ==========  ======  =====  =============  ======================
Run   What                                    Stage       WNS (ps)  TNS (ps)    Hold WNS    GR      DRC    Cell area      Record
                                                                                (ps)        over-          (um2)
                                                                                            flow
====  ======================================  ==========  ========  ==========  ==========  ======  =====  =============  ======================
R1    slice trial synthesis, LANES 1 and 2    synthesis   --        --          --          --      --     7,286 / 8,245  r01_trial_synthesis
R2    slice, first placement                  placement   -164.9    -23,452.8   not run     --      --     8,490          r02_slice_first_place
R3    slice, rates looked up early            placement   -28.8     -847.4      not run     0       --     8,456          r03_slice_place
R4    top on a stand-in slice abstract        placement   +114.4    0           not run     76,516  --     (stand-in)     r04_top_standin_place
R5    slice, carry-save FX products           placement   +22.9     0           not run     0       --     8,193          r05_slice_place_met
R6    top on the slice's placement views      placement   +22.0     0           not run     10,202  --     2,841 (own)    r06_top_real_views_place
R7    bench, coverage and mutants             RTL         --        --          --          --      --     --             r07_verification
R8    slice clock tree                        CTS         -2.4      -2.4        +7.9        --      --     8,722          r08_slice_clock_tree
R9    slice routed, first pass                final       -72.7     -1,006.6    -14.1       5       0      8,768          r09_slice_route
R10   top routability and tree, trial views   CTS / DRT   -11.2     -29.8       -6.8        0       27     (trial)        r10_top_trial_route
R11   slice sign-off, first full run          sign-off    -1,012.6  --          -14.1       --      --     8,768          r11_slice_signoff
R12   slice with the M6 keep-out, stopped     DRT         -88.3     -3,489.4    -53.1       1,357   8,319  --             r12_slice_m6_keepout
R13   slice with the keep-out, frozen RTL     final       -40.1     -221.3      +2.0        0       0      8,662          r13_slice_keepout_route
R14   slice sign-off on R13                   sign-off    -824.0    --          +2.0        --      0      8,662          r14_slice_signoff
R15   top on the slice's tree-stage views     DRT         +8.4      0           -3.7        931     6      3,492          r15_top_route
R16   slice rerouted, BIST select repaired    final       -10.5     -13.6       -4.5        0       0      8,653          r16_slice_bist_select_route
R17   top routed on routed slice views        final       -61.9     -814.1      -40.0       1,430   5      3,340          r17_top_route_signoff
R18   slice ECO with pin-access retry         ECO         +9.3      0           +6.6        --      0      --             r18_slice_eco
R19   slice with its ECO, signed off          sign-off    +9.3      0           +5.6        --      0      8,654          r19_slice_eco_signoff
R20   top by make signoff, tree, grid, ECO    sign-off    -474.8    -88,573.6   -0.1        1,441   62     3,492          r20_top_signoff
R21   top repaired on its global route        sign-off    -437.3    -1,608.8    -8.7        1,412   19     3,424          r21_top_signoff
R22   top ECO upsizing drivers, no slew bufs  sign-off    -6.7      -6.7        +4.1        1,412   16     3,424          r22_top_signoff
R23   top clock balance as skew counts it     GR          +6.7      0           -11.3       1,419   --     --             r23_top_clock_balance_trial
R24   top ECO, double-width nets, stopped     ECO         --        --          --          --      1,243  --             r24_top_eco_wide_stopped
R25   top tree's late tail cut on GR (trial)  sign-off    -474.7    -66,140.6   -31.1       1,419   5      3,392          r25_top_clock_tail_trial
R26   top from synthesis, branch r26          sign-off    -38.3     -140.8      +1.2        1,522   15     3,383          r26_top_rtl_scan_trial
R27   top clock groups trimmed on GR          sign-off    -18.3     -36.9       +3.2        1,522   29     3,387          r27_top_clock_groups_trial
R28   bench: steal phase after reset          RTL         --        --          --          --      --     --             r28_bench_steal_phase
R29   top ECO, slice tree branches trimmed    sign-off    -17.1     -35.6       +2.9        1,522   10     3,384          r29_top_tap_trim
R30   top ECO, port buffers and M6 strips     sign-off    -13.3     -17.3       +3.3        1,522   2      3,386          r30_top_eco_ports_strips
R31   slice tree for its sign-off items       sign-off    +3.9      0           +5.8        0       0      8,618          r31_slice_signoff_items
R32   make signoff, top on the R31 slice      sign-off    -2.3      -4.7        -17.1       1,526   2      3,409          r32_make_signoff_both_levels
R33   top ECO trial, clock leaves, rows       sign-off    -23.9     -93.3       -33.9       1,526   2      -              r33_top_eco_clock_leaves_trial
R34   make signoff, ECO steps on R32 route    sign-off    -3.9      -10.5       -2.8        1,526   2      3,420          r34_make_signoff_eco_steps
R35   top clock-leaf stage, stopped           DRT         --        --          --          1,526   22     --             r35_top_clock_stage_trial
R36   top ECO, slew margins, mid-wire buffer  sign-off    -8.8      -11.2       -3.0        1,526   2      --             r36_top_eco_slew_margins
R37   top tree stage, wire buffers moved      GR          +14.4     0           -18.0       1,544   --     --             r37_top_tree_wire_buffers
R38   make signoff on the R37 tree stage      sign-off    -5.0      --          +1.0        --      3      3,387          r38_make_signoff_tree_stage_route
R40   make signoff from synthesis, new RTL    sign-off    -156.3    --          -5.8        1,023   2      3,361          r40_make_signoff_quote_tap_rtl
R41   make signoff: slice ECO, top to route   sign-off    +4.9      0           +4.4        0       0      8,706          r41_make_signoff_slice_eco_top_route
R42   make signoff from the top's ECO         sign-off    -136.4    -369.9      +1.9        1,016   20     3,364          r42_make_signoff_top_eco
R43   make signoff, mended top ECO, stopped   sign-off    +4.9      0           +4.4        0       0      8,706          r43_make_signoff_eco_mend_stopped
R44   make signoff again from synthesis       sign-off    +4.9      0           +4.4        0       0      8,706          r44_make_signoff_from_synthesis
R45   both levels again, two-stage top ECO    sign-off    +4.9      0           +4.4        0       0      8,706          r45_top_eco_stages_committed_views
====  ======================================  ==========  ========  ==========  ==========  ======  =====  =============  ======================

R10's detailed route ended at 27 violations in its fifth round, with the
trial. R12's figures are from global route after repair, and its DRC count is
the router's after four rounds, when it was stopped. R14's WNS is the capture
mode's, through the unbuffered BIST select (func: -40.1 ps), and its DRC count
is the deck's judged markers. R15's timing is after the clock tree, with the
global-route overflow kept for the detailed router, whose count is the
router's. R17's timing is sign-off's (TNS is flat timing's
at SS), and its DRC count is the router's; R18 ran in a folder of its own and
is not signed off. R20's WNS and hold are sign-off's, its TNS is the final
stage's at SS, and its DRC count is the router's after the ECO. The same
holds for R21 and R22 (R22's TNS is sign-off's at SS). R23 is a trial on a
branch, with its figures from the global route after the balance; its
detailed route stalled in round 15 at 87 violations. R24's DRC count is the
router's after five of the ECO's rounds, when it was stopped. R25 is a
trial on branch ``r23``, signed off by hand; its TNS is sign-off's at SS.
R26 is a trial on branch ``r26``, signed off by hand; its TNS is sign-off's
at SS.
R27 was built on branch ``r27`` and signed off by hand in its own checkout,
and the branch is merged with its record. Its timing is sign-off's (TNS at
SS, hold at FF), and its DRC count is the router's after the ECO. R28
changed the bench only. R29 is R27's route with the ECO run again on
branch ``r29``, merged with its record, and its figures are read as R27's.
R30 is R27's route with the ECO run again on branch ``r30``, merged with
its record. Its DRC count is the router's, whose two markers lie against
the ECO's own M6 strips, and sign-off's routing check finds no violation. R31 rebuilt the slice
from its clock tree stage on branch ``s31``, merged with its record, and its
figures are sign-off's.
R32 is the first top that ``make signoff`` built from synthesis on the
merged flow, in the main checkout, on R31's slice. Its figures are
sign-off's (TNS at SS, hold at FF), and its DRC count is the router's after
the ECO, both markers against the ECO's own M6 strips.
R33 is R32's route with the ECO run again on branch ``s32``, merged with its
record; its figures are a partial sign-off's (routing, lvs, slack, clocks,
electrical, ir, power, levels), and its clock-leaf step is taken out of
the flow again.
R34 is ``make signoff`` in the main checkout again: make began the top at
its ECO, whose script had changed, on R32's route. Its figures are
sign-off's, and its DRC count is the router's after the ECO, both markers
against the ECO's own M6 strips.
R35 is R32's route with a clock-leaf stage of its own before the ECO, on
branch ``s34``, not merged; its DRC count is the stage's router after seven
rounds, and the ECO that read it stopped in its setup repair, so it has no
timing figure of its own (its record gives the ECO's extracted figures).
R36 is R32's route with the ECO run again on branch ``s35``, merged with
its record; its figures are a partial sign-off's (routing, lvs, slack,
clocks, electrical, ir, power, levels, parasitics, corners), its DRC count
the router's after the ECO.
R37 is R32's placement with the tree stage's change, run in a checkout of
its own through the route stage's global route; its figures are the route
stage's after its repair and balance on the global route (TNS at SS, hold
at FF), and no detailed route ran.
R38 rebuilt the top from its tree stage through sign-off with ``make
signoff``. Its figures are sign-off's from ``runs/signoff.csv``, its DRC
count is the ECO router's, and its reports were lost with the machine.
R40 rebuilt both levels from synthesis with ``make`` on new RTL. Its
figures are the top's sign-off; the setup WNS is ``tdo_en``'s, timed
against the rising edge of ``tck`` (-26.0 ps among ``clk`` paths), and one
of the ECO router's two markers is a real short. The slice's sign-off gave
setup -5.2 ps and hold +4.4 ps, with cell area 8,703 um2.
R41's figures are the slice's sign-off, with the global-route overflow and
router count of the slice's route stage (R40's route, unchanged). The top
was built through its route stage in R41 (global-route overflow 1,016,
149 router violations) and its ECO stopped before its repairs.
R42's figures are the top's sign-off: the setup WNS is ``tdo_en``'s
(-30.2 ps among ``clk`` paths), the TNS is the flat timing's at SS with
both TAP outputs, and the DRC count is the ECO router's (7 shorts at
sign-off).
R43's figures are the slice's sign-off, which repeated R41's. The top was
built again from synthesis through its route stage (R41's figures) and its
mended ECO was in round 1 of its detailed route (round 0: 4,756
violations) when the machine's session ended; the top has no figure of its
own from that run.
R44's figures are the slice's sign-off, which repeated R41's. The top was
built again from synthesis; its record was written while its route stage
was in its detailed route (748 violations after round 7), and the top has
no figure of its own from that run yet.
R45's figures are the slice's sign-off (run by hand in that session, the
same as R41's). The top was built again from synthesis on the committed
slice views; its ECO's repairs met setup and hold in their estimate, its
detailed route stopped on a pin without an access point in its first
three attempts and ran through in the fourth, and it ended with R42's
three nets shorted on M6 (30 markers), so the top was not signed off.
