==========================================
R10  Top routability and clock tree, trial
==========================================

1. Run
======

The top was taken from the stitched placement through global route, the
clock trees and detailed routing by its stage scripts (``flow/milvus_nav/``,
commit ``896bc67``), run directly at 8 threads in a trial folder. The slice
views were run-time copies of the placement-stage views of R5 with two
changes that the routed slice will give: M6 open over the inner 20 um of the
abstract, and the ``clk`` pin capacitance of the slice's clock root buffer
(2.27 fF at SS) in place of the whole ideal clock net (2,325 fF). The slice
insertion in these views is zero. Nothing of this run is a sign-off figure.

.. image:: img/milvus_nav_place_r10.png

2. Cause and fix of the overflow
================================

Along the spine, 750 to 1,200 nets cross each horizontal cut in rows 1 and
2, and 466 to 601 of them have a pin in that row's section of the spine. The
10 um spine offers about 460 vertical tracks on M3, M5 and M7 after the
router's derate and about 600 without. The only other vertical resource is
M7 over the slices' inner ends, and no horizontal layer reached it there,
since the abstract blocked M1 to M6 over the whole slice and M8 carries power
only. The router jogged across the blocked M6 inside the slices (the 4,078 M6
overflow of R6), and reserved 5 of M7's 9 tracks a grid cell wherever M6 was
blocked. Scan stitching adds about 75 nets a cut, and the stitched database
of R6 overflowed by 18,776.

Three changes brought global route to zero:

1. The slice keeps M6 free over its inner 20 um but for its own straps and
   pin stubs, and its abstract says so (slice flow, commit ``b29f749``).
2. The slice array moves two sites (0.108 um) west. Flush with the margin,
   the west column's pin centres fell 12 nm past a line of the router's
   0.57 um grid, which tripled the overflow. The die is 617.7 um wide and the
   west margin 9.88 um; the spine and the other channels are unchanged.
3. Global-route adjustments of 0.25 on M2, 0.10 on M3 and M4 and none on M5
   to M7, with 30 rip-up rounds.

==================================================  ======  ==========
Global route (stitched database unless noted)       Rounds  Overflow
==================================================  ======  ==========
R6 placement estimate, before stitching             3       10,202
R6, stitched, old settings                          3       18,776
old settings, adjustment 0.10                       8       9,619
M6 open over the inner 15 um, adjustment 0.10       15      1,918
and the two-site shift                              3       823
and the final adjustments                           3       230
20 um opening, shift, final adjustments             20      0
placed and stitched again, final settings           30      0
the same with the current abstract                  3       4,509
after the clock tree, hold margin 10 ps             30      327
after the clock tree, hold margin 0                 11      0
==================================================  ======  ==========

3. Clock tree
=============

``clk`` enters at the bottom of the spine and feeds an equal-length tree in
the spine: root at the taps' mid-height, two branches, four row taps and one
leaf a slice. The slices' clock pins arrive within 0.2 ps of each other
(414.5 to 414.9 ps at SS), against the 20 ps limit, and six delay buffers
ahead of the slice root put them level with the mean of the top's own
registers (412.7 ps). The top's own registers have a tree of their own from
the tree builder, which again put the 40 clock gates on a separate tree:
their latencies run from 351 to 546 ps at SS.

After the tree the worst setup slack is -11.2 ps at SS (TNS -29.8 ps) and
the worst hold slack -6.8 ps at FF. Hold repair with a margin of 0 took 4,190
buffers for 1,553 endpoints, far over the 8% area budget; 865 of the
violations are scan inputs where the top's chains pass between gated and
ungated registers. With a 10 ps margin it took 7,191 buffers and global route
overflowed by 327, so the margin is 0 for now. Detailed routing went from
11,557 violations to 27 in four rounds (16, 20 and 9 minutes for the first
three) and ended with the trial, 70% through its fifth round at 27
violations, so there is no routed top.

The step that delays early gated branches in the slice (R8) was then added
to the top's tree and run once on the same trial views: 49 buffers in four
rounds behind the gates, against an ungated median of 457.7 ps at SS. Hold
repair then took 3,915 buffers instead of 4,190, setup was +5.6 ps at SS and
hold -6.8 ps at FF (TNS -67.5 ps), and the slice pins stayed within 0.2 ps.
The register tree is still deep (up to 525 ps at SS), because the top's
registers lie spread along the thin channels.

4. What is still open
=====================

- The top has not been run on views of a slice routed with the M6 keep-out.
  That slice is being routed at the end of this pass.
- The top's register tree is up to 525 ps deep at SS and its hold buffers
  exceed the budget, mostly on scan inputs. The top's chains may need
  stitching by clock arrival.
- The slice's clock pin capacitance in the views must come from the routed
  slice; fill, final views and GDS of the top have not run.
- The ``scan_in`` path into the APB's scan flops, bounded by a
  ``set_max_delay`` against the registers' mean, has +85 ps here and will
  tighten once the views carry the slice's real insertion.
