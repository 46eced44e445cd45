======================================================================
R40  make signoff from synthesis on the quote-word, BIST and TAP RTL
======================================================================

1. Run
======

The build of R38 was lost with the machine, and the RTL had changed at
``f93beea`` in both levels (all 64 bits of a configuration write to a quote
word kept in the slice, the BIST fail bits held through a core reset, and
``tdo_en`` added to the TAP). Both levels were therefore built from
synthesis in the main checkout. The slice ran with ``SLICE_THREADS=14``
first, and ``make signoff SIGNOFF_FLAGS=--record SIDE_JOBS=3`` followed it.

The slice's first ECO, with the setup margin at 3 ps, ended at -1.2 ps.
The margin was then raised to 10 ps (``7871bc3``) and the slice ECO was run
again by make from the same route. The top was stopped at its placement
while that ran, and it was built from its floorplan on the new slice views.
The top's sign-off stopped at ``check-sources-milvus_nav``, because the
slice outline, and with it the die and the bump feed points, had changed.
The committed feed points were written again from the floorplan, and
``make signoff-milvus_nav SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` signed the
top off on the same build.

2. Floorplan
============

The slice's floorplan is sized from its synthesized area, and the 79 more
cells of the new RTL give it one more row.

======================  ======================  ======================
Figure                  R31                     R40
======================  ======================  ======================
slice outline           294.732 x 73.710 um     293.976 x 73.980 um
top die                 619.120 x 337.850 um    617.824 x 338.930 um
slice cells, synthesis  61,548                  61,627
======================  ======================  ======================

3. Slice
========

============================================  ==========  ==========
Figure                                        R31         R40
============================================  ==========  ==========
global route setup at SS, after repair        -9.5 ps     -27.7 ps (TNS -453 ps)
router violations after the route stage       0           0
ECO input (extracted route)                   --          -8.6 ps
ECO estimate, margin 3 ps / 10 ps             --          +3.2 / +3.7 ps
setup after the ECO, margin 3 ps / 10 ps      +3.9 ps     -1.2 / -5.2 ps
hold at FF                                    +5.8 ps     +4.4 ps
IR drop VDD / VSS                             0.33 / 0.35%  0.31 / 0.35%
power                                         32.3 mW     32.9 mW
============================================  ==========  ==========

With the 10 ps margin the repair stopped at +3.7 ps in its own estimate
(``RSZ-0062``), and the endpoint that ended worst had 5.5 ps of slack
before the ECO::

    fail setup/func/SS: -0.005241 ns (at least 0), u_lane0.s7_shares[15]_reg/QN
         to u_lane0.ask_low[25]_reg/D; 2 of 13378 endpoints miss, by 0.008542 ns in all
    fail slew/func/SS: 1 pins over; worst u_lane0.s7_ask[8]_reg/SI 0.3201 ns (at most 0.32)

The repair had swapped the pins of ``u_lane0.g_4180`` (OR4x1), so that
``net6189`` (place6190, fanout 15, 29.9 fF) came to pin A instead of C. The
extracted network of that net still names pin C, so the repair timed the
new pin with no wire. After the reroute the OR4x1 and its wire take
180.3 ps. A clone or a new buffer leaves pins without a network in the same
way. SIGNOFF FAIL, 25 passed; ``slack`` and ``electrical`` failed.

4. Top
======

The route stage left 77 router violations, with setup -13.7 ps and hold
+1.2 ps at SS on the global route (``tck``: -119.7 ps, which is
``tdo``'s budget). The ECO made or resized 822 cells, rerouted 1,612 nets
and ended at 2 router violations. One of them is against its own M6 strip,
and the other is a short of ``fl_data[349]`` to ``u_slice3``'s M6
obstruction, which stays in the database.

Sign-off: SIGNOFF FAIL, 18 passed. Most failures come from one fault of the
ECO's port buffers. For an output port the ECO moved the port onto the
buffer's new net and left the buffer's input on the old net, which kept
the port's name. The netlist writer then gave ``scan_out[22]`` both to the
old net, driven by ``wire10974``, and to an ``assign`` from the buffer's
output. The written netlist has a loop through ``port_buffer_scan_out_22``
and two drivers on ``scan_out[22]``::

    fail loop: 1 combinational loops not listed ... (port_buffer_scan_out_22)
    fail drivers: 1 nets with drivers that can fight ...: scan_out[22]
    fail registers: 2 of 5094 registers' next states differ from the
         synthesised netlist: u_flag_merge.flag_data[92]_reg, u_flag_merge.skid_data[92]_reg

``equiv`` and ``rtl`` fail on those registers, every final gate-level test
fails, and ``power`` and ``ir`` cannot run because the workload fails on
the final netlist. ``scan_out[21]`` and ``scan_out[23]`` had internal nets
of their own names and were written correctly.

=============================  =========================================================
Check                          R40
=============================  =========================================================
routing                        1 short, ``fl_data[349]`` to ``u_slice3`` on M6
slack, setup                   -26.0 ps at SS, ``u_flag_merge.reset_n_reg`` to the
                               clock gate of ``g_slice[6].g_entry[1]``
slack, ``tdo_en`` / ``tdo``    -156.3 ps at SS, -115.0 ps at TT, -91.0 ps at FF
slack, hold                    -5.8 ps at FF on 12 scan stitches in the flag merge
clocks                         8 pins over 60 ps at TT, worst 83.4 ps
                               (``u_bist.fail[66]_reg/CLK``; R34: 56 pins)
electrical                     6 pins at SS, worst ``place8305/A`` 469.7 ps
=============================  =========================================================

The worst slews follow the ECO's moves of wire-bound drivers. ``place8305``
(BUFx5) went from 213.0 to 173.9 um, halfway to its loads, but its own
driver ``place8306`` (BUFx2) stands at 292.4 um, so the input net grew to
118 um. ``place8241`` moved in the same way away from ``u_spine._233_``.

5. Own checks
=============

``check-physical``, ``check-chains`` and ``scan-sim-final`` pass. The SS
sessions of ``check-flat-sta`` and ``check-skew`` stop with "no setup path
is constrained", because the two nets of ``scan_out[22]`` have no
parasitics and time as infinite. The FF session gives setup -91.0 ps
(``tdo_en``) and hold -10.1 ps into flag merge and spine registers.
``reset-sim-final`` was running when the session ended, and
``bist-sim-final`` did not run.

6. Changes that follow
======================

- Slice ECO: the extracted parasitics are read over placement estimates,
  so that a net that the repair changes is timed on an estimate and not
  without wire, and pins are not swapped.
- Slice ECO: slew is repaired 5% under the limit.
- Top ECO: an output port keeps its own net and the buffer drives it.
- Top ECO: the nets of a router violation that is not against a strip are
  routed again before the strips are removed.
- Top ECO: a wire-bound buffer's move starts at its own driver.
