====================================================================
R35  top clock-leaf stage between route and ECO (trial, not merged)
====================================================================

1. Run
======

R33 showed that moving the flag merge's clock leaf drivers back to their
registers and splitting far groups clears the clock-pin slew misses, but
made after the ECO's timing repair it left hold misses that the repair
never saw. R35 puts the step into a stage of its own between the route and
the ECO, with a detailed route and an extraction of its own, so that the
ECO reads the new clock (branch ``s34``, commit ``455769b``, in a checkout
of its own; script ``flow/milvus_nav/clock_eco.tcl`` there). Both attempts
ran on R32's routed database (the route that R34's ECO also read), with 8
threads, beside R34's ECO and sign-off.

The stage reads the typical corner alone, since the clock-pin limit is
judged at TT. Each clock net with a register or clock-gate pin over 50 ps
on the extracted route has its loads split at the widest gap into groups
no wider than 40 um; the driver moves to its largest group's centroid if
that is more than 20 um away, and every other group gets a copy of the
driver fed from the driver's input net. A parent buffer whose loads are all
clock buffers then follows them to their centroid. The moved and new cells
are legalized, their nets lose their wires, and the global and detailed
routers route them again.

2. Attempt 1: parents one level up
==================================

Stage report (``clock_eco.txt``), 02:00 to 03:11::

    before   register clock pins 5,109, over 60 ps at TT 53, worst 133.7 ps
    work     13 nets, 10 drivers moved, 7 copies, 9 parents moved; 26 cells placed anew, 36 nets rerouted
    route    13 rounds (66 min), 13 violations left
    after    register clock pins 5,109, over 60 ps at TT 6, worst 69.2 ps

The ECO that read it (03:12, stopped at 03:19) reported on its extracted
parasitics hold -105.6 ps on ``u_flag_merge.entry[1852]_reg/SI`` and setup
-38.3 ps (R34's ECO on R32's route: hold -36.0 ps, setup -31.4 ps). A probe
on the stage's database and SPEF at TT traced the hold path's capture clock:
the stage had moved ``wire9547``'s parent ``clkbuf_3_7__f`` of slice 6's
second gated flag-merge tree from (390.5, 170.6) to (327.3, 171.2) um, but
not its own parent ``clkbuf_2_3_0``, which stayed at the old place, so that
``clkbuf_3_7__f`` took 173.9 ps at TT behind a 44.8 fF net. The stage's
second level had skipped every parent moved by the first, a fault of the
script.

3. Attempt 2: parents up to four levels
=======================================

Stage report, 03:20 to 04:21::

    work     13 nets, 10 drivers moved, 7 copies, 19 parents moved (up to the clock gates'
             delay buffers); 36 cells placed anew, 46 nets rerouted
    route    7 rounds, 22 violations left
    after    register clock pins 5,109, over 60 ps at TT 6, worst 69.2 ps

The ECO that read it (04:21) reported on its extracted parasitics setup
-1,268.2 ps and hold -1,494.7 ps at SS, with 613 setup endpoints, and its
setup repair stopped with a segmentation fault in the resizer's
buffer-removal move. A probe at TT on the stage's result: slice 6's second
gated tree reached its registers at 1,779.0 ps. Its delay buffer
``clkdly_..._icg_1``, moved from (367.3, 247.3) to (312.7, 204.2) um into
the spine, was fed over a net extracted at 130.2 fF for a 98 um
Manhattan distance, and took 968.4 ps; ``clkbuf_2_2_0`` of the same tree
took 437.2 ps. The route of that net was not read.

4. Reading
==========

- The stage meets its own aim at the clock pins: 53 register pins over
  60 ps at TT before, 6 after, in both attempts.
- Moving whole subtrees toward their registers puts the tree's upper
  buffers into the spine, where the rerouted nets came out far longer than
  their distance, and the tree's latencies moved by up to 1.4 ns. The
  balance that the route stage made is lost with them.
- The stage is not merged and not in the flow. The clock-pin misses stay
  open (R34: 56 pins). A next attempt would move only the leaf drivers and
  keep their parents in place, or better fix the tree stage so that the
  tree builder's wire buffers move with their leaf buffers before the
  route.

No layout picture: neither attempt reached a final stage.
