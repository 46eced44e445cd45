==================================
R8  Slice clock tree
==================================

1. Run
======

The clock tree stage (``make cts-nav_slice``, ``flow/nav_slice/cts.tcl``) was
run three times on the stitched slice of R5 (``3_scan.odb``), 8 threads, slow
and fast Liberty loaded. Each run takes about 3 minutes. Arrivals below are
the clock arrival at every register and macro clock pin, placement
parasitics, clock wires estimated with M5's resistance, read by a short
script on the saved tree.

2. Cause and fix
================

In the first run the macros sat on the leaf nets of the register tree. A
macro clock pin loads 25 fF, as much as a whole leaf, so the leaves with a
macro were slow and the macros came last (``u_quote.u_macro/rclk`` at
382.1 ps against a median of 315 ps). Each macro now has a BUFx12f of its
own, fed from the net one level above the nearest leaf.

The tree builder also clocks the 102 clock gates from a shallow tree of
their own (``Clock net "clk" for macros has 102 sinks``), so the registers
behind a gate came 40 to 70 ps ahead of the ungated ones. After the tree is
built, a BUFx4 is added behind each gate whose registers' mean arrival lies
more than 8 ps ahead of the ungated median, and the step repeats until none
does::

    FLOW clock: round 1, ungated median 316.8 ps, 70 gated branches delayed
    FLOW clock: round 2, ungated median 316.8 ps, 28 gated branches delayed
    FLOW clock: round 3, ungated median 316.8 ps, 0 gated branches delayed

==================================  ==================  ==================  ========================
Figure (SS unless marked)           macros on leaves    own macro buffers   gated branches delayed
==================================  ==================  ==================  ========================
register arrivals (ps)              281.5-382.1         281.3-339.0         305.4-340.5
spread, all sinks (ps)              100.6               57.7                35.1
spread at FF (ps)                   --                  --                  36.8
setup WNS after repair (ps)         +5.9                -2.4                -2.4
hold WNS after repair, FF (ps)      +6.7                +6.7                +7.9
hold buffers                        3,537               4,494               4,120
utilization                         55.1%               55.0%               54.9%
==================================  ==================  ==================  ========================

The remaining setup miss is the enable of ``u_ingress.g_entry[7]``'s clock
gate (-2.4 ps), whose check is against the gate's own clock pin, 150 ps
ahead of the registers. Routing repairs it again.

3. What is still open
=====================

About 750 of the 4,120 hold buffers sit in the 20 x 20 um corner of the port
band next to the input ports. The port budgets give inputs a minimum delay of
0 after the registers' mean arrival, and the 5% clock derates (about 20 ps at
FF) with 8 ps of uncertainty then leave every input path 10 to 50 ps short of
hold. The buffers crowd that corner: global routing after repair showed a few
hundred edges of overflow there (R9). Placing the input registers' clock
earlier than the mean would save most of them, within the 30 ps that sign-off
allows for port registers, and is not done yet.
