======================================================================
R17  Top routed on the routed slice's views, signed off the first time
======================================================================

1. Run
======

``make THREADS=8 gds-milvus_nav`` from the top's floorplan, against the
routed R16 slice's views (``build/nav_slice/views``, now the default), then
``make views-milvus_nav`` (3 threads), ``signoff run signoff/milvus_nav.toml
-j 8 --record`` (signoff 1.6d), ``make checks`` and ``make final-sims``. The
commits are ``af9cc7f`` (chain reorder, views), ``8b8f3c2`` (80 um leaf
clusters) and ``81af58b`` (net renames in the final stage); the final stage
and GDS ran again after ``7228db4`` (supply pins), as section 5 says.

2. Clock tree and scan
======================

The first pass of the clock tree on the R16 views missed setup by 56.5 ps at
SS after repair: with 40 um leaf clusters the builder hung leaves of the east
row channel under a branch in the west channel, 250 um away, and
``repair_clock_nets`` buffered those wires, so 14 leaves came out 80 to
120 ps after the register mean. Three variants ran from the same stitched
database, each in a folder of its own:

========================================  ============  ============  ============
Tree                                      setup (SS)    hold (FF)     hold buffers
========================================  ============  ============  ============
40 um clusters (setup)                    -56.5 ps      -1.8 ps       2,205
40 um, without ``repair_clock_nets``      -65.3 ps      -1.7 ps       3,915
40 um, ``-distance_between_buffers 100``  -87.0 ps      -2.0 ps       2,743
80 um clusters (kept)                     +6.8 ps       -1.0 ps       1,985
========================================  ============  ============  ============

``-obstruction_aware`` gave the first row exactly, so it is the default.
With 80 um clusters: slice clock pins within 0.5 ps of each other, slice
latency 541.4 ps against the register mean of 529.5 ps (two delay buffers
at the register tree's head), 1,985 hold buffers, 4.33% of the top's cell
area (``check-physical`` on the final database; R15: 8.84%).

The top's chains were reordered by clock leaf after the tree
(``flow/scan/reorder.tcl``, 5 um per hop between leaves): of 4,964 hops,
3,210 joined two leaves before and 1,053 after.

3. Route
========

=======================================  ===========================================
Figure                                   Value
=======================================  ===========================================
global route overflow (15 rounds kept)   1,430 (M7 793, M6 579, M5 22, M3 20, M4 16)
timing on the global route               setup -51.7 ps at SS, hold -60.4 ps at FF
                                         (TNS -7,490.9 ps), mostly at the slices'
                                         configuration inputs
detailed route, violations by round      11,926, 2,628, 2,297, 649, 492, ..., 53
                                         (12), 20, 18, 10, 9, 8, 7 (22 to 30),
                                         5 (31 to 40)
detailed route time, peak memory         81 min, 17.0 GB (8 threads)
wire                                     395,080 um (M7 112,187 um), 275,614 vias
violations left                          5 in the spine at (309.3, 163 to 164.5)
                                         um: 4 spacing on M2 and M3, 1 short of
                                         VDD to net8100 on M3
=======================================  ===========================================

M6 overflow rose from 66 (R15, tree-stage views) to 579: the routed slice's
abstract carries its M6 wire ends in the last 0.33 um of the inner edge and
a few M6 wires along the slice's bottom edge, outside the keep-out, which
ends at the core. After the router wrote ``5_route.odb``, the stage stopped
in its report section with STA-0341 (incomplete command at end of file);
the route script had been edited and restored in the checkout while the
stage ran, which is the likely cause but was not proved. The report section
ran again on the saved database (0 antenna violations, 0 unrouted nets).

4. Final stage
==============

The first final stage left the slice tree's nets unannotated: they carried
their buffer's name, and the SPEF's NET:INDEX nodes read as that buffer's
pins (STA-1652). The stage now renames them (``81af58b``). On extracted
parasitics, one session for both corners: setup -61.9 ps at SS on the
clock-gate enables of ``u_fx`` (16 gates), hold -40.0 ps at FF on scan SI
pins, slew up to 538 ps on ``u_flag_merge`` nets.

.. image:: img/milvus_nav_final_r17.png

5. Sign-off
===========

``signoff run`` ran three times on this layout; the verdicts below are the
third's (``SIGNOFF FAIL``: 19 passed, 10 failed), written to
``runs/signoff.csv``.

- The first run failed grid on 34 supply pins on no net: the tree stage's
  do-not-touch cells, which global_connect skipped. The final stage now
  releases them first and stops on any unconnected supply pin
  (``7228db4``). It also failed structure on 55 reserved input bits and
  crossings on ``scan_in[0..15]`` into ``u_slice0``; both are listed in the
  configuration now with their reasons. Its routing check counted 10,302
  Min_Area markers on M2 alone and the deck 16,154 V1 enclosure markers,
  with the note that no wire had a patch: the final stage extracted
  parasitics before it wrote the database and the DEF, which drops the
  router's patches. It now writes them first.
- A second run with ``--only`` on the changed checks (its own ``--out``)
  passed structure, crossings and grid and showed that ``[[inserted]]``
  ports takes top ports only, so the slices' scan inputs cannot be listed
  there; that entry was taken back.
- The third run, on the final stage and GDS made again after both fixes:

==============  ========  ==================================================================
Check           Verdict   Items and figures
==============  ========  ==================================================================
18 others       PASS      lock, size, placement, structure, design, grid, bench (17 of 17),
                          parasitics, corners, crossings, macros, coverage, gatesim,
                          exceptions, sdc, mutants, goals, and power below
power           PASS      265.4 mW in the peak window, each slice at its own run's 32.23 mW
slack           FAIL      setup -61.9 ps at SS (24 endpoints, u_fx clock-gate enables);
                          hold -40.0 ps at FF (615 endpoints, scan SI pins)
electrical      FAIL      13 to 49 pins over 320 ps of slew, worst 538.1 ps at SS
clocks          FAIL      clock-pin slew 223.6 ps at TT, 402 of 5,101 pins over 60 ps;
                          port registers up to 54.9 ps from the mean (limit 51.2 ps)
constrained     FAIL      scan_in[16..23] into the first pclk SI of each top chain: clk to
                          pclk without a bound
routing         FAIL      the router's 5 violations (4 spacing, 1 short); nothing else
lvs             FAIL      1 short, VDD to net8100 (the router's); gds/wires passes now
ir              FAIL      15.9% on VDD, 11.9% on VSS from the bumps (limit 1.9%)
equiv           FAIL      128 slice scan_in pins differ from the synthesized netlist
rtl             FAIL      182 of 5,057 registers not matched to the RTL; the same 128 pins
drc             PASS      0 judged markers on 422 of 2,108 windows (278,470 in the 19
                          rules that stock blocks break too)
levels          FAIL      the slice is not signed off (R16)
==============  ========  ==================================================================

The rows are in ``signoff/pending`` with their figures.

6. Own checks and simulations
=============================

``make checks`` ran on the first final stage's netlist and SPEF, and again
on the third's (section 5); the figures are the third's:

====================  ======  ============================================================
Check                 Result  Figures
====================  ======  ============================================================
check-flat-sta        FAIL    setup -61.9 ps (TNS -814.1) at SS in func, capture, mbist,
                              tap; hold -35.0 ps at SS, -40.0 ps at FF (TNS -12,158.4);
                              shift: hold -26.4 ps at FF; every net annotated
check-skew            FAIL    whole chip 140.6 ps at SS, 103.9 ps at FF (limit 100);
                              each slice 41.1 / 45.5 ps (limit 80); slice clock pins
                              9.2 / 8.1 ps (limit 20)
check-physical        PASS    top hold buffers 4.33% of 3,339.7 um2 (1,985); slice
                              3.28% (3,890); SLVT 0% at both levels; 8 slices
check-chains          PASS    24 channels traced against scan_chains_cts.rpt
====================  ======  ============================================================

``make final-sims`` ran on the first final stage's netlist. The later final
stages changed supply connections and the order of writing, not the gates:
sign-off's exports of the second and third are equal, while the first's was
not kept for a comparison. Results: scan shift PASS (24 channels,
3,418 cycles), reset PASS (1,451 ns, no control output unknown), BIST PASS
(March C- on all 72 macros through the TAP, done 2,773 clk cycles after
start, 5.55 us simulated).

7. Open after this run
======================

Listed in ``signoff/pending`` with their figures.

- Top timing after routing: the global route's parasitics show what the
  placement estimate after the tree did not. A repair on the global route,
  tried on this run's tree database in a folder of its own, reached setup
  +0.3 ps and hold -38.5 ps (TNS -1,575 ps) with 10 resized cells and 2 hold
  buffers; its hold repair stopped short (RSZ-0066). Not committed.
- The 5 router violations, and the routing check's corner-spacing markers.
- Chip-wide skew over 100 ps.
- IR drop from the bumps: the worst VDD node drops 15.9%, about 100 nodes
  more than 13%, and half of all 137,250 nodes more than 1.49%, so there are
  local hot spots (the worst at clock buffers in the west row channels) on
  top of a general level near the 1.9% limit. Not yet examined further.
