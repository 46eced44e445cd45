# Milvus-NAV

Milvus-NAV is the basket NAV and creation-arbitrage engine of an ETF
market-making ASIC. It keeps the bid and ask basket values of 512 funds from a
stream of quote changes, converts them at the funds' FX rates, and flags
creation and redemption arbitrage against each fund's own ETF quote. The top
level `milvus_nav` holds the quote, ETF-quote and flag links, the FX table,
APB, an IEEE 1149.1 TAP and the BIST controller, and eight hardened slices
`nav_slice` of 64 funds and nine SRAM macros each. It is built in ASAP7 at
976.5625 MHz (1.024 ns).

![Routed top, run R34](runs/img/milvus_nav_final_r34.png)

The design is in its second milestone. The slice is signed off, and the
top is not. The RTL is
frozen at commit `13023f1` (specification, section 12.6), with one later
change to the top: the scan channels are wired through the slices in the
RTL, since sign-off's `equiv` and `rtl` found them tied there. In R32
`make signoff` built the top from synthesis to GDS and views on the slice's
R31 layout in this checkout and signed off both levels with `--record`; in
R34 it ran again, found every stage current up to the top's route and
rebuilt the top from its ECO.

The slice's layout of R31, rebuilt from the clock tree stage with buffers
at its scan ports, a buffer for each far clock sink and its strong clock
buffers over the core straps, gives SIGNOFF PASS (28 checks passed in R31,
27 in R32's `--record` run, where `record` has nothing to compare; setup
+3.9 ps, hold +5.8 ps, IR drop 0.35%; 27 passed again in R34). The top
(R34) is not signed off: 26 checks pass and `slack`, `clocks` and
`electrical` are open.

The top is repaired on its global route,
where its register tree is also reshaped and trimmed group by group, and by
an ECO on the extracted route that mends slews with stronger drivers
instead of new buffers, trims the slice tree's branches, buffers the ports
that the scan stitch wires after placement and keeps top wires clear of
the slices' blockages while it routes. In R34 the top's routing, LVS,
DRC, `equiv`, `rtl`, `levels`, IR drop, port buffers and hold buffers pass,
and the whole chip's registers span 81.0 ps at SS and 86.7 ps at FF against
100 ps. Setup misses by 3.9 ps on eight endpoints at SS, hold by 2.8 ps at
FF on one scan stitch (R32: 17.1 ps), and the slice clock pins lie 21.5 ps
apart at FF against 20 ps (7.8 ps at SS; R32: 27.9 and 30.3 ps), because
the router detoured one branch of the slice tree. Clock-pin slew on 56 pins
and slew on three pins stay open too. The ECO has since changed (R36, on
R32's route): with slew margins in its upsizing and its slice output
buffers halfway to their loads, sign-off's `electrical` has nothing left
to fail, while setup moved to -8.8 ps on the flag merge's read side. The
tree stage has also changed
(R37): it moves the tree builder's wire buffers to their registers, and on
the global route it leaves 25 register pins over 60 ps at SS instead of
87; no detailed route has run on it yet.

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`
(`runs/runs.rst` is the table). The bench, coverage and mutant figures are
from the sign-off runs of R21 at both levels and from R28 (the slice's bench
tests each slice where it stands in the top). Macro timing and power rest on the kit's
typical-only SRAM views, so every such figure is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Member updates per slice per 1,000 cycles | at least 1,900 | 1,977.3 | R21, bench `workload` |
| Quote changes accepted per 1,000 cycles | at least 950 | 988.6 | R21, bench `workload` |
| Latency, quote change to first flag | at most 24 cycles | 18 | R21, bench `latency` |
| Setup at SS, slice | 0 ps in every mode | +3.9 ps in every mode (R19: +9.3 ps) | R31 |
| Hold, slice | 0 ps in every mode | +5.8 ps (worst corner FF) | R31 |
| Setup and hold, top | 0 ps in every mode | setup -3.9 ps at SS on eight endpoints (TNS -10.5 ps), met at TT and FF; hold -2.8 ps at FF on one scan stitch in every mode, met at SS and TT (R32: setup -2.3 ps, hold -17.1 ps; R30: setup -13.3 ps on two endpoints, hold met) | R34 |
| Skew inside a slice | at most 80 ps | 51.7 ps (sign-off `clocks`), port registers within 32.9 ps of the mean (R31); 47.3 ps at SS and 36.2 ps at FF in the flat top on the R31 slice | R31, R34 `make check-skew` |
| Row taps of the top's tree | within 20 ps | not met: the eight slice clock pins lie 7.8 ps apart at SS and 21.5 ps at FF (flat, extracted), row 1 late behind a detoured branch wire and the other rows trimmed toward it (R32: 27.9 and 30.3 ps; R30: 12.0 and 15.2 ps) | R34, `make check-skew` |
| Skew through the hierarchy | at most 100 ps | 81.0 ps at SS (499.7 to 580.7 ps) and 86.7 ps at FF over all 55,441 registers (R32: 81.9 and 89.2 ps; R22: 218.0 and 141.7 ps) | R34, `make check-skew` |
| Hold buffers | under 8% of cell area | slice 2.77% (3,280 buffers), top 5.55% (2,464 buffers; R32: 5.25%) | R31, R34, `make check-physical` |
| SLVT share | at most 25% of cells | 0% (LVT only at both levels) | R31, R34 |
| Slice cells | 27,000 (estimate) | 61,548 synthesized, 65,346 routed after the ECO | R19 |
| Top's own cells | 14,000 (estimate) | 15,368 synthesized (R32), 19,764 placed after the ECO | R34 |
| Slice utilization at RTL freeze | 52% | 52.0% at the floorplan, outline 294.732 x 73.710 um; 54.6% routed | R13, R19 |
| Top channels and margins | at most 10 um | spine 9.774 um, row channels 7.70 to 7.89 um, margins 9.74 to 10.00 um, die 619.120 x 337.850 um | R15, R17 |
| Slice routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 DRC markers judged, LVS clean | R31 |
| Top routing | no overflow, no DRC marker | 1,526 cells of global-route overflow and 43 router violations after the route stage (R32's route); 2 after the ECO, both against the ECO's own M6 strips, which are removed before the database is written; sign-off finds no routing violation, no LVS short and no judged DRC marker (R32, R30: the same) | R32, R34 |
| Scan chains | 16 a slice within 4 flops, 8 at the top | slice 16 of 394 and 395 flops, top 8 of 622 and 623, channels 0 to 15 through the slices in the RTL, traced in the final netlists, every `scan_in` bit loading only scan pins; every chain shifts in the final netlists (24 channels, 3,418 cycles) | R34, `make check-chains scan-sim-final` |
| BIST | March C- on all 72 macros through the TAP | passes on the final netlists: March C- on all 72 macros, done 2,773 clk cycles after start, no macro failing | R34, `make bist-sim-final` |
| Reset | no control output unknown after reset (four-state) | passes on the final netlists, 1,451 ns simulated | R34, `make reset-sim-final` |
| Mutants caught | 85% of 30, 70% of 20 | slice 100% of 30 and 100% of 20, top 96.7% of 30 and 100% of 20 | R28, CI |
| Coverage | 90% lines and branches | passed (slice 99.7% lines, 98.9% branches; top 99.5% and 96.3%) | R21, CI |
| IR drop | 0.5% in a slice, 1.9% at the top | slice 0.33% on VDD and 0.35% on VSS (R19: 0.72% and 0.61%); top 1.60% on VDD and 1.56% on VSS from the bumps (R17: 15.9%); sign-off `ir` passes at both levels | R31, R34 |
| Power at peak | 15 mW a slice (estimate) | 32.3 mW a slice (R19: 32.2 mW, 7.7 mW of it macros); 265.7 mW for the top with its eight slices | R31, R34 |

## Open items

Each is a row of `signoff/pending` with its figure.

- Top setup -3.9 ps at SS on eight endpoints from `u_bist.state[0]_reg`
  into the quote input's skid register, whose launching register is
  clocked 97.9 ps after the capturing one (R34; R32: -2.3 ps). With the
  merged ECO on the same route, -8.8 ps on three endpoints of the flag
  merge's read side, launched 98.9 ps after the capture clock (R36).
- Top hold -2.8 ps at FF on one scan stitch, `u_flag_merge.entry[1606]_reg`
  to `u_quote_in.credit[3][3]_reg/SI`. The ECO no longer holds that long
  net and its hold repair brought it to its +5 ps margin in its own
  estimate; the reroute took 7.8 ps off (R34; R32: -17.1 ps).
- Top clocks: 56 clock pins over 60 ps at TT, worst 134.3 ps (R34). The
  tree builder's wire buffers on the flag merge's gated leaves stand 50 to
  70 um from their registers, and some leaf nets reach two groups of
  registers 80 um apart. A stage of its own between the route and the ECO
  that moves those drivers back brought the pins over 60 ps from 53 to 6,
  but moving their parents with them into the spine moved the tree's
  latencies by up to 1.4 ns, and the stage is not in the flow (R35). The
  tree stage now moves the builder's wire buffers with its own buffers:
  on R32's placement the pins over 60 ps fall from 87 to 25 on the global
  route at SS (worst 72.7 ps), with better setup and hold there (R37). The
  top has not yet been routed and signed off on it; the next `make
  signoff` rebuilds the top from its tree stage.
- Row taps (`make check-skew`): the slice clock pins lie 21.5 ps apart at
  FF against 20 ps (7.8 ps at SS). The router detoured the slice tree's
  lower branch wire to row 1 over the slice; the ECO's row trim brings the
  other rows toward it, but a weaker cell adds half as much delay at FF as
  at SS (R34). The detour itself needs a fix at the route.
- Top electrical is closed by the merged ECO in R36 (partial sign-off on
  R32's route); R34 missed on three pins (401.9, 326.1 and 321.7 ps). Its
  pending row is removed; the next `make signoff` runs the merged ECO.
- The ECO's move of wire-bound drivers looks nets up by their hierarchical
  name and missed `u_flag_merge._4250_` (316.6 ps in the estimate) in R36;
  sign-off found no slew miss on its net.
- Flat timing: setup -4.8 ps at SS; hold -5.9 ps at FF from a slice's
  configuration read registers into the spine's read row, whose early path
  the slice view's one clock-to-output arc a corner overstates, and -4.9 ps
  into slice ingress registers (R34).
- One mutant survives, the top-level draw's read enable of a sum macro
  stuck at 1, which changes no port (R28). The slice-level survivor of R7
  is caught by the `ordering` run since R28.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` signs a level off. It also uses Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, the ASAP7
kit and the OpenROAD flow scripts' asap7 platform where they are installed
(`$FLOW_HOME`). Nothing from the kit is copied into the repository.

## Test command

    make ci

`.ci/run` installs what it needs and calls this. It runs the locked-limit
check, the reference model's tests, `signoff run --only lock,design,bench` at
both levels, mutants at both levels and coverage, the slice flow through
placement, the slice's views from placement, `signoff run --early` on both
levels, and the floorplan checks of both levels. It took 23 min 49 s on a
clean clone of commit `7187cee` beside a top route stage, 19 min 33 s on
`bd9026f` beside a top ECO, and 17 min 37 s on `454f55f` beside sign-off
runs.

## Sign-off

    make signoff

builds both levels to GDS and their hand-off views, runs `signoff run` on
`nav_slice` while the top is built (`SIDE_JOBS` cores beside the top's
`THREADS`), then on `milvus_nav`, and then the project's own checks;
`SIGNOFF_FLAGS=--record` writes both runs' figures to `runs/signoff.csv`.
Each level is repaired after routing by an ECO stage on extracted
parasitics; the top's mends slew and load misses with a stronger driver of
the same family, never a new buffer, and it buffers every signal port
that meets anything but a single buffer and every slice output net over
its slew limit, halfway along the wire to its loads. Its upsizing looks for
pins over 304 ps, 5% under the limit, and sizes drivers for 240 ps. It also trims the slice tree's branches and rows toward
the latest slice clock pin, and holds no long net whose load is short of
the hold margin. All three ran in a full ECO in R34; the slew margins and the
mid-wire slice buffers in R36, outside `make`. The top is also repaired on its global route's parasitics before
the detailed route, and its ECO keeps the wires of the clock nets and of
long nets with setup slack to spare. The top is built against the routed slice's views (`build/nav_slice/views`); the
slice's clock-tree-stage views (`TOP_SLICE_VIEWS=build/nav_slice/views_cts`)
let it start earlier but are not balanced for sign-off. Power reads copies of
the macro Liberty without the kit's placeholder power
(`make macro-power-libs`), and `make check-sources-milvus_nav` holds the
committed bump feed points (`signoff/milvus_nav_sources.toml`) to the
floorplan's. The top's chains are reordered by clock leaf in its clock tree
stage, which writes `scan_chains_cts.rpt` for the checks and simulations.
`make signoff` ran end to end on the checkout in R19, R20 and R21 (the
slice's stages before its ECO were unchanged and not rerun; in R21 the own
checks ran beside the top's sign-off by hand, as the target now does). In
R22 it restarted from the top's ECO stage; that stage wrote its database and
then stopped on a script edited while it ran, so the own checks were run
again by hand on R22's views (record R22, section 1). R27's top ran the
recipes' commands by hand from its route stage, on R26's clock tree, in a checkout of its own,
with the slice's R19 layout, and its sign-off and own checks followed there
(record R27, section 1). R29 and R30 ran the top's ECO again in the same
way on R27's route. R31 ran the slice's make targets from its clock tree
stage in a checkout of its own, and its second ECO attempt by hand with the
recipe's commands (record R31, section 3). After R31 was merged, `make
signoff` in this checkout found the slice's stages current and signed the
slice off again (SIGNOFF PASS, 28 passed), and it built the top from
synthesis on R31's views; the session ended during the top's ECO, and
`make signoff SIGNOFF_FLAGS=--record` went on from that stage to both
levels' sign-off and the own checks (R32, record section 1). In R34 `make
signoff SIGNOFF_FLAGS=--record` found every stage up to the top's route
current, rebuilt the top from its ECO and signed off both levels (record
R34, section 1). The slice's ECO routes in a
session of its own, since with both corners' parasitics loaded its router
reached 23.5 GB. The own checks cover what `signoff` does not:

| Target | What it checks |
|---|---|
| `make check-flat-sta` | flat OpenSTA timing of `milvus_nav` with the slice SPEF read for each instance, one session for each corner and mode; fails on negative setup or hold slack or an unannotated net |
| `make check-skew` | clock arrival at every register: within each slice (80 ps), over the chip (100 ps) and across the eight slice clock pins (20 ps), at each corner |
| `make check-physical` | slice utilization, SLVT share (25% of cells), hold-buffer share (8% of cell area), macro and slice counts, and the top's floorplan check |
| `make check-chains` | every scan chain traced from `scan_in[k]` to `scan_out[k]`: 16 chains a slice and 8 at the top, each within 4 flops, channels through the slices in order, and every `scan_in` bit loading only scan pins (the false paths from `scan_in` outside shift rest on it) |
| `make scan-sim-final` | shift through every chain of both levels' final netlists (Verilator) |
| `make reset-sim-final` | four-state reset simulation of the top with eight slice netlists (Icarus): no control output unknown after reset |
| `make bist-sim-final` | March C- on all 72 macros, started and read through the TAP, on the gate-level top |

`make checks-selftest` and `make final-sims-selftest` run each check on a
damaged input and pass only if every check fails on it. No SDC limits
clock-path slew, so there is no clock-slew script.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, the top and the common wrappers; own models of the kit's macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model |
| `doc/` | specification, interface, design review and integration notes |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing, final-view and GDS scripts of both levels, the own sign-off checks in `flow/checks/`, and the constraints in `flow/sdc/` |
| `signoff/` | the sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | the model's tests and the project's own scan, reset and BIST simulations (`tests/final/` for the final netlists) |
