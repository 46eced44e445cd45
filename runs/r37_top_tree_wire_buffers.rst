==================================================================
R37  top tree stage: the builder's wire buffers move with the tree
==================================================================

1. Run
======

R35 showed that the clock-pin slew misses cannot be mended after the route
without moving the trees' upper buffers. Their cause lies in the tree
stage: the tree builder's net repair (``-repair_clock_nets``) puts wire
buffers (``wire*``) on long leaf nets, and the stage's move of the builder's
buffers to the centroid of their loads took only the builder's own
``clkbuf_*`` cells. A leaf buffer whose only load was a wire buffer stayed
with it, 50 to 70 um from its registers (R32, record section 4).

The change (commit ``172df6e``, branch ``s36``, merged): a wire buffer whose
input net is a clock net counts as a tree buffer in that move, so the wire
buffers move to their registers first and the leaf buffers above them follow.

It ran on R32's placement (``3_scan.odb``) in a checkout of its own, with 8
threads, on 2026-12-28 from 05:06: the tree stage (1.5 min), then the route
stage up to its detailed route, where a wrapper read the register clock
pins' slews on the global route's parasitics and stopped the run. The same
route stage ran beside it on R32's own tree stage output (``4_cts.odb`` of
the main build) as the baseline. Neither went on to a detailed route.

2. Results
==========

Tree stage (``4_cts.log``): 368 of 523 tree buffers moved, 11 of them the
builder's wire buffers. Register clock pins over 60 ps at TT on the
placement estimate (a probe, ``estimate_parasitics -placement``, typical
views)::

    R32's tree stage    59 of 5,109 pins over 60 ps, worst 166.0 ps (u_flag_merge.entry[1855]_reg/CLK)
    R37                  8 of 5,109 pins over 60 ps, worst 73.8 ps (u_spine.cfg_rdata_row[28]_reg/CLK)

The placement estimate reproduces the sign-off count on R32's route (59
pins over 60 ps at TT, R32's record).

Tree stage timing (``cts_timing.txt``)::

    R32's tree stage    setup +10.8 ps SS, hold -1.6 ps FF (TNS -9.5 ps), 1,215 hold buffers (as logged)
    R37                 setup +10.2 ps SS, hold -1.4 ps FF (TNS -7.7 ps), 1,323 hold buffers (as logged)

Route stage on the global route, after its repair and balance
(``route_global_balanced.txt``; register clock-pin slew, worse corner)::

                        setup SS   hold SS   hold FF   hold TNS   pins > 60 ps  pins > 80 ps  worst     overflow
    R32's tree stage    +2.3       -24.0     -35.6     -2,409.8   87            23            128.0 ps  1,526
    R37                 +14.4      -10.6     -18.0     -587.7     25            0             72.7 ps   1,544

The baseline's timing equals R32's route stage (its record, section 2).

3. Reading
==========

- The wire buffers' move takes most of the clock-pin slew misses away
  where they are made. The remaining pins over 60 ps lie on leaf nets that
  reach two groups of registers (``u_spine.cfg_rdata_row``), which this
  change does not split.
- The route stage's global-route timing is better on setup and hold.
- Not run: the detailed route, the ECO and sign-off on this tree. The
  change is merged so that ``make signoff`` rebuilds the top from its tree
  stage.

No layout picture: the run stopped before the detailed route.
