=============================================
R28  Bench: steal phase after the core reset
=============================================

1. Run
======

``make function-milvus_nav function-nav_slice``, ``make mutants-nav_slice
mutants-milvus_nav`` and ``make coverage`` with 4 threads, in a checkout of
``eec7bd1`` before and of ``b72df9f`` after the bench change. No gate-level
simulation or layout check was run for this record.

2. Cause and change
===================

The slice-level survivor of R7 (``rtl/slice/slice_dirty.sv:270``, bit 0 of
the reset value of the steal counter ``u_dirty.tick`` inverted) moves the
one-in-32 stolen read by one cycle. Every core flop is cleared by ``rst_n``
(specification, section 8.2), so with bank 0 saturated the drain reads that
bank at one phase of the 32-cycle frame counted from the ``rst_n`` release.
The ``ordering`` run now checks that phase on the flag of fund 5.2 in its
first saturated round, where only one slice flags and the merge cannot
delay it. The clean bench gives phase 20 with seeds 1 to 7. Against the
mutant the flag comes at phase 19::

    ERROR at 7667.517 ns (cycle 7487): fund 5.2 flagged at phase 19 of the steal frame after reset, expected 20
    BENCH FAIL (1 errors)

No stimulus changed. The figures line of both levels' bench is the same
before and after::

    figures: bench_updates_per_kcycle=1977.3 bench_quotes_per_kcycle=988.6 bench_peak_start_ns=7377 bench_peak_end_ns=15580 bench_cycles=18573 bench_flag_latency_cycles=18

3. Result
=========

The report lines before and after the change are given below. The draw is
R7's at both levels.

==============================  ============================  ============================
Item                            Before                        After
==============================  ============================  ============================
nav_slice mutants, all          100 %, 30 of 30 caught        100 %, 30 of 30 caught
nav_slice mutants, control      95 %, 19 of 20 caught         100 %, 20 of 20 caught
milvus_nav mutants, all         96.667 %, 29 of 30 caught     96.667 %, 29 of 30 caught
milvus_nav mutants, control     100 %, 20 of 20 caught        100 %, 20 of 20 caught
bench, milvus_nav               17 of 17 items passed         17 of 17 items passed
bench, nav_slice                15 of 15 items passed         15 of 15 items passed
coverage, lines                 99.52 %, 1243 of 1249         99.52 %, 1243 of 1249
coverage, branches              96.266 %, 593 of 616          96.266 %, 593 of 616
==============================  ============================  ============================

4. Survivor
===========

The top-level survivor of R7 stays: ``rtl/slice/regfile_32x46.sv:30``, the
read enable of ``u_slice6.u_sum_ask1`` stuck at 1. Every use of a sum
macro's read data follows an enabled read at the edge before, so an
always-enabled read changes no port, and its only effect is read power. A
bench probe of the macro's pins is refused by sign-off's design check
(``bench/inside``), and the top-level mutants are simulated as a flattened
netlist. No test catches it.
