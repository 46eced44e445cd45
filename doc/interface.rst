.. ============================================================================
.. interface.rst
.. Ports, registers and ordering of both levels
.. ============================================================================

=====================
Milvus-NAV interface
=====================

Milvus-NAV is seen through the ports and registers of the top ``milvus_nav``
and of its eight slices ``nav_slice``, given here fully enough to verify
from. Word formats, arithmetic and address maps are those of the Milvus-NAV
specification, sections 2, 3 and 7, and the TAP instructions are in its
section 10.3.

1 Top ports
===========

1.1 Port list
-------------

The ports of ``milvus_nav`` are listed below in the order of the module
header.

==================  =====  =====  ========  ==========================================================
Port                Dir    Width  Clock     Function
==================  =====  =====  ========  ==========================================================
``clk``             in     1                core clock, 1.024 ns
``rst_n``           in     1                core reset, active low, asynchronous assertion
``pclk``            in     1                APB clock, 10 ns
``presetn``         in     1                APB reset, active low, asynchronous assertion
``tck``             in     1                TAP clock, 20 ns
``trst_n``          in     1                TAP reset, active low, asynchronous
``tms``             in     1      tck       TAP mode select
``tdi``             in     1      tck       TAP data in
``tdo``             out    1      tck       TAP data out, changes on the falling edge
``tdo_en``          out    1      tck       TDO pad enable, 1 while Shift-IR or Shift-DR shifts
``qc_valid``        in     1      clk       quote change valid
``qc_ready``        out    1      clk       quote change ready, from a flop
``qc_data``         in     128    clk       quote change word
``etf_valid``       in     1      clk       ETF quote valid
``etf_ready``       out    1      clk       ETF quote ready, from a flop
``etf_data``        in     64     clk       ETF quote word
``flag_valid``      out    1      clk       flag valid, from a flop
``flag_ready``      in     1      clk       flag ready
``flag_data``       out    96     clk       flag word, from flops
``apb_psel``        in     1      pclk      APB select
``apb_penable``     in     1      pclk      APB enable
``apb_pwrite``      in     1      pclk      APB write
``apb_paddr``       in     16     pclk      APB byte address
``apb_pwdata``      in     32     pclk      APB write data
``apb_prdata``      out    32     pclk      APB read data
``apb_pready``      out    1      pclk      APB ready
``apb_pslverr``     out    1      pclk      APB error
``test_mode``       in     1                test mode, held at 1 for scan
``scan_en``         in     1                scan enable
``scan_in``         in     24     clk       scan channel inputs
``scan_out``        out    24     clk       scan channel outputs
==================  =====  =====  ========  ==========================================================

1.2 Streaming links
-------------------

The quote change, ETF quote and flag links are valid/ready links. A word moves
at a rising edge of ``clk`` at which valid and ready are both 1. A source must
hold its word and valid until the word moves. ``qc_ready``, ``etf_ready`` and
``flag_valid`` come straight from flops, and the inputs ``qc_valid``,
``etf_valid`` and ``flag_ready`` reach only the enables of skid registers.

Each input port has a two-entry skid register, and its ready is 1 while the
skid entry is free. The top sends a quote change on when every slice has a
free FIFO entry by the top's credit count, so it accepts one quote change a
cycle and ``qc_ready`` falls only when a slice falls behind. It sends an ETF
quote on when the addressed slice's ``eq_ready`` is 1. While BIST runs the top
sends nothing on, so each port takes up to two more words and then holds its
ready at 0 until the run ends. ``flag_valid`` is 1 whenever a flag is held in
the output register. Flags of one slice leave in the order of their
evaluations, and flags of different slices have no defined order beyond the
fairness rules of the specification, section 6.2.

1.3 APB
-------

The APB slave follows the AMBA APB protocol with ``apb_pready`` and
``apb_pslverr``. An access is served in its access phase (``apb_psel`` and
``apb_penable`` both 1). Registers of the pclk domain answer with no wait
state. A core register or slice word crosses to ``clk`` and back, and
``apb_pready`` stays low until the answer returns. An access completes at once
with ``apb_pslverr`` = 1, performing nothing and reading 0, in the cases below.

===============================================================  ===========================
Case                                                             Addresses
===============================================================  ===========================
address in no register (section 3.1)                             any other address
the core is in reset, as the APB side sees it, at the start of   core domain
the access or while it waits
===============================================================  ===========================

While a BIST run is in progress, FX_RATE writes and slice word accesses are
held with wait states and complete without an error after the run. CORE_STATUS
and FX_RATE reads are answered during the run. A write to a read-only register
is ignored without an error. A slice word access sends one request to the
slice selected by ``SLICE_SEL``, or to all eight slices for a write with
``SLICE_SEL[8]`` = 1, and completes after every addressed slice has answered.

1.4 TAP and test ports
----------------------

The TAP is an IEEE 1149.1 TAP without a boundary register. ``tdo`` changes on
the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.
``tdo_en`` enables the chip's TDO driver. It comes from a flop on the falling
edge of ``tck``, is 1 exactly while Shift-IR or Shift-DR is shifted, and is
cleared by ``trst_n``. Data registers shift least significant bit first toward
``tdo``.

``test_mode`` and ``scan_en`` are 0 in functional use. With ``test_mode`` = 1
each reset pin drives its domain's reset directly, without its synchronizer.
With ``test_mode`` = 1, ``scan_en`` = 0 and the reset pins high, the design
works as in functional use, and the raw ``rst_n`` pin acts as the synchronized
core reset, including the ``apb_pslverr`` answer to core accesses while it is
low. The scan channels are given in the specification, section 10.1. In the
RTL ``scan_out`` is 0.

2 Slice ports
=============

2.1 Port list
-------------

The ports of ``nav_slice`` are listed below in the order of the module
header. All are on the short edge that faces the spine, and every functional
input is registered inside the slice before use.

================  =====  =====  ================================================================
Port              Dir    Width  Function
================  =====  =====  ================================================================
``clk``           in     1      core clock
``rst_n``         in     1      synchronous reset from the top's pipeline, registered once
``test_mode``     in     1      buffered net, never registered
``scan_en``       in     1      buffered net, never registered
``scan_in``       in     16     scan chain inputs
``scan_out``      out    16     scan chain outputs
``slice_id``      in     3      slice number, tied at the top
``qb_valid``      in     1      quote change transferred in this cycle
``qb_data``       in     82     quote change word, ``qc_data[81:0]``
``qb_credit``     out    1      one-cycle pulse, one FIFO entry freed
``eq_valid``      in     1      ETF quote transferred in this cycle
``eq_data``       in     54     ETF quote word of the slice
``eq_ready``      out    1      level from a flop, ETF quotes can be taken every cycle
``fx_valid``      in     1      one-cycle pulse, FX change
``fx_currency``   in     4      currency of the FX change
``fx_rate``       in     24     new rate, Q4.20
``cfg_valid``     in     1      one-cycle pulse, configuration request
``cfg_write``     in     1      1 for a write
``cfg_addr``      in     11     word address
``cfg_wdata``     in     64     write data
``cfg_ack``       out    1      one-cycle pulse, request done
``cfg_rdata``     out    64     read data in the ``cfg_ack`` cycle, 0 for a write
``fl_valid``      out    1      flag transferred in this cycle
``fl_data``       out    96     flag word
``fl_ready``      in     1      level from a top flop
``bist_start``    in     1      level, a rising edge starts a run
``bist_done``     out    1      level, 1 from the end of a run until the next start or reset
``bist_fail``     out    9      fail bit a macro, valid while ``bist_done`` is 1
================  =====  =====  ================================================================

2.2 Quote broadcast
-------------------

The top sends each quote change to all eight slices in the same cycle with
``qb_valid`` = 1, and every slice takes it. The top holds one credit counter a
slice, reset to 8, and sends only when every counter is above 0. Each word
sent decrements all eight counters, and each ``qb_credit`` pulse increments
its slice's counter. A slice returns no credit while a BIST run is in
progress.

2.3 ETF quote and FX change
---------------------------

An ETF quote is transferred in every cycle in which ``eq_valid`` is 1, and
only to the slice named in its fund number. The top sends one only while its
registered copy of ``eq_ready`` is 1. ``eq_ready`` is 1 while the slice is out
of reset and not running BIST. An FX change is a one-cycle ``fx_valid`` pulse
to all slices with no handshake. The slice ignores ``eq_valid``,
``fx_valid`` and ``cfg_valid`` while BIST runs.

2.4 Configuration
-----------------

A request is a one-cycle ``cfg_valid`` pulse with ``cfg_write``, ``cfg_addr``
and ``cfg_wdata`` valid in that cycle. At most one request is outstanding, so
the next ``cfg_valid`` comes after the ``cfg_ack`` of the last. ``cfg_ack`` is
a one-cycle pulse, and ``cfg_rdata`` is valid only in that cycle. The
following table gives, for each kind of access with nothing in its way, the
edge at which ``cfg_ack`` is first sampled as 1, counted from the edge E that
samples ``cfg_valid``.

===========================  =====================  ======================================================
Target                       Acknowledge            Waits for
===========================  =====================  ======================================================
registers 0x400 to 0x404,    E+2                    nothing
unmapped words
index, membership word       E+4                    a lookup cycle free of quote changes
quote or parameter read      E+4                    an edge with no drain take pending (section 4.4 of
                                                    the specification)
quote word write             E+3                    a cycle with no ETF quote write to the slice
parameter word write         E+3                    nothing
sum read or write            E+6                    the dispatch stage, which it takes ahead of quotes
SUM_CLEAR                    E+34 (``LANES = 2``),  32 cycles of the dispatch stage, 64 with one lane
                             E+66 (``LANES = 1``)
===========================  =====================  ======================================================

A quote word write can wait without bound while an ETF quote reaches the
slice in every cycle. This is a limitation of the design, and software must
leave a gap in the ETF quotes of a slice while it writes that slice's quote
words. SUM_CLEAR is acknowledged when its last CLEAR entries are dispatched,
and updates dispatched after it see the cleared sums.

2.5 Flags
---------

A flag word is transferred in every cycle in which ``fl_valid`` is 1. The
slice registers ``fl_ready`` and sends only while its registered copy is 1, so
``fl_valid`` is 1 in cycle ``c`` only if ``fl_ready`` was 1 in cycle ``c-2``.
After ``fl_ready`` falls the top must take up to two more words. The top
keeps three holding entries a slice and drives ``fl_ready`` by the rule of
the specification, section 6.2. Flag back-pressure never stalls the slice's
lanes.

2.6 BIST
--------

``bist_start`` is registered in the slice, and a 0 to 1 change of the
registered copy starts March C- on the nine macros. ``bist_done`` falls at the
start and rises at the end of the run. ``bist_fail[k]`` is 1 when macro ``k``
failed, in the order of the specification, section 10.2.

3 Registers
===========

3.1 APB registers
-----------------

The APB registers are listed below. Unused bits read 0 and are ignored on
writes. The pclk registers are reset by ``presetn``.

==================  ================  ======  ===============  =========================================================
paddr               Register          Access  Reset            Fields and action
==================  ================  ======  ===============  =========================================================
0x0000              ID                R       ``0x4D4E_0100``  identification
0x0004              SLICE_SEL         RW      0                [2:0] slice, [8] broadcast (writes go to every slice)
0x0008              WDATA_HI          RW      0                [63:32] of every later slice word write, kept after use
0x000C              RDATA_HI          R       0                [63:32] of the last slice word read
0x0010              CORE_STATUS       R       0                [0] BIST done, [1] BIST run in progress
0x0040 + 4c         FX_RATE[c]        RW      ``0x100000``     [23:0] rate of currency c, a write also sends an FX change
0x4000 + 4a         slice word a      RW      none             write sends ``{WDATA_HI, pwdata}`` to ``cfg_addr`` a,
                                                               read returns [31:0] and loads [63:32] into RDATA_HI
==================  ================  ======  ===============  =========================================================

CORE_STATUS[1] is 1 from the rising start register, through the wait for the
slices' credits, until every slice is done, and [0] is 1 from the end of a
run until the next start or core reset. FX_RATE is reset by ``rst_n`` in the
top's table and in every slice's copy. A
write to FX_RATE[c] sends an FX change even when the value is unchanged. A
read from the slice window reads the slice in ``SLICE_SEL[2:0]`` also when
``SLICE_SEL[8]`` is 1.

3.2 Slice registers
-------------------

The slice registers are listed below. They are 64-bit words in the slice map,
reset by the core reset.

========  ===============  ======  ===========  =========================================================
cfg_addr  Register         Access  Reset        Fields and action
========  ===============  ======  ===========  =========================================================
0x400     RETIRE_COUNT     RW      0            [31:0] member updates written back, wraps, a write clears
0x401     RETIRED_SEQ      R       0            [31:0] retired-sequence register
0x402     FLAG_COUNT       RW      0            [31:0] flags sent on ``fl_valid``, wraps, a write clears
0x403     SUM_CLEAR        W       none         a write clears every bid and ask sum through dispatch
0x404     STATUS           R       0x30000      [0] ``bist_done``, [9:1] ``bist_fail``, [16] quote FIFO
                                                empty, [17] dirty set empty
========  ===============  ======  ===========  =========================================================

A counter written in the cycle of an event reads 0 afterwards, and that event
is not counted. SUM_CLEAR reads 0.

3.3 Tables
----------

The table words of the slice map are read and written whole. Their contents
are not changed by any reset and are undefined after power-up, and every
table word is 0 after a passing BIST run. A write to a sum stores the low 46
bits, and a read returns the sum sign-extended to 64 bits. A configuration
write to a quote word stores all 64 bits, and the evaluation uses only
[47:0]. An ETF quote write stores 0 in [63:48]. A parameter write also sets
the fund's entry in the currency table. ``rst_n`` clears the currency table to
currency 0 and keeps the parameter words, so until a fund's parameter word is
written again, FX changes and rate lookups treat the fund as currency 0.
Writes of a sum, a quote word or a parameter word do not mark the fund dirty.

4 Resets at the ports
=====================

No port takes a transfer while the logic behind it is in reset. The outcome
of each reset alone is given below. The minimum lengths and the edge counts
of the core reset are those of the specification, section 8.2.

===========  ======================================================================================
Reset        Outcome at the ports
===========  ======================================================================================
``rst_n``    ``qc_ready``, ``etf_ready`` and ``flag_valid`` are 0 from the fifth ``clk`` edge after
             assertion (sixth if the assertion falls close to an edge), one edge before the logic
             behind them is reset, and they stay 0 until the core leaves reset. ``qc_ready`` and
             ``etf_ready`` rise at the seventh edge after release (or eighth), and the first
             transfer can be made at the next edge, the first at which the slices run. Queued quote
             changes, flags and dirty marks are lost, sums, tables and parameter words are kept,
             the currency tables return to currency 0, the FX rates to 1.0 and the counters to 0. A
             core access that is waiting or starts while the APB side sees the core in reset ends
             with ``apb_pslverr``, and a slice write in flight may or may not have been made. The
             APB side sees the core out of reset about four ``pclk`` cycles after the links. The
             pclk registers are kept. A run of BIST stops, and the done bit reads 0, in
             MBIST_STATUS after up to two ``tck`` edges. The fail bits are kept, and MBIST_STATUS
             masks them while its done bit is 0.
``presetn``  The APB side gives no ``apb_pready`` while in reset, and an access held through the
             end of reset is then served. SLICE_SEL, WDATA_HI and RDATA_HI return to 0. An access
             cut by the reset is abandoned. A slice access already sent completes in the slice,
             and its acknowledge is waited for and discarded before the next slice access is
             sent. An FX change already sent stands. The core and its links run on.
``trst_n``   The TAP enters Test-Logic-Reset with IDCODE selected, without ``tck``, and the start
             register, ``tdo`` and ``tdo_en`` are cleared. A BIST run in progress runs to its end.
             The core and APB run on.
===========  ======================================================================================

With all three asserted together each domain behaves as above. A start
register that still holds 1 when the core leaves reset does not start a BIST
run, and only a new 0 to 1 change of the register starts one.

5 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is given
below, or the order is stated to be free. An evaluation at edge E uses the
state after every write at or before E (specification, section 4.4).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Two updates of one fund, back to back
     - The second reads the first's sum through the forward register. Both are
       applied, in order.
   * - Sum clear or configuration access of a sum against updates
     - Ordered at dispatch: updates dispatched before it are applied before,
       and later ones after. The order against quote changes still queued in
       the slice (ingress FIFO, lookup) is free.
   * - Index or membership access against quote changes
     - The access takes one lookup cycle between two quote changes, and which
       quote changes use the old word is free. Software changes a run only
       while its instrument is quiet.
   * - ETF quote write against an evaluation of the fund
     - A write at the evaluation edge is seen. The write also marks the fund
       dirty, and the mark wins over the clearing, so the fund is evaluated
       once more.
   * - ETF quote write and configuration write of the same quote word in one
       cycle
     - The ETF quote is written first. The configuration write waits for the
       next cycle without an ETF quote write to the slice, so the
       configuration value stands. Under an ETF quote to the slice in every
       cycle the configuration write waits without bound.
   * - Configuration read of a quote or parameter word against a write
     - A write at the read edge is seen.
   * - FX change against updates and evaluations
     - An evaluation uses the rate as it stands at its edge, including a
       change written at that edge. The change marks every fund of the
       currency dirty, so each is evaluated again with the new rate.
   * - Parameter write against an evaluation
     - A write at the evaluation edge is seen, and later evaluations use it.
       The fund is not marked dirty.
   * - FX change against a parameter write of the same fund
     - APB accesses are served one at a time and each takes several core
       cycles, so the two never reach a slice in the same cycle. The sweep
       uses the currency table as the earlier access left it.
   * - Write-backs of both banks at one edge
     - The compare unit takes the one whose fund is already dirty, and on a
       tie alternates between banks. The other marks its fund dirty.
   * - Write-back against a drain read for the same edge
     - The drain keeps the compare input. The write-back marks its fund
       dirty.
   * - Drain read against a lane read of the fund's bank
     - The lane read goes first. Once in 32 cycles, while funds are dirty and
       two credits are free, dispatch holds back one bank for one cycle (the
       two banks in turn when both hold dirty funds), and the drain reads that
       bank.
   * - Dirty mark and drain clearing of one fund at one edge
     - The mark wins and the fund stays dirty.
   * - Several marks of one fund at one edge
     - The cause is that of the FX change, else the ETF quote, else the
       write-back.
   * - Counter increment and clearing write in one cycle
     - The counter reads 0 afterwards.
   * - APB core access against core reset
     - ``apb_pslverr`` at once, nothing performed.
   * - ``presetn`` alone with a slice access outstanding
     - The slice completes the access, its acknowledge is discarded, and the
       next slice access waits for it. Whether the cut access took effect is
       free.
   * - BIST against traffic
     - From the rising start the top sends nothing to the slices. Each link
       port takes up to two more words and then holds ready at 0, and FX_RATE
       writes and slice accesses wait (section 1.3). The slices start once
       every quote change sent has left their FIFOs and no slice access is
       outstanding. Work already inside a slice may use tables that BIST is
       overwriting, and its results are undefined. Every table is
       overwritten, so software reloads them and clears the sums after a run.

6 Flag guarantees
=================

The flags obey the rules below. The testbench checks each of them against the
reference model.

1. Each evaluation reads one consistent set: the sums, the quote word, the
   parameter word, the FX rate of the fund's entry in the currency table and
   the retired sequence, as given in the specification, section 4.4.
2. The sequence field is the slice's retired sequence after the write edge of
   a write-back taken into the compare unit, or after the sum-read edge of a
   drain. The sums match that sequence S, or S with the fund's own update
   from quote change S+1 added. A sum write or SUM_CLEAR counts at its place
   in dispatch order, which can fall among the updates of one quote change.
3. The flags of one fund never go back in sequence.
4. A fund touched by an update, an ETF quote or an FX change is evaluated at
   or after the change. While flag credits are free and no slice access is
   made, a dirty fund is read by the drain within 2,048 cycles of its mark,
   whatever the lane load. The testbench allows 2,100 cycles from an ETF
   quote to its flag. While write-backs take every returning credit, the
   drain waits without bound, so ETF quote and FX change evaluations wait
   until flags leave faster than tests pass.
5. With nothing else queued, a quote change gives exactly one evaluation of
   each fund it touched, and a flag only if a test passes.
6. The cause is 1 for a write-back taken straight into the compare unit, and
   otherwise the cause of the newest mark of the fund, with the order of
   section 5 for marks at one edge.
7. No flag is lost or repeated under back-pressure.
8. The output merge is fair by the rules of the specification, section 6.2.
