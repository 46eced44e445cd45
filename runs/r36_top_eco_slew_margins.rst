=====================================================================
R36  top ECO with slew margins and mid-wire slice buffers (trial)
=====================================================================

1. Run
======

R34's sign-off left three slew misses that the ECO could have reached:
``fl_data[218]``'s load 125 um from a BUFx6f that stood beside the slice's
pin (401.9 ps at SS), ``place9186``'s load 125 um away (326.1 ps after an
upsize that the ECO estimated at 261.5 ps) and ``fl_ready[1]``'s INVx1,
which was under the limit on the ECO's extracted route and was left
(321.7 ps). R36 is R32's route with the ECO run again with three changes
(branch ``s35``, in a checkout of its own):

- the upsizing looks for pins over 304 ps, 5% under the 320 ps limit
  (slice input pins, which have no limit in the slice's view, are left
  out of that search);
- an upsized driver is sized for 240 ps instead of 272 ps;
- a slice output buffer stands halfway along an L from the slice's pin to
  its loads, moved into the nearest channel when the point lies within
  5 um of one.

The ECO ran 04:29 to 05:54 with 8 threads (its detailed route from
04:33), final stage, GDS and views until 05:56.
Sign-off ran with ``--only routing,lvs,slack,clocks,electrical,ir,power,
levels,parasitics,corners`` (4 jobs); a first attempt at 05:56 found no
macro power views in the checkout's build folder, and the second ran from
06:08 with them linked from the main build.

Two probes of the pre-route part came before: an early derate on the
slices' cell delays for the hold repair was tried and taken out (section
4), and a first placement of the slice buffer at the straight midpoint put
``fl_data[218]``'s buffer 93 um from the pin, so the L was added.

2. ECO
======

From the stage's log and ``eco_summary.txt``::

    upsizing             10 drivers, among them u_flag_merge._5_ INVx1 -> INVx2 (fl_ready[1]),
                         place9186 BUFx2 -> BUFx6f (237.7 ps in the estimate), u_bist.fail[6]_reg,
                         u_spine._286_, ._302_, ._310_ and two cfg_rdata_row registers
    wire-bound           u_flag_merge._1158_, ._940_ moved halfway as in R34; u_flag_merge._4250_
                         (316.6 ps) was named by its hierarchical net name, which the move did not
                         find, and stayed
    slice buffers        fl_data[218] at (303.6, 171.3) um, about 62 um from the pin and 62 um from
                         the load; fl_valid[4] at (336.9, 85.7) um
    row trim             as in R34 (rows 0, 2, 3 to BUFx4, BUFx4, BUFx2; leaves taken back)
    hold repair          404 buffers, +5.0 ps in the estimate
    cells_new_or_resized 931
    nets_rerouted        1912
    drc_violations       2 after 30 rounds (both against the ECO's own M6 strips)

Final stage timing: setup -8.8 ps at SS (TNS -11.2 ps), hold -3.0 ps at FF.

3. Sign-off (partial)
=====================

::

    electrical   FAIL only on its pending row: "nothing fails under the pending row
                 milvus_nav:electrical: remove the row" -- no slew, load or fanout miss
    slack        OPEN  setup -8.8 ps at SS on 3 endpoints (TNS -11.2 ps),
                       u_flag_merge.read_ptr[13]_reg/QN to u_flag_merge.flag_data[75]_reg/D,
                       launched 98.9 ps after its capture clock;
                       hold -3.0 ps at FF on the scan stitch of R34
    clocks       OPEN  56 of 5,101 pins over 60 ps at TT, 133.8 ps (no clock change)
    routing, lvs, power, parasitics, corners   PASS
    ir           PASS  1.60% VDD, 1.56% VSS
    levels       PASS

``SIGNOFF FAIL milvus_nav (not signed off): 7 passed; failed: electrical;
open: slack, clocks`` (the rest not run).

Own checks: ``check-skew`` fails only on the slice clock pins at FF
(21.6 ps; 7.9 ps at SS; whole chip 81.2 ps at SS and 86.8 ps at FF, pass).
``check-flat-sta`` ran its func sessions only, since make stopped at the
skew check's failure: setup -8.8 ps at SS, hold -5.9 ps at FF (TNS
-286.4 ps), the same slice-launched path as in R34.

4. Early derate on the slices (probe, not used)
===============================================

The flat hold misses come from the slice view's single clock-to-output arc
a corner. The ECO was to see the slices' cell delays 3% earlier during its
hold repair (``set_timing_derate -early -cell_delay 0.97`` on the eight
slice instances). On R32's extracted route a probe read the path from
``u_slice3/clk`` to ``u_spine.cfg_rdata_row[210]_reg/D`` at FF: the slice's
arc was 206.3 ps without a derate, 210.6 ps with ``-early 0.97``, 223.7 ps
with ``-early 1.03``, and 217.2 ps with the instance derate set back to
1.0 and a further derate set (a late one on the instances, or an early one
on the slice's Liberty cell). The installed OpenSTA lengthens this arc
under each of these settings, so the derate was taken out of the ECO.

5. Reading
==========

- The three slew changes close ``electrical`` (R34: 3 pins at SS).
- Setup moved from -3.9 to -8.8 ps on a different path of the flag
  merge's read side, whose launching register is clocked about 99 ps after
  its capturing one. The ECO estimated both at its +5 ps margin; the
  difference is the reroute's, and was not traced further.
- The ECO's changes are merged. The next ``make signoff`` runs them on a
  new route (R37's tree stage change).

The layout picture is ``runs/img/milvus_nav_final_r36.png``.
