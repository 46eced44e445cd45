=====================================
R11  Slice sign-off, first full run
=====================================

1. Run
======

``signoff run signoff/nav_slice.toml -j 6`` (signoff 1.6d) ran on the routed
slice of R9 (``6_final.odb`` and ``6_final.gds``, commit ``b29f749`` for the
configuration, before ``test_mode`` was listed) in 24 minutes, beside other
runs. The verdict was ``SIGNOFF FAIL``: 20 checks passed, 8 failed, and 6 had
nothing to judge.

2. Verdicts
===========

The checks and their verdicts are given below.

==============  ========  ==================================================================
Check           Verdict   Items and figures
==============  ========  ==================================================================
lock            PASS      2 of 2
size            PASS      61,648 cells synthesized, 57,717 logic cells
structure       FAIL      ``test_mode`` unread in the slice, now listed under ``[[allow]]``
design          PASS      14 of 14
placement       PASS      4 of 4, utilization 55.1%
crossings       PASS      6 of 6
equiv           PASS      6 of 6, with ``scan_en`` held at 0
rtl             PASS      7 of 7; 3 of 20,022 points rest on 20,000 random cycles
grid            PASS      7 of 7
coverage        PASS      3 of 3
bench           PASS      15 of 15 (tested where it stands)
gatesim         PASS      24 of 24
mutants         PASS      2 of 2
parasitics      PASS      3 of 3
corners         PASS      17 of 17
clocks          PASS      20 of 20; skew 61.0 ps, port-register skew 38.3 ps, clock slew 46.4 ps
sdc             PASS      38 of 38
constrained     PASS      33 of 33
exceptions      PASS      3 of 3
macros          PASS      15 of 15
power           PASS      73.5 mW in the workload's peak window (7,377 to 15,580 ns)
slack           FAIL      setup -72.7 ps (func, SS) and -1,012.6 ps (capture, SS); hold -14.1 ps (FF)
electrical      FAIL      791 pins over 320 ps of slew at SS, one driver at 134 fF
routing         FAIL      7,069 corner-spacing markers, a few dozen others
drc             FAIL      15,190 markers in 5 rules that stock blocks keep, 6 wires missing
lvs             FAIL      6 M2 wires of the database missing from the GDS
ir              FAIL      1.25% on VDD and on VSS, against 0.5%
record          ERROR     ``runs/signoff.csv`` has no row for the slice
==============  ========  ==================================================================

3. Causes
=========

The ECO stage of R9 saved the database after ``extract_parasitics``, which
drops the router's patches, so the router's own checker, run afresh by
sign-off, found the corner-spacing and end-of-line markers that the patches
had covered, and the deck found the same places as M3.S.6 and V1.M2.EN.2.
The flow now extracts in a session of its own and writes the DEF first.

The BIST select (``bist_busy``) and the test enables are constant in the
functional mode, which the flow repairs in, so their nets were never
buffered. In the capture mode the BIST select switches, reaches the collars
with 2.4 ns of slew and costs up to 1 ns of setup. The ECO stage now lifts
their case analysis for ``repair_design``.

KLayout joined six M2 path segments with short edges when it read the DEF
(``Joining path ... because of short-edged begin or end segments``), and the
GDS lost them. This is open.

4. Power against the estimate
=============================

The measured power of one slice in the peak window is set against the
estimate below.

============================  ===========  ===========
Item                          Estimate     Measured
============================  ===========  ===========
Macros                        7.5 mW       48.3 mW
Logic (cells and clock)       7.5 mW       25.2 mW
Slice                         15 mW        73.5 mW
============================  ===========  ===========

The macro figure is the kit's placeholder Liberty power plus the
specification's 7.5 mW, since the configuration reads the kit's views
unchanged. The logic takes 3.4 times the estimate, about as the cell count
exceeds the plan's 27,000 (2.3 times) with the clock tree (3.9 mW) and hold
buffers on top. The 1.25% drop is at this power, with the macros' placeholder
power in it.

5. Own simulations of the routed netlist
========================================

The project's gate-level simulations were run with the routed slice's
netlist (``6_final.v``) in all eight slices of the stitched top
(``3_scan.v``), since the top has no routed netlist: ``make scan-sim-final``
(16 slice chains and 24 top channels shift), ``make bist-sim-final`` (March
C- on all 72 macros done 2,773 clk cycles after the start through the TAP,
no macro failing) and ``make reset-sim-final`` (no control output unknown
after reset, 1,451 ns simulated). All three passed. On the same netlists,
``make check-chains`` traced 16 slice chains of 393 and 394 flops, 8 top
chains of 622 and 623 and 16 channels of 3,144 to 3,152 flops, and ``make
check-physical`` gave the routed slice 55.1% utilization, no SLVT cell and
hold buffers at 3.87% of cell area (4,658 buffers).

6. What is still open
=====================

Every failing check is listed in ``signoff/pending`` with its figure. The
top has had no full run, because it has no routed database.
