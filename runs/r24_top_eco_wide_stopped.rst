=====================================================================
R24  Top ECO with double-width wire-bound nets (stopped)
=====================================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` at commit ``ce751ce`` on the
checkout with the build folder of R22, from 20:34. Only the ECO script had
changed, so the top restarted from its ECO stage on R21's routed database,
and the slice was signed off beside it (``SIGNOFF OPEN``, 24 passed, the
figures of R19). The run was stopped at 21:18 in round 5 of the ECO's
detailed route. No figure of the top beyond that point exists.

2. Change
=========

A net that the ECO's upsizing could not bring under the slew target with
its driver family's strongest cell was given a non-default rule of twice
the minimum width on M2 to M7 (36, 36, 48, 48, 64 and 64 nm) and routed
again. Four nets were widened: ``net8713``, ``net8917``, ``net9205`` and
``net9183``.

3. Result and cause
===================

The detailed route counted far more violations than R22's on the same
start, and a new kind, Rect Only, dominated them:

==========  ==========================  ==========================
Round       R22 (no rule)               R24 (double width)
==========  ==========================  ==========================
0           1,992                       4,651 (Rect Only 1,074)
1           607                         2,676
2           500                         2,303
3           189                         1,554
4           153                         1,243 (Rect Only 361)
==========  ==========================  ==========================

The technology LEF gives each routing layer a width table: M2 and M3 allow
18 nm or 90 nm and wider, M4 and M5 24 or 120 nm, M6 and M7 32 or 160 nm.
Twice the minimum width is therefore illegal on every layer, and a wide
wire meeting a via of minimum size leaves a shape that is not a rectangle.
The rule was taken out again (``901a6ab``). The next legal width is five
times the minimum, which the spine's channels cannot hold for nets of 100
to 190 um.

4. Open
=======

R22 stays the top's latest sign-off. Its setup miss of -6.7 ps and the six
slew pins on the three wire-bound nets remain, and need another fix than a
wider wire (a layer range on the upper metals for those nets, or a driver
nearer the far loads).
