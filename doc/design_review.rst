.. ============================================================================
.. design_review.rst
.. Design review findings, fixes and coverage
.. ============================================================================

=========================
Milvus-NAV design review
=========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it. Each finding below is shown by its failing case and was fixed in the
Milvus-NAV specification, in the section given. DR-01 to DR-15 are the
findings of that review, and C1 to C6 are further cases fixed in the same
way. Testbench runs are named by their ``+test=NAME`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix (section)
     - Covered by
   * - DR-01
     - A quote change with one member in fund 2 sent its write-back straight
       into the compare unit and also marked fund 2 dirty, so the drain
       evaluated it again and two identical flags left.
     - major
     - A write-back taken by the compare unit clears its fund's dirty bit,
       and only one that is not taken sets it (4.4).
     - ``latency``: exactly one flag, with cause 1, for each fund that a
       quote change touched.
   * - DR-02
     - Quote changes Q1 (funds 2 and 3) and Q2 (fund 3, next cycle): the
       drain read fund 3 at the edge of Q2's write, took the old word and
       sent a flag older than one already sent.
     - major
     - Every read of a two-port macro takes the write sampled at the same
       edge, for sums and for the quote and parameter words (4.3, 5).
     - ``ordering``: back-to-back updates and ETF quotes on one fund, flags
       of a fund never go back in sequence.
   * - DR-03
     - A fund evaluated by the drain, or after an FX change or ETF quote, had
       no quote sequence to put in its flag.
     - major
     - A retired-sequence register in each slice, and a cause field in every
       flag (2.3, 4.3).
     - Every run: the scoreboard checks the sequence and cause of each
       flag.
   * - DR-04
     - At peak load with instrument k in funds 2k and 2k+1, the same 32 funds
       lost the compare input, each forced a lane read, and a slice retired
       1.5 to 1.7 updates a cycle against 1.9.
     - blocker
     - The compare unit prefers a write-back whose fund is dirty, and the
       drain holds back at most one lane read in 32 cycles, which bounds the
       wait at 2,048 cycles (4.4, 4.5).
     - ``workload``: ``updates_per_kcycle`` and ``quotes_per_kcycle``
       against their targets. ``ordering``: assertions of the wait bound
       with one bank saturated.
   * - DR-05
     - An FX change put 32 funds of a slice into arbitrage while
       ``flag_ready`` was low, and a four-entry queue overflowed with five
       evaluations in flight.
     - major
     - Evaluations issue only with a credit from a 12-entry flag queue
       (4.7).
     - ``backpressure``: ``flag_ready`` low through an FX sweep, no flag lost
       or repeated.
   * - DR-06
     - A core reset during an APB write cleared the core's request toggle,
       and the refused write was made after the reset. ``presetn`` alone gave
       a phantom access the other way.
     - major
     - Both ends of the handshake are held in reset while either reset is
       asserted, each reset is synchronized into the other domain, and the
       error is taken from the synchronized core reset (6.3, 8.2).
     - ``reset_core``, ``reset_apb``, ``reset_all``: each reset in
       mid-transfer and an access in the first cycle after it.
   * - DR-07
     - ``scan_en`` was registered at the slice ports, so in shift it followed
       the pattern and case analysis held no scan enable.
     - blocker
     - ``scan_en`` and ``test_mode`` are buffered nets with no register at
       either level (9, 10.1).
     - ``signoff run --early`` in shift and capture, and
       ``flow/check_floorplan.tcl`` (scan enables of the placed slice). The
       scan shift simulation on the final netlists passes (24 channels,
       R17).
   * - DR-08
     - After a flag stall of over 64 cycles every dirty fund took a lane read
       in turn, and the quote link stopped.
     - major
     - The one-in-32 rule of DR-04, and flag back-pressure never stalls the
       lanes (4.5, 4.7).
     - ``backpressure``: ``flag_ready`` low for 600 cycles at peak load with
       ``qc_ready`` kept high.
   * - DR-09
     - A sum clear through the idle write port at the edge of a lane read was
       lost, and a configuration write collided with a write-back on the one
       write port.
     - major
     - Clears and configuration accesses of sums are bank entries through
       dispatch and pass the forward register (4.3).
     - ``config``: sum clear and sum reads and writes while updates to the
       same funds flow.
   * - DR-10
     - TDO changes on the falling edge of ``tck``, so a 10 ns output delay
       from the rising edge left no time in any mode.
     - major
     - ``tdo`` and ``tdo_en`` keep the 10 ns budget before the rising
       edge, which a falling-edge TDO misses by its launch-to-pin delay.
       The miss is listed with its figure (12.2).
     - ``bist`` and ``reset_tap``: monitors that TDO and ``tdo_en`` change
       only on the falling edge of ``tck``. Sign-off timing of the top
       (R42): ``tdo_en`` misses by
       136.4 ps at SS, 102.8 ps at TT and 84.0 ps at FF, ``tdo`` by 134.2,
       101.3 and 82.5 ps; open, as the standard leaves it.
   * - DR-11
     - The compare unit had 6,500 cells for three times a lane's
       partial-product bits, and a 31,000-cell slice would make one lane the
       nearest to 27,000.
     - blocker
     - The compare unit is budgeted at 8,500 cells, and the sizing rule is
       applied over the legal lane counts (1.4, 4.1).
     - R1, trial synthesis with cells by unit: 54,842 cells at one lane and
       62,732 at two. ``LANES`` stays 2 because one lane cannot meet the
       update target (specification, section 1.4).
   * - DR-12
     - The kit's macros have their pins on a long side, so the lookup macros
       with pin channels needed 59 um of a 58 um region, and the port band
       was 64 to 74% full while the lanes were 25% full.
     - major
     - Regions redrawn and pin sides corrected (11.2).
     - The placement picture of R3 and ``flow/check_floorplan.tcl`` (pin
       sides, channels, orientation and halos of the macros).
   * - DR-13
     - The spine was a 24 um channel against the 10 um limit.
     - major
     - Spine of 10 um, every channel and margin at most 10 um, the top's
       logic in the spine, row channels and margins (11.1).
     - ``flow/milvus_nav/check_floorplan.tcl`` (channel widths, slice
       orientation and order, port edges).
   * - DR-14
     - Row taps along a linear 190 um trunk differed by about 110 ps, over the
       100 ps budget before any skew inside a slice.
     - major
     - An equal-length tree from a root at mid-spine, with the row taps
       within 20 ps (11.3, 12.3).
     - Skew script on flat timing (``make check-skew``) on the routed top
       with extracted parasitics of both levels: the eight slice clock pins
       within 9.2 ps at SS and 8.1 ps at FF (R17), 18.0 and 15.0 ps (R20)
       and 12.7 and 12.0 ps (R21) and 13.5 and 12.5 ps (R22), inside the
       20 ps; but the registers over the whole chip spread 140.6 ps at SS
       (R17), 184.4 ps (R20), 225.4 ps (R21) and 218.0 ps (R22) against the
       100 ps budget, so the finding stays open. The trial R25 (taps within
       11.4 ps, whole chip 119.8 ps at SS and 82.7 ps at FF) is on a branch
       whose setup is broken and has not been merged, and so is the trial
       R26 (taps within 21.4 ps at SS and 19.5 ps at FF, whole chip
       111.1 ps at SS and 98.4 ps at FF). R27 brings the whole chip
       within the budget (95.6 ps at SS, 75.9 ps at FF), but its slice
       clock pins spread 20.9 ps at SS. R29, whose ECO trims the slice
       tree's branches, meets both: the slice clock pins within 11.9 ps at
       SS and 15.0 ps at FF, the whole chip 86.3 ps and 75.7 ps, which
       closed the finding. R32, the first top that ``make signoff`` built
       on the R31 slice, misses the taps again: the router detoured the
       slice tree's lower branch wire to row 1 over the slice, and the
       slice clock pins spread 27.9 ps at SS and 30.3 ps at FF (the whole
       chip 81.9 and 89.2 ps), so the finding is open again. With the
       ECO's row trim on the same route (R34) they spread 7.8 ps at SS and
       21.5 ps at FF (the whole chip 81.0 and 86.7 ps). On the current
       layout (R42) they lie 3.0 ps apart at SS and 3.9 ps at FF, and the
       whole chip's registers span 95.0 ps at SS and 82.4 ps at FF, which
       closes the finding again.
   * - DR-15
     - IR drop was checked at the workload's average power, which includes
       table loading, so a design could pass at that power and exceed 3% at
       1.25 times peak.
     - major
     - The workload marks its peak phase, and power and IR are computed over
       it (12.4).
     - ``workload`` prints the peak window, and sign-off power and IR of the
       slice were computed over it, 7,377 to 15,580 ns: 32.3 mW a slice
       with the specification's macro power, against the plan's 15 mW, and
       0.72% drop against the slice's 0.5% share (R14, R16, R19). The
       top's power over the same window is 265.4 mW with its eight slices
       (R17). Its IR drop from the bumps was 15.9% on VDD against 1.9% (R17)
       and is 1.60% on VDD and 1.56% on VSS with the grid carried to the
       channel rows (R20; 1.59% and 1.56% in R21 and R30). The slice's
       drop on its R31 layout is 0.33% on VDD and 0.35% on VSS, which
       closes the finding (R31, R30).
   * - C1
     - ``trst_n`` asserted with ``tck`` stopped left a synchronously reset TAP
       in Shift-DR with the start register at 1.
     - major
     - TAP state, instruction register and start register clear
       asynchronously on ``trst_n`` (8.2, 10.3).
     - ``reset_tap``: ``trst_n`` with ``tck`` stopped, in Shift-DR and after
       MBIST_START.
   * - C2
     - An instrument held by all 64 funds of a slice needs a run of 64
       entries, which a 6-bit length cannot describe.
     - major
     - Length 0 means 64 entries, except with start 1023, which marks the
       empty run (2.4).
     - ``runs``: empty, 63-entry and 64-entry runs, and runs wrapping at
       entry 1023.
   * - C3
     - A dirty fund in bank 0 waited as long as the lanes kept bank 0 busy
       while bank 1 was idle, because the held-back read was granted only
       with both banks busy.
     - major
     - Once in 32 cycles one bank's lane read is held back for the drain,
       alternating between the banks when both hold dirty funds, whatever the
       lanes do, and the drain prefers the held bank (4.5).
     - ``ordering``: assertions of the wait bound with the lanes saturating
       bank 0 while bank 1 is idle.
   * - C4
     - ``rst_n`` asserted between edges reached the synchronous resets
       straight from the asynchronous synchronizer flops, so flops could see
       it change within a cycle and capture a partial reset.
     - major
     - Two ordinary flops follow each synchronizer, so assertion reaches the
       logic at a clock edge (8.2).
     - ``reset_core``: ``rst_n`` at random phase and at its minimum length.
   * - C5
     - ``presetn`` alone during a slice read: the APB side forgot the access,
       and the slice's late ``cfg_ack`` completed the next slice access with
       the old data.
     - major
     - The core side keeps a record of the outstanding access through
       ``presetn``, waits for its acknowledge and discards it before the next
       slice request (6.3).
     - ``reset_apb``: ``presetn`` during slice reads and writes and FX
       writes, with the first accesses after it.
   * - C6
     - With ``LANES`` at 3 or 4, dispatch still issues at most one entry a
       bank a cycle, so the extra lanes add cells and no throughput, and the
       sizing rule could choose them.
     - minor
     - The legal values are 1 and 2 (1.4).
     - R1, trial synthesis, which was run at one and two lanes only.

2 Status
========

The twelve testbench runs and ``signoff run --early`` are part of CI. The
trial synthesis record (R1), the placement picture (R3) and both floorplan
checks come from the flow's runs. Both levels have a final netlist and GDS
on the current RTL, built by ``make signoff``: the slice in R41 and the top
in R42. The slice is signed off on that layout (SIGNOFF PASS in R41 and
R42). The top is not: after the ECO's third route attempt its setup misses
by 30.2 ps at SS, clock-pin slew and slew miss, and two nets are shorted to
VSS (R42). On the final netlists of R42 the chains trace as reported and
hold buffers take 2.88% of the slice's cell area and 5.75% of the top's,
under the 8% budget. DR-15 is closed by the slice's IR drop (0.35%, R41)
and the top's (1.64%, R42). DR-14 is closed again by R42's skew. DR-10
stays open with the ``tdo`` and ``tdo_en`` miss that IEEE 1149.1's
falling-edge TDO leaves.
