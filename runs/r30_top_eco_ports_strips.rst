==========================================================
R30  Top ECO with port buffers, a moved driver and M6 strips
==========================================================

1. Run
======

R30 is R27's route with the ECO run again, from branch ``r30`` (commits
``b20095a`` and ``f76256c``, merged with this record). As for R29, the ECO
ran with 8 threads in a checkout and build folder of its own, from 14:02 to
16:02, then the final stage, GDS and views with the make recipes'
commands. ``signoff run --record`` (6 jobs) and ``make signoff-own``
followed in the same checkout from 16:04. The slice is R19's layout. A
slice build ran beside the ECO with 6 threads.

2. Causes and changes
=====================

2.1 Port buffers
----------------

Placement buffers every input port, but ten ports met logic directly in
R29. The stitch wires ``scan_in[16]`` to ``scan_in[23]`` to their chains'
first flops after placement, and it ties the flops nearest ``scan_en``'s
port (11 ``SE`` pins beside the two slew buffers of its tree) and the test
logic of ``u_apb`` nearest ``test_mode``'s port (15 pins beside the wire
buffer of its tree) to the port nets themselves. The ECO now gives each such
port a buffer at the port (BUFx4 for the scan inputs, BUFx12f for
``scan_en`` and ``test_mode``) that takes over every load. The cells are
made in the database after the last repair, since the resizer stops with
EST-0104 on cells that it did not make, and are legalized with the ECO's
other new cells.

2.2 Wire-bound driver
---------------------

``net8757`` ran 125 um from ``place8758`` (BUFx3), which placement had put
in the spine at (313.4, 226.5) um beside its own driver
``u_flag_merge._561_``, down the spine and along the middle channel to
three flag-merge entry registers at (382 to 384, 171) um: 636 ps at the
loads at SS, and no cell of the family brought it under the target. A
driver that the upsizing leaves wire-bound is now moved halfway along an L
from its place to its loads' centre, taking the bend whose midpoint is off
the slices, so that its input and output nets share the wire.
``place8758`` went to (321.3, 171.6) um in the middle channel.

2.3 M6 strips at the slices' open zones
---------------------------------------

The slice's abstract blocks M6 but over its inner 20 um, where the top
reaches M7. Against that wide blockage the kit asks for 72 nm of M6
spacing (the spacing table's second row), and the router left two kinds of
marker at the zones' outer edges that its rounds did not clear: an M6
spacing of ``net8120`` 47 nm from ``u_slice2``'s blockage, and the gated
clock net of ``u_flag_merge.g_slice[6].g_entry[2]``, whose M6 jog between
two M7 tracks crossed ``u_slice6``'s zone edge onto a VDD rail (three
markers and one LVS short, in R26, R27 and R29). The ECO now lines each
zone's edge with a 40 nm M6 obstruction while the router runs, as it does
the first M3 track at the slices' inner edges, and nets with M6 wires
within 150 nm of it lose them (9 nets in R30). The strips are removed
before the database is written.

The first attempt put the strips at the end of the abstract's widest M6
rectangle, a thin one that runs to the slice's inner edge, which walled
the spine off from the zones on M6: 711 nets lost their wires and round 0
counted 13,040 violations (R29: 1,922). It was stopped in round 2, and
the strips now stand at the end of the largest M6 obstruction.

2.4 Router rounds
-----------------

R29's router went from 21 to 10 violations in round 19 and ended at 10
after round 20, so the ECO's rounds stop at 30.

3. Results
==========

The ECO changed 702 cells and rerouted 1,393 nets. Its log lines::

    ECO: 10 port buffers
    ECO: place8758                                moved from (313.4, 226.5) to (321.3, 171.6) um
    ECO: 8 edge strips on M3, 65 nets with wires beside them
    ECO: the slices' M6 obstruction reaches 274.732 um from the outer edge
    ECO: 8 M6 strips at the slices' open zones, 9 nets with M6 wires beside them
    ECO: 554 M5 strap-pair gaps closed, 0 nets with M5 wires in them

The router went 2,089, 643, 505, 255, 216, 186, 180, 180, 166, 146, 130,
104, 92, 86, 84, 79, 79, 303, 30, 14, 13, 12, 12, 10, 10, 10, 2, 2, 2 and
2 violations in its 30 rounds (1 h 54 min). Rounds 13 to 16 took 12 to
16 min each, mostly on one thread. The two that were left are M6 spacings to the
strips themselves (``net8120`` 71 nm and a gated clock net of flag merge
slice 6 33 nm from a strip), which stand 111 and 73 nm from the slices'
blockage once the strips are gone. Sign-off's routing check finds no
violation.

The table compares R30 with R29. Sign-off figures are ``signoff run``'s,
flat figures the own checks'.

==============================  ======================  ======================
Figure                          R29                     R30
==============================  ======================  ======================
routing, router violations      10                      0 (sign-off), 2 (router)
lvs, shorts                     3                       0
drc, judged markers             0                       0
slack, setup at SS              -17.1 ps, 4 endpoints   -13.3 ps, 2 endpoints
slack, hold SS / FF             +4.0 / +2.9 ps          +4.0 / +3.3 ps
electrical, slew pins           3, 636.2 ps             0 (worst 318.7 ps)
electrical, ports unbuffered    10 inputs               2 outputs
clocks, pins over 60 ps         49, worst 90.1 ps       49, worst 91.2 ps
whole chip skew, SS / FF        86.3 / 75.7 ps          86.9 / 75.5 ps
slice clock pins, SS / FF       11.9 / 15.0 ps          12.0 / 15.2 ps
flat hold WNS at SS / FF        -13.6 / -9.5 ps         -13.1 / -9.2 ps
top hold buffers                4.66%                   4.65%
power                           265.4 mW                265.4 mW
==============================  ======================  ======================

``signoff run --record`` gave SIGNOFF FAIL with 23 checks passed::

    SIGNOFF FAIL milvus_nav (not signed off): 23 passed; failed: routing,
    lvs; open: slack, clocks, electrical, levels

``routing`` and ``lvs`` fail only on their pending rows, which find nothing
left to excuse and are removed with this record::

    routing rules pass 0 violations
    routing shorts pass 0 shorts
    lvs shorts pass 0 shorts
    lvs opens pass 0 of 21090 nets open

With those rows removed and the others rewritten, ``signoff run --only
routing,lvs,electrical,slack,clocks`` on the same build passed ``routing``
and ``lvs`` and kept the other three open under their rows::

    SIGNOFF PARTIAL milvus_nav (not signed off): 2 passed; open: slack,
    clocks, electrical

The setup misses are the flag merge's read path of R27 and R29, now
``read_ptr[13]`` to ``flag_data[87]`` (-13.3 ps, TNS -17.3 ps). On R29's
worst path ``read_ptr`` is clocked at 600.4 ps and ``flag_data`` at
492.2 ps at SS. The launch branch passes ``clkbuf_2_2_0_clk_regs``, whose
net carries 57.3 fF over about 212 x 47 um, so its leaf buffer sees 190 ps
of slew and 61.9 ps of wire.

``electrical`` now finds two output ports, ``scan_out[21]`` and
``scan_out[23]``, whose chains end on flops that drive other logic as well
(``u_fx.fx_rate[7]_reg``, ``u_bist.fail[30]_reg``). They were wired the
same way in R29, whose report named only the ten inputs. The ECO's port
buffer step now takes every signal port that meets anything but a single
buffer, outputs included (commit ``9be2850``). On R29's ECO database it
picks the ten inputs and these two outputs and wires them as intended, but
no full ECO has run with it.

The 49 clock pins over 60 ps at TT lie on nine tree nets, among them the
wire buffers that the tree builder put on long nets of the channels
(``net9622``, ``net9624``, ``net9626``, ``net9630``, BUFx16f and BUFx24
with 9 to 14 sinks). On R29's route with the typical view loaded, a
stronger driver brought one pin of one net under the limit and left the
rest over it (``net9624`` is BUFx24 already, at 90.1 ps), so these nets
must be split rather than resized.

The own checks other than the simulations gave: check-skew passes,
check-physical passes with the top's hold buffers at 4.65% of its cell
area (2,033 buffers), check-chains passes with the port buffers in place,
and check-flat-sta fails with setup -13.3 ps and hold -13.1 ps at SS and
-9.2 ps at FF on paths that the slices launch into the top, as in R29.

scan-sim-final, reset-sim-final and bist-sim-final pass on R30's final
netlists: every chain of both levels shifts (24 channels in 3,418 cycles),
no control output is unknown in 1,451 ns after reset, and March C- passes
on all 72 macros, done 2,773 clk cycles after start.

4. Not run
==========

No full ECO has run with the output port buffers, so the two scan output
ports stay open in ``electrical``.
