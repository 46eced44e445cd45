.. ============================================================================
.. specification.rst
.. Milvus-NAV specification with floorplan and clocking
.. ============================================================================

=========================
Milvus-NAV specification
=========================

1 Design
========

1.1 Function
------------

Milvus-NAV keeps the bid and ask basket values of 512 exchange-traded funds
and flags creation and redemption arbitrage against the funds' own quotes. A
quote change (instrument, bid delta, ask delta) moves the sums of every fund
that holds the instrument. A fund whose sums, ETF quote or FX rate has changed
is evaluated: its sums are converted at the FX rate of its currency, its cash
is added, and both sides are compared with the ETF quote times the
creation-unit size. A flag is sent when a side clears the fund's threshold.

The design runs from one core clock of 976.5625 MHz (1.024 ns), which is 2.5
times the 390.625 MHz MAC clock of the market-data feed. It is built in ASAP7.

1.2 Levels
----------

The design has two levels, each signed off by its own configuration. The
following table gives them, with the cells of trial synthesis (R1 for the
slice at ``LANES = 2``, the top's own logic from the synthesis of R4).

=========  ================  ==============================  ==================  ======  ==========================
Level      Module            Instances                       Cells               Macros  Routing layers
=========  ================  ==============================  ==================  ======  ==========================
slice      ``nav_slice``     ``u_slice0`` to ``u_slice7``    62,732 each         9 each  M1 to M6
top        ``milvus_nav``    one                             13,883 own          none    M1 to M7, supply M8 and M9
=========  ================  ==============================  ==================  ======  ==========================

The slice is hardened once and placed eight times, so the design holds 72
macros and about 516,000 cells. Each slice owns 64 funds (global fund number
``{slice, local fund}``), and every slice holds the same 1,024 instruments and
16 currencies. The top receives quote changes and ETF quotes, holds the FX
rates, broadcasts to the slices, merges their flags, and carries APB, the TAP
and the BIST controller. The slice is instantiated with no parameter override.

1.3 Performance
---------------

The targets below are measured by the testbench (section 13.1). The quote
change rate is counted at the top's port and the update rate in each slice,
both over the peak phase of the workload. The design values are those of the
``workload`` and ``latency`` runs.

=============================================  ===========  ==============
Figure                                         Target       Design value
=============================================  ===========  ==============
Quote changes accepted per 1,000 cycles        >= 950       about 988
Member updates per slice per 1,000 cycles      >= 1,900     about 1,975
Quote change to first flag, idle (cycles)      <= 24        18
=============================================  ===========  ==============

The top accepts one quote change a cycle while every slice has credit. A slice
retires two member updates a cycle when they fall in opposite banks and one
otherwise. Once in 32 cycles the drain may hold back the lane read of one bank
for one dispatch cycle (section 4.5). Dispatch is in order, so such a cycle
costs one or two entries, which is at most 2 of 64 update slots.

1.4 Member lanes
----------------

The slice has ``parameter int LANES = 2``, and the design uses two lanes. A
lane forms the two products of one membership entry. Dispatch issues at most
one entry to each of the two sum banks a cycle, so a third or fourth lane
would add cells without adding throughput. The legal values are therefore 1
and 2.

The plan chose ``LANES`` as the value whose slice comes nearest 27,000 cells.
Trial synthesis (R1) gives 54,842 cells with one lane and 62,732 with two, so
the estimate was missed by a factor of about 2.3 at two lanes (2.0 at one). Most of the
difference is in the compare unit, which has 28,021 cells against 8,500
planned. With one lane a slice retires at most one update a cycle (1,000 per
1,000 cycles), which cannot meet the target of 1,900, so ``LANES`` stays 2.
Nothing was added to the design or taken out of it to move the count.

2 Data formats
==============

Bit 0 is the least significant bit in every word.

2.1 Quote change
----------------

The quote change word is ``qc_data[127:0]`` at the top. The slice receives
``qb_data[81:0]``, which is ``qc_data[81:0]``. Its fields are listed below.

==========  ===============  ======================================================
Bits        Field            Format
==========  ===============  ======================================================
[31:0]      quote sequence   32 bits unsigned, carried into flags
[41:32]     instrument       10 bits
[61:42]     bid delta        20 bits, two's complement ticks
[81:62]     ask delta        20 bits, two's complement ticks
[127:82]    reserved         ignored, not forwarded to the slices
==========  ===============  ======================================================

2.2 ETF quote
-------------

The ETF quote word is ``etf_data[63:0]`` at the top. Its fields are listed
below.

==========  ===============  ======================================================
Bits        Field            Format
==========  ===============  ======================================================
[23:0]      ETF bid          24 bits unsigned ticks
[47:24]     ETF ask          24 bits unsigned ticks
[56:48]     global fund      [56:54] slice, [53:48] local fund
[63:57]     reserved         ignored
==========  ===============  ======================================================

The slice receives ``eq_data[53:0]`` with the bid in [23:0], the ask in
[47:24] and the local fund in [53:48].

2.3 Flag
--------

The flag word is ``flag_data[95:0]`` at the top and ``fl_data[95:0]`` at the
slice, with the same layout, given below.

==========  ===============  ======================================================
Bits        Field            Format
==========  ===============  ======================================================
[8:0]       global fund      [8:6] slice, [5:0] local fund
[9]         create           1 when the create test passes
[10]        redeem           1 when the redeem test passes
[12:11]     cause            1 quote change, 2 ETF quote, 3 FX change (0 never sent)
[63:13]     margin           51 bits unsigned, create margin if create is 1,
                             redeem margin otherwise
[95:64]     sequence         the slice's retired sequence at the evaluation
==========  ===============  ======================================================

2.4 Membership entry and run descriptor
---------------------------------------

A membership entry is 32 bits: the local fund in [5:0] and the creation-unit
shares in [31:6] (26 bits unsigned). A slice holds 1,024 entries. Entry ``e``
is stored in macro ``u_member{e[1]}``, word ``e[9:2]``, half ``e[0]`` (half 0
in bits [31:0], half 1 in bits [63:32]). Four aligned entries ``4w`` to
``4w+3`` therefore form one word row, read in one cycle from both macros.

A run descriptor is 16 bits: the start entry in [9:0] and the length in
[15:10]. Its encodings are given in the following table.

=============  ===============  ================================================
Length         Start            Run
=============  ===============  ================================================
1 to 63        any              that many entries from the start
0              1023             empty, the instrument has no member here
0              0 to 1022        64 entries from the start
=============  ===============  ================================================

Entry numbers wrap modulo 1,024, so a run can pass from entry 1023 to entry 0.
A 64-entry run cannot start at 1023. Index word ``w`` holds the descriptors of
instruments ``4w`` to ``4w+3``, instrument ``i`` in bits
``[16*i[1:0]+15 : 16*i[1:0]]`` of word ``i[9:2]``. An index word of four empty
runs is ``0x03FF_03FF_03FF_03FF``. Software must not give one fund two entries
in one run.

2.5 Table words, sums and FX rates
----------------------------------

The remaining formats are given in the following table.

==================  ========================================================================
Item                Format
==================  ========================================================================
Parameter word      [31:0] cash (signed), [51:32] creation-unit size (20 bits unsigned),
                    [55:52] currency (4 bits), [63:56] threshold (8 bits unsigned)
Quote word          [23:0] ETF bid, [47:24] ETF ask, [63:48] 0 when written by an ETF quote
Sum                 46 bits two's complement, one bid and one ask sum a fund,
                    wrapping modulo 2^46
FX rate             24 bits unsigned, Q4.20 (``0x100000`` is 1.0)
==================  ========================================================================

3 Arithmetic
============

The arithmetic below is exact, and the reference model and the RTL agree bit
for bit.

An update of fund ``f`` by a quote change with deltas ``db`` and ``da``, through
an entry with shares ``s``, is::

    bid_sum[f] = (bid_sum[f] + s * db) mod 2^46
    ask_sum[f] = (ask_sum[f] + s * da) mod 2^46

A product of 26 unsigned and 20 signed bits is exactly 46 bits signed, so one
update never leaves the range by itself. Sums are read as signed values.

An evaluation of a fund with bid sum ``B``, ask sum ``A``, rate ``R`` of the
fund's currency, cash ``C``, creation-unit size ``U``, threshold ``T`` and ETF
bid and ask ``Eb`` and ``Ea`` computes::

    bid_value     = floor(B * R / 2^20)
    ask_value     = floor(A * R / 2^20)
    create_margin = Eb * U - (ask_value + C)
    redeem_margin = (bid_value + C) - Ea * U
    create        = create_margin > T * 2^16
    redeem        = redeem_margin > T * 2^16

``B * R`` is a 70-bit signed product, and the floor rounds toward minus
infinity (an arithmetic shift), which leaves 50 bits signed. ``Eb * U`` and
``Ea * U`` are 44 bits unsigned. The margins are exact signed integers and the
comparisons are strict. A flag is sent only if ``create`` or ``redeem`` is 1,
and its margin field is ``create_margin`` when ``create`` is 1 and
``redeem_margin`` otherwise. A sent margin is above ``T * 2^16``, which is not
negative, and below 2^50, so it fits the 51-bit field.

4 Slice
=======

4.1 Units
---------

The slice is built from the units below, with the cells of trial synthesis at
``LANES = 2`` (R1). The three macro wrappers with their BIST collars add 821
cells.

=====================  ==============  ==========================================================  ======
Module                 Instance        Function                                                    Cells
=====================  ==============  ==========================================================  ======
``slice_ingress``      ``u_ingress``   quote FIFO (8 entries), ETF quote, FX and configuration
                                       receivers                                                   2,650
``slice_lookup``       ``u_lookup``    index read, run descriptor, membership address sequencer    1,287
``slice_dispatch``     ``u_dispatch``  pairing of opposite-bank entries, bank entry kinds          1,871
``slice_lane``         ``u_lane0``,    shares times bid delta and shares times ask delta           7,413
                       ``u_lane1``                                                                 each
``slice_sum_bank``     ``u_bank0``,    read, add, write and forward of bid and ask sums            1,446
                       ``u_bank1``                                                                 each
``slice_dirty``        ``u_dirty``     dirty set, cause bits, currency table, drain, held reads    3,908
``slice_compare``      ``u_compare``   FX copy, two 46 x 24 FX products, two 24 x 20 ETF
                                       products, cash, both tests, flag credits                    28,021
``slice_egress``       ``u_egress``    flag return register, flag queue (12 entries)               3,945
``slice_csr``          ``u_csr``       configuration decode, counters, retired-sequence register   1,815
``slice_bist``         ``u_bist``      March C- engine for the nine macros                         694
=====================  ==============  ==========================================================  ======

4.2 Update path
---------------

The update path and the compare path of a quote change are given below in
clock edges after edge 0, at which the top accepts the quote change. The
figures hold with nothing else queued, and they are also the latency budget:
18 cycles against the limit of 24. The six spare cycles are kept for stages
that timing closure may add.

====  ======================================================================
Edge  Stage
====  ======================================================================
0     quote change accepted into the top's port register
1     spine broadcast register of the slice's row
2     slice ingress register (the FIFO is bypassed when empty)
3     index macro samples the word address
4     run descriptor registered
5     membership macros sample the first word row
6     entries registered, dispatch picks the pair
7     lane input registered, sum read address prepared
8     partial products reduced
9     product registered, sum macros sample the read address
10    sum written and forwarded, compare unit takes the fund
11    FX products first stage, ETF operands registered
12    FX products second stage, ETF products
13    cash added to both sides, ETF product halves summed
14    both tests, flag word registered
15    flag return register in mid-strip
16    slice egress register
17    top holding entry, written from the slice port
18    top output register, ``flag_valid`` high
====  ======================================================================

Lookup handles one quote change a cycle when its run lies in one word row. A
run that spans ``k`` word rows takes ``k`` cycles of membership reads, and the
sequencer delivers up to four entries a cycle to dispatch. Lookup stalls when
dispatch has no room. A quote change with an empty run still passes a marker
through dispatch, which takes one dispatch slot and no bank, so that the
retired-sequence register advances in order.

4.3 Dispatch and sum banks
--------------------------

Bank ``b`` holds the funds with ``fund[0] = b`` at word ``fund[5:1]``, its bid
sums in ``u_sum_bid{b}`` and its ask sums in ``u_sum_ask{b}``, both read and
written at the same word. Dispatch is in order. Each cycle it issues the oldest
waiting entry and, when the next one belongs to the other bank, that one too.
With ``LANES = 1`` it issues one entry a cycle. In a cycle in which the drain
holds back a bank (section 4.5), no entry goes to that bank, and nothing after
a held entry is issued. Entries therefore retire in order, and the
retired-sequence register is exact.

A sum is read at edge N, added to the product in cycle N and written at edge
N+1. Every read of a bank compares its address with the write sampled at the
same edge and, on a match, takes the written word from the forward register.
The macro's read-during-write output is never used. An update that follows one
of the same fund in the next cycle thus sees the first. The add, the forward
multiplexer and the write setup form a single-cycle loop, which is the
slice's critical path (section 12.2).

Dispatch carries four kinds of bank entry, listed below. Every bank entry
holds the bank's read port at its read edge N, whether it uses the data or
not, and writes (if at all) at N+1. Configuration and clear entries take the
dispatch stage for one cycle ahead of quote entries, and lookup stalls
meanwhile, so they are ordered against every update that has reached
dispatch.

=============  ===========================================================  =================
Kind           Action                                                       Compare unit
=============  ===========================================================  =================
UPDATE         read, add the lane products, write bid and ask               gets the write-back
CLEAR          write 0 to the bid and ask sums of one word                  no
CFG_WRITE      write the low 46 bits of one side                            no
CFG_READ       read one side, sign-extended to 64 bits                      no
=============  ===========================================================  =================

A sum clear issues 32 CLEAR entries to each bank, one a bank a cycle.

The retired-sequence register holds the sequence of the newest quote change all
of whose updates in the slice have been written back (or whose marker has
passed). The last entry of a quote change carries its sequence, and the
register takes it at the edge of that entry's write-back. When the last
entries of two quote changes are written back at one edge, the younger sets
the register.

4.4 Compare path
----------------

The compare unit takes at most one fund a cycle, at an edge called the
evaluation edge E. It reads the quote and parameter macros at that edge, and
an evaluation uses the quote word, the parameter word and the FX rate as they
stand after every write made at or before E. A read of the quote or parameter
macro compares its address with a write sampled at the same edge and takes the
written word. The rate comes from the slice's FX copy for the currency that
the currency table (section 4.6) gives the fund. It is looked up one edge
early, when the bank samples the read address or when the drain reads, and an
FX change or parameter write at E is forwarded into it. The products take
edges E+1 and E+2, the cash add E+3, and the tests and the flag word E+4.

The sums and the sequence field depend on the source of the fund, as listed
below.

============  ==========================================  ==========================================
Source        Sums                                        Sequence field
============  ==========================================  ==========================================
write-back    the sums written at E                       the retired sequence after edge E
drain         the sums read at E-1, with a write at       the retired sequence after edge E-1
              E-1 forwarded
============  ==========================================  ==========================================

A fund's sums can therefore already hold its update from the quote change
after the one in the flag (sequence S+1) while other updates of S+1 have not
all been written back. A flag with sequence S is correct if it matches the
sums at S, or the sums at S with the fund's own update from S+1 added.

The compare input is given, in this order of priority, to:

1. the fund of a drain read made at the previous edge;
2. a configuration read of a quote or parameter word, which takes the read
   ports of both macros for one edge and evaluates nothing. While it waits,
   the drain makes no read and no write-back is taken;
3. an UPDATE write-back, when a flag credit (section 4.7) is free.

When both banks write back at one edge, the compare unit takes the one whose
fund is already dirty. On a tie (both or neither dirty) it alternates between
the banks. A write-back that the compare unit takes clears its fund's dirty
bit, and its flag has cause 1. A write-back that is not taken sets its fund's
dirty bit with cause 1.

4.5 Dirty set and drain
-----------------------

The dirty set holds one bit and a two-bit cause for each of the 64 funds. A
fund is marked dirty as listed below, and each mark replaces the cause. When
several marks reach one fund at the same edge, the FX change wins over the ETF
quote and the ETF quote over the write-back.

===============================================  ==========  =================
Event                                            Cause       Edge
===============================================  ==========  =================
UPDATE write-back not taken by the compare unit  1           write-back
ETF quote write                                  2           quote macro write
FX change of the fund's currency                 3           FX copy write
===============================================  ==========  =================

The drain keeps a round-robin pointer for each bank. At every edge a
candidate register takes, for each bank, the first dirty fund at or after that
bank's pointer. The drain reads a candidate's sums at an edge at which no lane
entry reads its bank and the candidate is still dirty, so no write to the bank
follows at the evaluation edge. When both banks qualify, the drain takes the
bank held back for it (below) and otherwise alternates between them. A drain
read needs at least two free flag credits and no waiting configuration read
of a quote or parameter word, whereas a write-back take needs one credit. At
the read the bank's pointer moves to the fund after the one read and the
fund's dirty bit is cleared (a mark at the same edge wins). The compare unit
takes the fund at the next edge with the stored cause. Because the candidate
is registered, one bank can be drained at most every other cycle.

A free-running 5-bit counter lets the drain take a read port from the lanes.
Once every 32 cycles, if the dirty set is not empty and at least two credits
are free, dispatch holds back the lane read of one bank for one dispatch
cycle. When both banks hold dirty funds the held bank alternates, and
otherwise it is the bank that holds them. The hold applies even when dispatch
has no entry for that bank.

The wait bound follows from these rules while flag credits are free and no
configuration access is made. A held bank is free for the drain at the edge
at which the held entry would have read it, and the drain prefers that bank,
so a bank with dirty funds is drained at least once in 64 cycles whatever the
lanes do. The pointer passes a dirty fund only by reading it, so at most 31
other funds of its bank are read before it. A dirty fund is therefore read
within 32 x 64 = 2,048 cycles of its mark, and its flag follows nine edges
after the read. The ``ordering`` run checks this with the lanes saturating one
bank: at most 2,100 cycles from an ETF quote to its flag, and 2,200 cycles for
every fund of the bank after an FX change.

An FX change and an ETF quote go to the dirty set and never straight into the
compare unit. Flag back-pressure never stalls the lanes. While credits are
short, write-backs mark their funds and the drain waits.

4.6 ETF quote and FX sweep
--------------------------

An ETF quote and an FX change reach the compare unit through the drain. Their
paths are given below with idle lanes, in edges after the top's acceptance of
the ETF quote or after the top's FX table write. These are design values, and
only the quote change latency is a target.

====  =====================================================  ============================================
Edge  ETF quote                                              FX change
====  =====================================================  ============================================
0     accepted into the top's port register                  FX table written, FX pulse registered
1     spine row register                                     spine row register
2     slice ETF quote register                               slice FX register
3     quote macro written, fund marked dirty                 FX copy written, funds of the currency marked
4     drain candidate registered                             drain candidates registered
5     drain reads the sums                                   drain reads the sums of the first fund
6     compare unit takes the fund                            compare unit takes the first fund
14    ``flag_valid`` high                                    first ``flag_valid`` high
====  =====================================================  ============================================

The currency table (64 x 4 bits, flops) mirrors the currency field of every
parameter write. It selects the funds of an FX sweep and gives the currency
whose rate an evaluation uses. ``rst_n`` clears it to currency 0 in every
slice, while the parameter words in ``u_param`` are kept. Until a fund's
parameter word is written again, FX sweeps and rate lookups treat the fund as
currency 0, whatever its parameter word holds.

With idle lanes and free credits the drain reads one fund a cycle while both
banks hold dirty funds, and one every other cycle from a single bank. A sweep
of ``n`` funds spread evenly over the banks therefore takes about ``n`` cycles
in each slice.

4.7 Flag queue
--------------

The flag queue in the egress holds 12 flag words. The credit counter is 12 at
reset. It is decremented when a write-back is taken or a drain read is made,
and incremented when a flag leaves the slice or an evaluation ends without a
flag. A flag reaches the queue six edges after its evaluation edge, and its
credit is back one edge after the flag leaves, so 12 credits keep the compare
unit issuing every cycle while flags leave freely, and no flag is ever lost
when ``fl_ready`` is low.

5 Memories
==========

Each slice holds nine macros of the kit, listed below. The two-port macros
are read and written through separate ports.

================================  =====================  ============  ================  ==========================  ========================
Instance                          Macro                  Size (um)     Ports             Read by                     Written by
================================  =====================  ============  ================  ==========================  ========================
``u_index``                       ``fakeram_256x64``     16.72 x 42.0  one read/write    lookup, configuration       configuration
``u_member0``, ``u_member1``      ``fakeram_256x64``     16.72 x 42.0  one read/write    sequencer, configuration    configuration
``u_sum_bid0``, ``u_sum_ask0``    ``fakeregfile_32x46``  6.08 x 16.8   read and write    bank 0 entries, drain       bank 0 entries
``u_sum_bid1``, ``u_sum_ask1``    ``fakeregfile_32x46``  6.08 x 16.8   read and write    bank 1 entries, drain       bank 1 entries
``u_quote``                       ``fakeregfile_64x64``  8.36 x 28.0   read and write    compare, configuration      ETF quote, configuration
``u_param``                       ``fakeregfile_64x64``  8.36 x 28.0   read and write    compare, configuration      configuration
================================  =====================  ============  ================  ==========================  ========================

Each macro sits behind a wrapper (``ram_256x64``, ``regfile_32x46``,
``regfile_64x64``) with its BIST collar, and the macro inside a wrapper is
named ``u_macro``. Index and membership accesses by configuration take one
lookup cycle, because those macros have one port. The sum macros are written
only through dispatch. The quote macro's write port takes an ETF quote first,
and a configuration write of a quote word waits for a cycle without an ETF
quote write to the slice. It can therefore wait without bound while an ETF
quote reaches the slice in every cycle, which is a limitation of this design.
A configuration read of a quote or parameter word takes the read ports of both
macros for one edge (section 4.4).

The read-during-write result of a two-port macro is never used. Every read
(lane, drain, compare or configuration) compares its address with the write
sampled at the same edge and takes the written word. Macros are not cleared by
reset.

The project's simulation models of the three macros have the kit's module and
port names. A write replaces the bits whose mask bit is 1, and a read is
registered at the clock edge at which the read enable is 1 and held
otherwise. The kit's views of these macros are typical only, so every figure
that rests on them (macro timing, with its 10% derate, and macro power) is an
estimate.

6 Top
=====

6.1 Units
---------

The top is built from the units below, with the cells of the top's synthesis
in R4.

===================  ==================  =======================================================  ======
Module               Instance            Function                                                 Cells
===================  ==================  =======================================================  ======
``top_quote_in``     ``u_quote_in``      two-entry skid register, lockstep broadcast with credit  1,042
``top_etf_in``       ``u_etf_in``        two-entry skid register, routing by slice number         598
``top_fx``           ``u_fx``            16 x 24-bit FX table, FX broadcast                       1,121
``top_spine``        ``u_spine``         row registers, configuration bus, reset pipeline         1,928
``top_flag_merge``   ``u_flag_merge``    holding entries, row and round-robin merge, output       6,859
``top_apb``          ``u_apb``           APB slave, crossings to the core clock, registers        1,399
``top_tap``          ``u_tap``           IEEE 1149.1 TAP controller and data registers            476
``top_bist``         ``u_bist``          BIST start, traffic block and result register            460
===================  ==================  =======================================================  ======

Slices 0 to 3 form the left column from bottom to top (rows 0 to 3), and
slices 4 to 7 the right column from bottom to top. Row ``r`` holds slices
``r`` and ``r+4``, and slice ``k`` has ``slice_id = k``.

6.2 Links, spine and flag merge
-------------------------------

Every link port is registered at the top, and ``qc_ready``, ``etf_ready`` and
``flag_valid`` come straight from flops. A two-entry skid register at each
input port keeps ready registered.

The top sends a quote change to all eight slices in the same cycle through the
spine row registers. It holds one credit counter a slice, reset to 8 (the
slice's FIFO depth), sends only when every counter is above 0, decrements all
eight per word sent and increments each on its slice's ``qb_credit``. An ETF
quote goes only to the slice named in its fund number, and only while the
top's registered copy of that slice's ``eq_ready`` is 1. An FX change goes to
all slices.

The flag merge has no row register stage of its own. Each slice writes its
flags from its port into three holding entries beside its row at edge 17 of
the latency path. Each cycle the merge picks one waiting slice in a row and
one row, and moves that slice's oldest flag into the output register at edge
18. A one-entry skid register behind the output register takes the flag when
``flag_ready`` is low, and the merge moves nothing while the skid is full.
The picks are fair by the rules below, which the testbench checks.

* Within a row the merge alternates between the two slices while both have
  flags waiting.
* The rows are served round robin, so while a row keeps flags waiting, at most
  3 flags of other rows pass between two of its flags.
* While a slice keeps flags waiting, at most 7 flags of other slices pass
  between two of its flags.

The top drives ``fl_ready`` of a slice from a flop. A cycle of ``fl_ready`` =
1 allows the slice one word, which reaches the holding entries three edges
later, so ``fl_ready`` stays 1 only while the entries in use after the edge, plus
the words allowed in this cycle and the one before, are fewer than three. Flags of
one slice keep their order, and flags of different slices have no defined
order.

6.3 APB crossing
----------------

An APB access to a core register crosses to ``clk`` as a toggle request with
held address and data, and ``apb_pready`` is low until the response toggles
back. The handshake is held in reset at both ends while either ``rst_n`` or
``presetn`` is asserted, and each reset is synchronized into the other domain.
A core access made while the APB side sees the core in reset completes at
once with ``apb_pslverr``, and so does one that is waiting when the core
enters reset.

The core side keeps a record of an outstanding slice access that is reset only
by ``rst_n``. After ``presetn`` alone, the ``cfg_ack`` of that access is waited
for and discarded before a new slice request is sent. A broadcast write waits
for all eight acknowledgements.

While BIST runs (section 10.2), FX_RATE writes and slice accesses wait on the
core side, so the APB access is stretched by wait states and ends without an
error after the run. CORE_STATUS and FX_RATE reads are answered at once.

7 Address maps
==============

7.1 Slice configuration map
---------------------------

A slice has an 11-bit word address space of 64-bit words (``cfg_addr``),
mapped as below. A membership word holds entry ``2m`` in [31:0] and entry
``2m+1`` in [63:32]. The registers at 0x400 to 0x404 are specified in
Milvus-NAV interface, section 3.2.

=================  ============================================================  ====================
cfg_addr           Target                                                        Access
=================  ============================================================  ====================
0x000 to 0x0FF     index word (``u_index``)                                      read/write
0x100 to 0x2FF     membership word ``m = addr - 0x100``, entries ``2m`` and
                   ``2m+1``, macro ``m[0]``, word ``m[8:1]``                     read/write
0x300 to 0x33F     bid sum of fund ``addr[5:0]``                                 read/write, dispatch
0x340 to 0x37F     ask sum of fund ``addr[5:0]``                                 read/write, dispatch
0x380 to 0x3BF     quote word of fund ``addr[5:0]``                              read/write
0x3C0 to 0x3FF     parameter word of fund ``addr[5:0]``, also the currency
                   table                                                         read/write
0x400              RETIRE_COUNT                                                  read/write
0x401              RETIRED_SEQ                                                   read
0x402              FLAG_COUNT                                                    read/write
0x403              SUM_CLEAR                                                     write
0x404              STATUS                                                        read
0x405 to 0x7FF     none, reads 0, writes ignored
=================  ============================================================  ====================

7.2 APB map
-----------

The APB space uses byte addresses and 32-bit data, and ``paddr[1:0]`` is
ignored. The map is given below, and Milvus-NAV interface, section 3.1,
gives every register's fields and reset value.

==================  ===================  ===========  ======
paddr               Register             Access       Domain
==================  ===================  ===========  ======
0x0000              ID                   read         pclk
0x0004              SLICE_SEL            read/write   pclk
0x0008              WDATA_HI             read/write   pclk
0x000C              RDATA_HI             read         pclk
0x0010              CORE_STATUS          read         core
0x0040 to 0x007C    FX_RATE[0..15]       read/write   core
0x4000 to 0x5FFC    slice word window    read/write   core
other               error                none         pclk
==================  ===================  ===========  ======

8 Clocks and resets
===================

8.1 Clocks and crossings
------------------------

The design has three clocks, asynchronous to each other. They are listed
below.

======  ==========================  ============================================
Clock   Period                      Domain
======  ==========================  ============================================
clk     1.024 ns (10 ns in shift)   links, slices, FX, spine, merge, BIST
pclk    10 ns                       APB slave and its registers
tck     20 ns                       TAP
======  ==========================  ============================================

The crossings between them are listed below. No other signal crosses a clock
domain.

==========================  ==============  ===================================================
Crossing                    Direction       Scheme
==========================  ==============  ===================================================
APB request                 pclk to clk     toggle through two stages, address and data held
APB response                clk to pclk     toggle through two stages, read data held
core reset                  clk to pclk     ``rst_n`` through a pclk reset synchronizer
APB reset                   pclk to clk     handshake reset, low while either reset is
                                            asserted, through a clk reset synchronizer
BIST start                  tck to clk      two-stage synchronizer of the start register
BIST done                   clk to tck      two-stage synchronizer
BIST fail bits              clk to tck      no reset, loaded only with done, taken only
                                            while the synchronized done is 1
==========================  ==============  ===================================================

8.2 Resets
----------

Each clock has its own active-low reset, asserted asynchronously and released
through a synchronizer in its own domain (``reset_sync``). Two ordinary flops
follow the synchronizer before any logic uses the reset, so that assertion
also reaches the synchronous-reset flops at a clock edge, never part-way
through a cycle. Every functional flop has a synchronous reset from its local
reset. Only the synchronizers and the TAP flops have asynchronous resets.

The core reset reaches the slices through a pipeline in the spine, where each
slice registers it once more. The top's units register it once as well, and
``qc_ready``, ``etf_ready`` and ``flag_valid`` take it one stage earlier than
the logic behind them. The edges are given below, counted from the first
``clk`` edge after ``rst_n`` changes. Each is one edge later when the change
falls too close to that edge for the synchronizer.

===============================================================  =========  =========
Event                                                            Assertion  Release
===============================================================  =========  =========
core reset out of the synchronizer and alignment flops           2          4
spine pipeline register to the slices and the top's units        4          6
``qc_ready``, ``etf_ready`` and ``flag_valid`` low, or           5          7
``qc_ready`` and ``etf_ready`` high again
slices and the top's link logic reset, or their first edge out   6          8
of reset (the first transfer)
===============================================================  =========  =========

The links therefore leave reset at the same edge as the slices. The APB side
sees the core leave reset through its own synchronizer, about four ``pclk``
cycles after the release, and answers core accesses with ``apb_pslverr``
until then. The effect and minimum length of each reset are given below.

===========  =====================================================  ==============  ======================================================
Reset        Clears                                                 Minimum         Reason
===========  =====================================================  ==============  ======================================================
``rst_n``    all core flops of the top and the slices but the       64 clk cycles   The APB side sees the reset through its pclk
             BIST fail bits, the FX rates, the currency tables,                     synchronizer and alignment flops and clears its end
             both ends of the APB handshake, the record of an                       of the handshake within four pclk cycles (40 ns, 39
             outstanding slice access                                               clk cycles), and the core end follows within three
                                                                                    clk cycles. 64 cycles cover this and the spine
                                                                                    pipeline.
``presetn``  the APB slave and its registers, both ends of the      4 pclk cycles   Assertion reaches the pclk flops after the two
             APB handshake                                                          alignment flops and clears them at the third edge.
                                                                                    The core side sees ``presetn`` through a two-stage
                                                                                    clk synchronizer within three clk cycles.
``trst_n``   TAP state (Test-Logic-Reset), instruction register     1 tck cycle     The TAP flops clear asynchronously, so no ``tck``
             (IDCODE), BIST start register                                          edge is needed during the reset.
===========  =====================================================  ==============  ======================================================

Macros are not cleared by any reset. A reset of one domain alone leaves the
others running, and Milvus-NAV interface, section 4, gives what each one
does at the ports.

With ``test_mode`` = 1 every synchronizer is bypassed, and each reset pin acts
directly as its domain's synchronized reset. With ``scan_en`` = 0 and the
reset pins high the design then works as in functional use. The raw ``rst_n``
pin is the core reset, so ``qc_ready``, ``etf_ready`` and ``flag_valid`` fall
at the third ``clk`` edge after its assertion. After its release ``qc_ready``
and ``etf_ready`` rise at the third ``clk`` edge, and the first transfer is
made at the fourth. The APB side answers core accesses with ``apb_pslverr``
while the pin is low.

9 Modes
=======

The modes below have the same names in every constraint file and sign-off
configuration. The slice has the first four, and the top has all five. The
case analysis is set on the top's ports, and ``test_mode`` and ``scan_en``
reach every slice as buffered nets with no register at either level, so it
holds at every scan enable and clock-gate test enable.

==========  ==========  ===========  =========  ====================================================
Mode        clk         test_mode    scan_en    Other case analysis
==========  ==========  ===========  =========  ====================================================
func        1.024 ns    0            0          BIST collars in functional select
shift       10 ns       1            1          ``pclk`` driven by the tester at 10 ns
capture     1.024 ns    1            0          at-speed launch and capture
mbist       1.024 ns    0            0          BIST collars in BIST select
tap         1.024 ns    0            0          collar select free, TAP and BIST handshake timed
==========  ==========  ===========  =========  ====================================================

``pclk`` (10 ns) and ``tck`` (20 ns) are defined in every mode of the top.

10 Test
=======

10.1 Scan
---------

Full scan uses the kit's scan flop and the ``ICGx1`` clock gate, whose test
enable is ``scan_en``, so every gated group shifts. Clock gates sit on the
wide register groups that load under an enable: the ingress FIFO storage, the
flag queue storage, the FX copy, the currency table, the top's FX table, the
top's flag holding entries and the 64-bit configuration holding registers.
The asynchronous flops of the reset synchronizers and the TAP flops are not
scanned, and the tester does not shift ``tck``.

Each slice has 16 chains whose lengths differ by at most 4 flops, stitched in
placement order. Each slice chain ends in a lockup latch (``DLLx1``, open
while ``clk`` is low). The top has 8 chains of its own flops. Each starts with
its share of the ``pclk`` flops, passes a lockup latch clocked by ``pclk``, and
continues through ``clk`` flops to its output. Once the top's clock tree is
built, each of its chain segments is walked again so that a shift hop to a
flop of another clock leaf counts 5 um longer than it is; this keeps most hops
on one leaf, whose shared tree leaves little skew for hold at FF, and keeps
each segment's flops, first net and last flop. The 24 scan channels are given
below.

=============  ==================  ======================================================  ===================
Channel        Input               Path                                                    Output
=============  ==================  ======================================================  ===================
k = 0 to 15    ``scan_in[k]``      chain k of slices 0, 1, 2, 3, 4, 5, 6, 7 in that order  ``scan_out[k]``
16 to 23       ``scan_in[k]``      top chain k - 16                                        ``scan_out[k]``
=============  ==================  ======================================================  ===================

Every passage from one clock tree to another (slice to slice, and ``pclk`` to
``clk`` at the top) therefore passes a lockup latch. In the RTL the top wires
channels 0 to 15 through the slices, and each slice ties its ``scan_out`` to
0, so ``scan_out`` is 0 until the flow inserts scan.

Outside shift every SE pin is held at 0 by ``scan_en``, and each ``scan_in``
bit loads only scan inputs (the SI pin of a chain's first flop, or a slice's
``scan_in``), through the port's own buffer, which the chain check proves on
the final netlists. The slice's clock tree stage puts a BUFx4 beside each of
its 32 scan ports, since the chains are stitched after placement has
buffered the ports (R31). The paths
from ``scan_in`` are then false in the functional, capture, BIST and TAP
modes. Those into the top's ``pclk`` flops still cross from ``clk`` to
``pclk`` and are bounded by one ``pclk`` period.

10.2 Memory BIST
----------------

Each slice runs March C- on its nine macros in parallel with solid
backgrounds (all 0, all 1)::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The engine walks the 256 word addresses, and each macro takes part at the
addresses within its own depth. A mismatch sets the macro's fail bit. The
slice's fail bits are ordered as below.

=====  ================
Bit    Macro
=====  ================
0      ``u_index``
1      ``u_member0``
2      ``u_member1``
3      ``u_sum_bid0``
4      ``u_sum_ask0``
5      ``u_sum_bid1``
6      ``u_sum_ask1``
7      ``u_quote``
8      ``u_param``
=====  ================

A run is started by a 0 to 1 change of the TAP's start register (section
10.3), synchronized into ``clk``, and proceeds as follows.

1. At the rising start the top stops sending quote changes, ETF quotes, FX
   changes and configuration requests to the slices, and CORE_STATUS shows a
   run in progress.
2. The top waits until every slice has returned all its quote credits and no
   configuration request is outstanding, then raises ``bist_start`` to all
   eight slices.
3. It waits until ``bist_done`` of every slice has fallen, and then until all
   eight are 1 again.
4. The run ends. The top's done bit is set and the 72 fail bits are loaded,
   and traffic is let through again.

A start register that is still 1 when the core leaves reset does not start a
new run. A new run needs the register to be written to 0 and then to 1.

The engine makes 10 operations at each of 256 addresses, one a cycle, so no
run lasts less than 2,560 cycles. A run lasts from the rise of the start
register to the done bit, about 2,570 cycles with idle slices, plus the time
the slices take to empty their quote FIFOs. Traffic is let through at the
edge that sets done. CORE_STATUS shows done one APB read
later, since the read crosses to ``clk`` and back. In the testbench's
``bist`` run, with idle slices, done is set 2,570 cycles after the start
register rises, and the CORE_STATUS poll first shows it 80 cycles later.

A passing run leaves every word at 0, which in the index is a 64-entry run
from entry 0, not an empty one, so every table must be reloaded after BIST.

10.3 TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
selects IDCODE and clears the start register, and Capture-IR loads
``4'b0001``. The instruction register and the start register take their new
values on the falling edge of ``tck``. TDO changes on the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR. The TDO pad's enable
(``tdo_en``) comes from a flop on the falling edge of ``tck``, is 1 exactly
while Shift-IR or Shift-DR is shifted, and is cleared by ``trst_n``. The
instructions are listed below.

================  =========  ======  ================================================================
Instruction       Code       Bits    Data register
================  =========  ======  ================================================================
IDCODE            0001       32      ``32'h1A4E_0A01``
MBIST_START       1000       1       Capture-DR loads the start register, Update-DR copies the bit
                                     to it (a level)
MBIST_STATUS      1001       73      [0] done, bit ``1 + 9s + k`` fail of slice ``s`` macro ``k``,
                                     loaded at Capture-DR
BYPASS            1111       1       bypass, also selected by every other code
================  =========  ======  ================================================================

The done bit reaches ``tck`` through a two-stage synchronizer, and the fail
bits read 0 while the synchronized done bit is 0. The fail bits have no reset
and load only at the edge that sets done. A core reset clears done, but the
synchronized copy stays 1 for up to two more ``tck`` edges, and the fail bits
it unmasks are still those of the run that set done.

11 Floorplan
============

11.1 Top
--------

Two columns of four slices stand on either side of a vertical spine. Slices
0 to 3 are placed R0 with their ports on the east edge, and slices 4 to 7 MY
with their ports on the west edge, so that every slice faces the spine. The
top flow computes the die at run time from the slice outline: a 10 um margin
on every side, a 10 um spine and 8 um between rows, each snapped down onto the
site grid (the south and north margins aim 0.2 um short so that the slices
can move onto the pin tracks). The die of run R15, built on the frozen
slice outline of 294.7 x 73.7 um (R13), is given below.

=============================  ====================================  ===========
Dimension                      Sum                                   um
=============================  ====================================  ===========
Width                          9.9 + 294.7 + 9.8 + 294.7 + 10        619.1
Height                         9.8 + 4 x 73.7 + 7.9 + 7.7 + 7.9      337.9
                               + 9.7
=============================  ====================================  ===========

In R6 the channels as built were a spine of 9.99 um, row channels of 7.81 um
and margins of 9.78 to 10.00 um, all within the 10 um limit. From R10 the
slice array stands two sites (0.108 um) further west, so that the west
column's pins do not fall just across a line of the global router's grid:
the west margin is 9.88 um. The east column moves west by whole sites until
its edge lies 0.15 to 0.35 um past a line of that grid, so that its pin
centres fall into the cell that the edge cuts, which gives a spine of
9.774 um (R15). Each slice keeps M6 free over its inner 20 um but for its
straps and pin stubs, so that the spine's vertical buses can jog onto M7 over
the slices' inner ends. The first slice routed so did not converge (R12),
because the keep-out falls on the crowded port band; with the input hold
budget and the registered configuration decode it routed clean (R13). The top's logic is placed in the spine, in the row channels next to it
and in the bottom and top margins. The link ports and ``clk`` are on the
bottom edge and APB, TAP, test, ``rst_n``, ``pclk`` and ``presetn`` on the top
edge, each group within a 40 um band centred on the spine. The top routes
signals on M7 over the slices and on M2 to M7 in the channels.

The M6 blockage over the rest of each slice is wide enough to call for
72 nm of M6 spacing, which the router did not always keep where its wires
end or jog at the open band's outer edge (R26 to R29). The ECO therefore
lines that edge with a 40 nm M6 blockage while it routes, so that top wires
stay 112 nm clear of it (R30). Every input port meets a buffer first.
Placement buffers the ports, and the ECO adds a buffer at each port that
the scan stitch wires after placement (``scan_in[16]`` to ``scan_in[23]``)
or ties to logic beside the port (``scan_en``, ``test_mode``) (R30).
A slice's output pin cannot be resized, and placement may put its loads
far from it: in R32 ``fl_data[218]`` ran 125 um from ``u_slice2``'s pin to its
one load (513.4 ps of slew at SS). The ECO therefore gives each slice-driven
net over its slew limit a BUFx6f that takes over its loads. Beside the pin
it still drove the whole wire (401.9 ps, R34), so it stands halfway along
an L from the pin to its loads, in the nearest channel (R36). The ECO's
upsizing looks for pins over 304 ps, 5% under the limit, and sizes a
driver for 240 ps, since the reroute moved slews by up to 65 ps in R34
(``place9186``: 261.5 ps in the ECO's estimate, 326.1 ps at sign-off).
The ECO keeps the wires of long nets with setup slack to spare, except
those with a load short of the hold margin, since a held net cannot take a
hold buffer: in R32 a held scan stitch missed hold by 17.1 ps at FF.

11.2 Slice
----------

The slice is a strip of 294.7 x 73.7 um (R13; 293.9 x 74.0 um in R5), sized by the flow from the
synthesized area at 52% utilization with an aspect ratio of 4. Data enters at
the east edge, flows west through lookup, lanes and sums to the compare unit,
and the flags return east. The regions as placed in R3 are given below for
orientation R0, from the west edge.

============  ===============  ===============================================================================
Region        x (um)           Contents
============  ===============  ===============================================================================
Compare       0 to about 125   ``u_quote`` and ``u_param`` at the west edge, FX copy, dirty set, compare
                               datapath, which flows around the sum macros
Sums          60 to 88         two columns of two sum macros, one macro at each long edge, adders beside them
Lanes         about 125 to     lane multipliers and dispatch over the full height
              204
Lookup        204 to 264       ``u_member0``, ``u_member1`` and ``u_index`` at the south edge, sequencer above
Port band     264 to 294       all ports, ingress, egress, configuration, BIST engine
============  ===============  ===============================================================================

The compare unit was planned for the west 60 um and spreads over 125 um
because of its size (R1). The lookup macros are placed from the west edge of
the port band and the lanes between take up any change of width.

Every signal pin of the kit's macros is on M4 along one long side, the west
side in R0. Each macro is placed R0 or MY, none is turned by 90 degrees, and
every pin side keeps a channel of at least 3 um. The macros are placed by
script, not by the macro placer, as given below (x of the macro's west side
from the west edge of the core).

==============  ========  ======  ======  ============================================
Macro           Edge      x (um)  Orient  Pin side
==============  ========  ======  ======  ============================================
``u_quote``     south     0       MY      east, toward the compare logic
``u_param``     north     14.0    MY      east, toward the compare logic
``u_sum_bid0``  north     60.0    MY      east, toward the bank 0 adders
``u_sum_ask0``  south     60.0    MY      east, toward the bank 0 adders
``u_sum_bid1``  north     81.9    MY      east, toward the lanes
``u_sum_ask1``  south     81.9    MY      east, toward the lanes
``u_member0``   south     204.1   R0      west, toward the lanes
``u_member1``   south     225.7   R0      west, toward ``u_member0``
``u_index``     south     247.3   R0      west, toward ``u_member1``
==============  ========  ======  ======  ============================================

The three lookup macros take 3 x 16.72 um with two gaps of 4.92 um, 60 um in
all. All 459 signal pins of the slice are on the east edge, alternating
between M4 and M6 in interface order with a gap between interfaces, at a
pitch of about 0.15 um, which is about 0.29 um on each layer.

11.3 Clock tree
---------------

The clock enters at the bottom of the spine and runs up to a root at
mid-height. From there an equal-length tree feeds the four rows (root, two
branches, four row taps), and each row tap splits into two equal branches to
the clock pins of the row's two slices. The row taps are held within 20 ps of
each other, since up to 80 ps of the 100 ps hierarchy budget is spent inside a
slice. The top balances its own flops against each slice's insertion delay as
the slice's timing view states it. The top is placed, clocked and routed
against the routed slice's views. The views of the slice's clock tree stage
exist before the slice is routed and let the top start early, but their
insertion differs from the routed slice's by up to 16 ps (R16), so a top
built on them is not balanced for sign-off. The top's register tree uses
leaf clusters of up to 80 um, since its registers lie in the narrow spine
and row channels (R17). Where a branch point of the tree builder falls on a
slice, the builder puts the buffer on the nearest free site, which in R17 was
up to 130 um from its loads. The leaf buffers of the flag merge's gated trees
stood in the spine, and their routed wires gave clock-pin slews up to 224 ps.
Each of the builder's buffers is therefore moved to the centroid of its
loads, leaves first, and off any slice into the nearest channel before the
gated branches are balanced (R20).
The placement's estimate misses a late tail of the register tree that the
global route shows: leaves hung 70 to 110 um from their parent and the
builder's delay chains stood in front of some clock gates (R25). The route
stage therefore reshapes the tree on the global route, before the slices
are balanced against the top. A late leaf is split onto a buffer of its
own and a late gate is moved to an earlier tree net within 20 um (R25). A
gate or leaf whose registers are more than 15 ps ahead of the ungated
registers' median gets a BUFx2 in front, and one more than 20 ps behind it
takes its clock one stage up (R27). In R27 the whole chip's registers span
95.6 ps at SS and 75.9 ps at FF. The routed wires add 8 to 10 ps to the FX
gates' registers and 44 to 53 ps to the flag merge's gated registers over
the global route's figures. The slice clock pins spread 20.9 ps at SS,
with rows 2 and 3 the latest (R27), because the slice tree's upper branch
was routed 10.9 ps later than the lower one. The ECO therefore gives each
branch buffer the strongest weaker cell of its family that brings the
slice clock pins within 1 ps of their nearest spread on the extracted
route, with its net's slew within 60 ps. In R29 the lower branch took a
BUFx12, and the pins lie within 11.9 ps at SS and 15.0 ps at FF, the whole
chip's registers within 86.3 and 75.7 ps.
On the first top built by ``make signoff`` on the R31 slice (R32) the
router took the lower branch's wire to row 1 17 um west of the spine and
back over four layers, and the slice clock pins spread 38.9 ps at SS on the
extracted route, 31.4 ps after the branches' trim. The ECO therefore also
gives each row buffer, and then each slice's leaf buffer, the weaker cell of
its family that brings its slices nearest the latest slice clock pin at
both corners, and takes a level back when it does not narrow the spread
(on R32's route: 22.8 ps in the ECO's estimate, the rows' cells taken and
the leaves' taken back; 7.2 ps at SS and 21.1 ps at FF after the reroute,
R33; 7.8 and 21.5 ps in R34).
The tree builder's net repair puts wire buffers on long leaf nets, and the
tree stage's move of its buffers to their loads leaves them where they
were. In R32 the wire buffers of the flag merge's gated trees stood 50 to
70 um east of their registers, and the leaf buffers above them had
followed them there: 59 clock pins were over 60 ps at TT, up to 133.8 ps.
Moving each such driver back to its registers and giving far groups of
registers a copy of the driver clears every clock-pin slew miss (R33), but
made after the ECO's timing repair it left 106 hold misses at FF (up to
33.9 ps) and a whole-chip spread of 103.6 ps, since the repair never saw
the new clock. As a stage of its own between the route and the ECO, with
a reroute and extraction of its own, it again brought the register pins
over 60 ps at TT from 53 to 6; but it moved the drivers' parents up the
tree with them into the spine, whose rerouted nets came out far longer
than their distance, and the gated trees' latencies moved by up to 1.4 ns
(R35). The step is not in the flow. Instead the tree stage now moves the
builder's wire buffers on clock nets to their loads with its own buffers,
leaves first, so that the leaf buffers above them follow them back: on
R32's placement the register pins over 60 ps at TT in the placement
estimate fell from 59 to 8, and on the global route the pins over 60 ps
at SS from 87 to 25 (worst 128.0 to 72.7 ps), with setup +14.4 ps and
hold -18.0 ps at FF after the route stage's repair and balance (R32's
tree: +2.3 and -35.6 ps). The route has not yet run on it.
``pclk`` and ``tck`` have small trees of their own at the top edge.

Inside the slice, the tree builder's tree is changed in two ways. Each macro
has a clock buffer of its own, fed one level above the nearest leaf, because
a macro clock pin loads as much as a whole leaf. A buffer is added behind
each clock gate whose registers arrive more than 8 ps ahead of the ungated
registers' median, because the tree builder clocks the gates from a shallow
tree of their own. The routed slice's register arrivals span 52.7 ps at SS
(R9).
A register more than 30 um from its leaf buffer gets a BUFx4 of its own,
fed from the net above the leaf and shared by registers within 10 um of each
other. In R19 two flops in the gap between two macros hung 49 um from their
leaf buffer and had 81.0 ps of clock-pin slew at TT. Every BUFx8 and BUFx12f
clock buffer is moved over the nearest pair of core straps in its row and
fixed there, because at the row ends beside the macros' halos the rails fed
them from one side only (R19: 0.72% of drop at the macro clock buffers,
R31: 0.35%).

11.4 Power grid
---------------

The slice uses M1 and M2 rails, M5 straps (0.12 um at 5.4 um pitch) over the
rows, M5 straps at 1.08 um pitch over the macros, which meet the macros' M4
supply bars, and M6 straps (0.288 um at 5.4 um pitch) along the strip, which
are the slice's supply pins. Each macro draws its power through the vias
where those straps cross its supply bars, so the strap pitch over the narrow
sum macros sets the slice's worst static drop. At the top, bumps on a 50 um checkerboard of VDD and VSS sit on the M9
straps. The grid's straps are given below.

=====  ==========  ==========  ================================================
Layer  Width (um)  Pitch (um)  Placement
=====  ==========  ==========  ================================================
M9     1.9         10          two straps of the bump's net under each pad
M8     1.5         5           a strap of each net within 1.25 um of every bump
M7     0.544       10.8        one pair down the middle of the spine
M6     0.288       2.7         spine, channels and margins
M5     0.12        5.4         two pairs in the spine, the rest at the same pitch
=====  ==========  ==========  ================================================

The M7 straps connect to the slices' M6 supply pins where they cross them.
The grid leaves 0.2 um above and below each slice, against the placement
halo of 0.5 um, so that the M5 straps reach the first row of every channel.
In R17 the grid stopped at the halo and the first row above the slices'
edges hung on vias at the margin and the spine only, which gave 15.9% of
drop at the register tree's delay buffers in the west channels; with the grid
above, the top's worst drop from the bumps is 1.60% on VDD and 1.56% on VSS
at the peak window's 265 mW (R20). Bumps of one rail stand about 71 um apart
diagonally. Where an M5 strap starts at a slice's halo inside an M6 strap,
the grid generator puts a via on the short overlap whose M6 enclosure stands
out of the strap, which the deck flags as a bent M6 shape and which touched
signal wires in R20. Those vias are removed, and the M5 strap meets the next
M6 strap of its net 2.7 um further on (R21).

Every M5 strap is centred on an M3 track, so that the M3 patches of its via
stacks cover whole tracks. Patches 12 nm off the grid gave three M3 shorts
in the spine in R22. The two straps of a pair stand 96 nm apart, a gap that
the router takes as room for one wire but the deck's spacing to a wide
strap does not (R26), so the ECO closes every such gap while it routes.

12 Budgets
==========

12.1 Area
---------

The slice's area is given below from the synthesis of R1 and the placement of
R3. The plan's estimate of 27,000 cells at 0.14 um2 is shown for comparison.

=======================================  ==============================  ===========  ===========
Item                                     Basis                           Plan (um2)   Built (um2)
=======================================  ==============================  ===========  ===========
Standard cells                           27,000 x 0.14, synthesis R1     3,800        8,245
Macros                                   3 x 702.2 + 4 x 102.1 + 2 x
                                         234.1                           2,984        2,984
Core at 52% utilization                  (cells + macros) / 0.52         13,000       21,600
Strip                                    230 x 58, R3 outline            13,340       21,832
=======================================  ==============================  ===========  ===========

The cell count was missed by a factor of about 2.3 (62,732 cells at ``LANES
= 2``), with the compare unit alone at 28,021 cells. The flow sizes the outline
from the synthesized area, so the strip grew to 295.1 x 74.0 um, and after
placement and repair the utilization is 53.4% (R3). ``LANES`` stays 2 (section
1.4), and nothing was padded or cut to meet the estimate. The top's own logic
is 13,883 cells (2,540 um2, R4), of which the flag merge takes 6,859.

12.2 Timing
-----------

Setup is checked at SS, 0.63 V, 100 C, and hold there and at FF, with 5% OCV
and a 10% derate on the typical-only macro views. The uncertainty is 30 ps for
setup and 8 ps for hold. The port budgets are given below.

==============================  ========================  =======================================
Ports                           Budget outside the block  Left inside at 1.024 ns
==============================  ========================  =======================================
``qc_*`` inputs                 460 ps                    534 ps to the port register
``etf_*`` inputs                510 ps                    484 ps to the port register
``flag_*`` outputs              410 ps                    584 ps from the output register
``apb_*``                       5 ns                      pclk, 10 ns period
``tms``, ``tdi``                10 ns                     tck, 20 ns period
``tdo``, ``tdo_en``             10 ns                     none, not met
slice ports                     560 ps                    434 ps to or from the port register
==============================  ========================  =======================================

TDO and its enable change on the falling edge of ``tck``, as IEEE 1149.1
requires, and the receiver takes TDO on the rising edge. Both are timed
against the rising edge with the 10 ns output delay, so the budget ends at
the launching edge and both ports miss it by their launch-to-pin delay
(run R42: ``tdo_en`` by 136.4 ps at SS, 102.8 ps at TT and 84.0 ps at
FF, ``tdo`` by 134.2, 101.3 and 82.5 ps). Only a TDO that changes on the rising edge could meet
it, and the standard does not allow that. Every functional signal between
top and slice is registered on both sides, and the slice gives its ports 560 ps
of outside delay (55% of the period). For hold, a slice's link inputs count
25 ps of early arrival from outside, because the top drives each of them from
a scan flop whose clock-to-output is at least 28 ps at FF. Outside the shift
mode the scan ports and the chain hops between slices are not timed, because
every SE pin is ``scan_en``. The project's flat-timing script checks the
joined paths.

The sum loop is the slice's critical single-cycle path. The macro's 218 ps
clock-to-output and 50 ps setup become 240 ps and 55 ps with the derate, which
leaves 1,024 - 30 - 240 - 55 = 699 ps for the forward multiplexer, the 46-bit
add and the wires.

At placement (R3) the sum loop has a slack of +269 ps at SS. In R3 the FX
products of the compare unit missed by 28.8 ps. With those products
registered in carry-save form (R5) the slice meets setup at placement with
+22.9 ps, the worst path being a lane product, and the top placed on the
slice's views meets with +22.0 ps (R6). These are ideal-clock figures at SS.

12.3 Clock skew
---------------

The skew budgets are given below. Skew is measured by the project's script on
flat timing of the routed top with all eight slices.

===============================  ========
Scope                            Budget
===============================  ========
Inside a slice                   80 ps
Through the hierarchy            100 ps
Between the top's row taps       20 ps
===============================  ========

12.4 Power and IR drop
----------------------

The power estimate is given below. Macro power is taken as 1.5 mW for each
256x64 and 0.5 mW for each two-port macro, because the kit's views carry a
placeholder energy. Power analysis therefore uses copies of the views with
their internal power removed.

====================================  ============================  ==========
Item                                  Basis                         mW
====================================  ============================  ==========
Slice macros at peak                  3 x 1.5 + 6 x 0.5             7.5
Slice logic at peak                   estimate                      7.5
Top logic at peak                     estimate                      8
Design at peak                        8 x 15 + 8                    about 130
====================================  ============================  ==========

The logic figures were estimated for 27,000 cells a slice, so sign-off power
is expected to exceed them. The total is about 0.6 W/mm2 over the derived die. Peak is the phase of the workload run in
which quote bursts fill both banks of every slice while an FX sweep runs. The
workload prints ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` around it,
and sign-off averages power over that window. Table loading and other set-up
stay outside it.

The requirement is 3% static drop on each rail at 1.25 times peak power.
Static drop is linear in current, so it is checked as 3% / 1.25 = 2.4% at
peak. The levels' drops add, and the limit is shared out as 0.5% inside a
slice (supply pins to cells) and 1.9% at the top (bumps to the slice pins and
the top's cells).

12.5 Cell mix
-------------

LVT is the main threshold flavour. SLVT is used only by timing repair and must
stay at or under 25% of cells, for the chip's leakage budget. Hold buffers must
stay under 8% of cell area. The macro inputs need hold buffering at the fast
corner, so this budget is watched from the first routed run.

12.6 RTL freeze
---------------

The RTL is frozen at commit ``13023f1``, whose last change registered the
configuration decode's outputs to the lookup unit (R13). The outline figures
of the frozen RTL are given below, from the slice's synthesis and floorplan
and the top's floorplan of R13 and R15.

====================================  ========================
Figure                                Value
====================================  ========================
Slice cell area, synthesized          8,190.4 um2
Slice macro area                      2,983.5 um2 (9 macros)
Slice core at 52% utilization         293.652 x 73.170 um
Slice outline                         294.732 x 73.710 um
Top die                               619.120 x 337.850 um
Top spine                             9.774 um
====================================  ========================

After the freeze an RTL change needs a reason from a report, a review or a
failing test. The remaining setup misses of the routed slice (R13) are left
to the ECO stage.

Four changes have been made since the freeze, three of them to the top. In
the slice, a configuration write to a quote word stores all 64 bits, and
the same-edge forward register carries them, where both held only
[47:0]. With those 16 more flops the slice's floorplan comes out one row
taller, 293.976 x 73.980 um, and the top die 617.824 x 338.930 um (R40). In
the top, the BIST fail bits have no reset and load only with done, so a
core reset leaves them steady while the TAP's synchronized done bit is 1,
and the TAP drives ``tdo_en`` from a falling-edge flop. The fourth change
is older. Sign-off's ``equiv`` and ``rtl`` checks of R17 to R22 found the
slices' 128 scan inputs tied to 0 in the RTL and wired into the channels by
the stitching, so the RTL now wires scan channels 0 to 15 through the slices
in spine order (``scan_in[k]`` to chain k of slices 0 to 7 and on to
``scan_out[k]``), and the stitching only traces them. The top's own chains
(scan ports 16 to 23) are still stitched after placement.

13 Verification
===============

13.1 Testbench runs
-------------------

The self-checking top-level testbench tests every slice where it stands,
against the reference model, and checks the sequence and cause of every flag.
Each run is selected with ``+test=NAME``, and they are listed below.

=================  ==========================================================================
Run                Checks
=================  ==========================================================================
workload           peak throughput (``quotes_per_kcycle``, ``updates_per_kcycle``), the
                   peak window for power
latency            18 cycles to the first flag (``flag_latency_cycles``), exactly one flag
                   for each touched fund
backpressure       ``flag_ready`` low through an FX sweep and for 600 cycles at peak load,
                   no flag lost or repeated, ``qc_ready`` kept high, merge fairness
reset_core         ``rst_n`` alone in mid-traffic, at its minimum length and in test mode
reset_apb          ``presetn`` alone in mid-access, with a slice access outstanding
reset_tap          ``trst_n`` alone, with ``tck`` stopped
reset_all          all resets together, from a random state
config             every table and register, sum clear and sum accesses against updates,
                   quote word writes during an ETF quote stream, all 64 bits of a quote
                   word written by configuration and [63:48] = 0 after an ETF quote
ordering           back-to-back updates, ETF quotes and FX changes on one fund, the drain
                   wait bound with one bank saturated
runs               run descriptors: empty, 1 to 63 entries, 64 entries, wrap at entry 1023,
                   FX sweeps after a core reset
bist               March C- through the TAP, the run length (the first CORE_STATUS read that
                   shows done ends 2,560 to 2,800 cycles after the start register rises),
                   fail bits, TDO and ``tdo_en`` on the falling edge, a core reset just
                   before a status capture, ``trst_n`` after a run
random             random traffic, FX and parameter writes and sum reads against the model
=================  ==========================================================================

A flag is accepted when it matches the evaluation of the fund's sums at the
flag's sequence, or of those sums with the fund's update from the next quote
change (section 4.4), with any parameter word, quote word and FX rate in force
between the quote change and the flag.

The bench cannot force a fault inside the design, so ``make bist-fault``
builds it once more with a stuck read bit in one macro model of slice 5 and
runs ``bist``. The status captured in the two ``tck`` edges after a core
reset must still show the run's fail bits with done, and 0 after them.

13.2 Estimates and the runs that replace them
---------------------------------------------

The figures below are the plan's estimates and the runs that have replaced
them or will replace them.

====================================  =============  ==============================================
Figure                                Estimate       Run and result
====================================  =============  ==============================================
Slice cells, cells by unit            27,000         trial synthesis R1: 62,732 at ``LANES = 2``
Top cells                             14,000         top synthesis R6: 15,343 (per-row registers)
Slice outline and utilization         230 x 58 um,   floorplan R13: 294.7 x 73.7 um, 52.0%
                                      52%
Power at peak                         130 mW         sign-off power with the peak window (not run)
IR drop                               0.5%, 1.9%     sign-off IR with the peak window (not run)
Skew                                  80, 100 ps     skew script on flat timing (not run)
BIST run length                       2,600 cycles   ``bist``: 2,570 cycles to done
====================================  =============  ==============================================

Macro timing and macro power rest on the kit's typical-only views, so the
figures that depend on them stay estimates after sign-off.
