.. ============================================================================
.. integration.rst
.. Chip integration notes for milvus_nav
.. ============================================================================

=============================
Milvus-NAV integration notes
=============================

1 Block
=======

``milvus_nav`` is delivered as one hard block in ASAP7, holding eight placed
copies of the hardened slice ``nav_slice`` and 72 SRAM macros. The top flow
sizes the die from the slice outline, and with the slice of 293.9 x 74.0 um
the block is 617.8 x 338.9 um (run R6, Milvus-NAV specification, section
11.1). It routes signals on M1 to M7 and takes its supply on an M8 and M9
mesh from bumps. The numbers below are those of the Milvus-NAV specification,
and those marked as estimates there are replaced by the figures of the
sign-off runs.

2 Hand-off views
================

The Makefile builds the views below for each level from a clean checkout. The
chip uses the top's views, and the slice's views are needed only to rebuild
or time the top flat.

=================  ===================================================================
View               Content
=================  ===================================================================
GDS                final layout, macros included
LEF                abstract with pins, supply pins and routing obstructions
Liberty            timing at the slow, fast and typical corners
Netlist            final Verilog netlist with scan inserted
SPEF               extracted parasitics at each corner
SDC                constraints of each mode (func, shift, capture, mbist, tap)
=================  ===================================================================

The macros' timing and power views in the kit are typical only, so every
figure that rests on them is an estimate.

3 Pins and supply
=================

The pin sides are given below. Every pin group lies within a 40 um band
centred on the spine, the vertical channel in the middle of the block.

=============  ===============================================================================
Edge           Pins
=============  ===============================================================================
bottom         ``clk``, ``qc_*``, ``etf_*``, ``flag_*``
top            ``rst_n``, ``pclk``, ``presetn``, ``apb_*``, ``tck``, ``trst_n``, ``tms``,
               ``tdi``, ``tdo``, ``tdo_en``, ``test_mode``, ``scan_en``, ``scan_in``,
               ``scan_out``
=============  ===============================================================================

The supply nets are ``VDD`` and ``VSS``, taken from bumps on a 50 um
checkerboard on M9. The M9 and M8 straps are 1.6 um wide at 10 um pitch. The estimated peak power is about 130 mW. The block holds
its own static drop, from its bumps to its cells, to 2.4% at peak power, and
the chip's package and bump supply are outside that share.

4 Clocks and budgets
====================

The three clocks are asynchronous to each other, and each must run during its
reset. Their budgets at the block's ports are given below, with 30 ps of setup
and 8 ps of hold uncertainty.

=========  =============  =====================================================
Clock      Period         Port budget outside the block
=========  =============  =====================================================
clk        1.024 ns       ``qc_*`` input 460 ps, ``etf_*`` input 510 ps,
                          ``flag_*`` output 410 ps
pclk       10 ns          ``apb_*`` input and output 5 ns
tck        20 ns          ``tms``, ``tdi`` input 10 ns, ``tdo`` and ``tdo_en``
                          output 10 ns before the rising edge of ``tck``,
                          missed by their launch-to-pin delay
=========  =============  =====================================================

The TAP changes ``tdo`` and ``tdo_en`` on the falling edge of ``tck``, so the
board gets 10 ns before the rising edge less their launch-to-pin delay
(136.4 ps short at SS and 84.0 ps at FF in run R42; specification, section
12.2). ``tdo_en`` is 1 exactly in
Shift-IR and Shift-DR and enables the chip's TDO driver.

In the shift mode ``clk`` and ``pclk`` are driven by the tester at 10 ns. The
clock insertion delay of ``clk`` is stated in the Liberty view. The skew
inside the block is at most 100 ps.

5 Reset and power-up
====================

Each reset is active low, asserted asynchronously and released through a
synchronizer in its own domain, and the resets may be asserted and released
in any order. The minimum lengths are given below, with the domain's clock
running except for ``trst_n``.

=============  ================  ================================================
Reset          Minimum length    Note
=============  ================  ================================================
``rst_n``      64 clk cycles     ``clk`` running, the flops reset synchronously
``presetn``    4 pclk cycles     ``pclk`` running
``trst_n``     1 tck cycle       needs no ``tck``
=============  ================  ================================================

The macros are not cleared by reset, so the tables are undefined at power-up.
The power-up sequence is as follows.

1. Hold all three resets with ``clk`` and ``pclk`` running, then release
   them.
2. Wait for ``qc_ready`` = 1 (seven ``clk`` cycles after ``rst_n`` is
   released), and poll CORE_STATUS until it answers without
   ``apb_pslverr``, which takes about four more ``pclk`` cycles.
3. Run BIST if it is wanted (section 6), before the tables are loaded.
4. Load the tables by APB. Write SLICE_SEL = ``0x100`` to broadcast, then
   every index word (``0x03FF_03FF_03FF_03FF`` for four instruments with no
   member), the membership words in use, all 64 parameter words and all 64
   quote words. A 64-bit word is written as WDATA_HI (``0x0008``) followed by
   its slice word address. Words that differ between slices are then written
   with SLICE_SEL set to each slice.
5. Clear the sums by writing SUM_CLEAR (``0x500C``) with broadcast set.
6. Write FX_RATE of each currency in use. Each write marks that currency's
   funds for evaluation.
7. Start traffic: ETF quotes, then quote changes.

The parameter words must be loaded before the first FX change, because an FX
change evaluates every fund whose currency matches, loaded or not. A core
reset clears the slices' currency tables to currency 0 and keeps the
parameter words, so after a core reset every parameter word is written again
before FX changes are sent. Quote words are written before ETF quotes start, because
a quote word write waits for a cycle without an ETF quote to its slice.

6 BIST through the TAP
======================

March C- runs on all 72 macros through the IEEE 1149.1 TAP, whose
instructions are given in the specification, section 10.3. The procedure is
as follows.

1. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` = 1,
   which also clears the start register.
2. Load the instruction MBIST_START (``1000``), shift a 1 into its data
   register and pass Update-DR. The start register rises, and the top stops
   all traffic to the slices at once. The link ports take up to two more words
   and then hold ``qc_ready`` and ``etf_ready`` at 0, and FX_RATE writes and
   slice accesses by APB are held with wait states until the run ends. The
   slices start once every quote change sent has left their FIFOs.
3. Wait at least 2.9 us (2,800 ``clk`` cycles). With idle slices done is
   set about 2,570 cycles after the start register rises (``bist`` run).
4. Load MBIST_STATUS (``1001``) and shift its 73 bits, repeating until bit 0
   (done) is 1. Bit ``1 + 9s + k`` is 1 when macro ``k`` of slice ``s``
   failed, with ``k`` in the order of the specification, section 10.2.
5. Load MBIST_START again and shift a 0, or reset the TAP. A later run needs
   the register to change from 0 to 1, and a register left at 1 starts no run
   after a core reset.
6. Reload the tables and clear the sums (section 5, steps 4 to 6), since BIST
   leaves every table word at 0.

CORE_STATUS at APB address ``0x0010`` answers during the run. It shows the
same done bit and whether a run is in progress.

7 Scan
======

Scan uses 24 channels at 10 ns with ``test_mode`` = 1 and ``scan_en`` = 1 in
shift. Channel k (0 to 15) runs from ``scan_in[k]`` through chain k of slices
0, 1 and so on to 7 to ``scan_out[k]``, each slice chain ending in a lockup
latch. Channels 16 to 23 hold the top's own flops, ``pclk`` flops first and
then ``clk`` flops behind a lockup latch. The ``tck`` flops are not scanned.
The chain lengths are those of the final netlist's scan report. With
``test_mode`` = 1 and ``scan_en`` = 0 the block works normally, with each reset
pin acting directly as its domain's reset. The BIST results on the final
netlist will be added to the test note when that simulation has been run.
