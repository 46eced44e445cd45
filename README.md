# Milvus-NAV

Milvus-NAV is the basket NAV and creation-arbitrage engine of an ETF
market-making ASIC. It keeps the bid and ask basket values of 512 funds from a
stream of quote changes, converts them at the funds' FX rates, and flags
creation and redemption arbitrage against each fund's own ETF quote. The top
level `milvus_nav` holds the quote, ETF-quote and flag links, the FX table,
APB, an IEEE 1149.1 TAP and the BIST controller, and eight hardened slices
`nav_slice` of 64 funds and nine SRAM macros each. It is built in ASAP7 at
976.5625 MHz (1.024 ns).

![Routed top, run R22](runs/img/milvus_nav_final_r22.png)

The design is in its second milestone and is not signed off. The RTL is
frozen at commit `13023f1` (specification, section 12.6). `make signoff` has
run on the checkout four times (R19 to R22). The slice's timing is met at
sign-off (R19: setup +9.3 ps, hold +5.6 ps); its clock-pin slew on two pins,
one slew miss at a scan port and IR drop (0.72% against 0.5%) stay open. The
top is repaired on its global route before the detailed route and by an ECO
on the extracted route that mends slews with stronger drivers instead of new
buffers (R22): hold is met in every mode and corner, setup misses by 6.7 ps
on one endpoint at SS, and its IR drop, the DRC deck in its sampled windows
and the RTL comparison of every register pass. Six slew pins on three long
reset and enable nets, clock-pin slew on 11 pins, 16 router violations (two
LVS shorts among them) and whole-chip skew (218.0 ps against 100 ps) stay
open (R22).

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`
(`runs/runs.rst` is the table). The bench, coverage and mutant figures are
from the sign-off runs of R21 at both levels (the slice's bench tests each
slice where it stands in the top). Macro timing and power rest on the kit's
typical-only SRAM views, so every such figure is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Member updates per slice per 1,000 cycles | at least 1,900 | 1,977.3 | R21, bench `workload` |
| Quote changes accepted per 1,000 cycles | at least 950 | 988.6 | R21, bench `workload` |
| Latency, quote change to first flag | at most 24 cycles | 18 | R21, bench `latency` |
| Setup at SS, slice | 0 ps in every mode | +9.3 ps in every mode after the ECO stage (R16 without it: -10.5 ps) | R19 |
| Hold, slice | 0 ps in every mode | +5.6 ps (worst corner FF) | R19 |
| Setup and hold, top | 0 ps in every mode | setup -6.7 ps at SS on one endpoint (the flag merge's reset into a clock-gate enable), met at TT and FF; hold +4.1 ps, met in every mode and corner (R21: setup -437.3 ps, hold -8.7 ps) | R22 |
| Skew inside a slice | at most 80 ps | 46.3 ps (sign-off `clocks`), port registers within 28.6 ps of the mean; 40.4 ps at SS and 44.6 ps at FF in the flat top | R19, R22 |
| Row taps of the top's tree | within 20 ps | the eight slice clock pins within 13.5 ps at SS and 12.5 ps at FF (flat, extracted; R21: 12.7 and 12.0 ps) | R22, `make check-skew` |
| Skew through the hierarchy | at most 100 ps | 218.0 ps at SS, 141.7 ps at FF over all 55,441 registers, over budget: the slices' registers arrive from 481.3 to 535.2 ps at SS and the top's later, up to 699.3 ps (R21: 225.4 and 148.2 ps) | R22, `make check-skew` |
| Hold buffers | under 8% of cell area | slice 3.28% (3,897 buffers), top 6.30% (2,680 buffers; R20: 8.31%) | R19, R22, `make check-physical` |
| SLVT share | at most 25% of cells | 0% (LVT only at both levels) | R19, R22 |
| Slice cells | 27,000 (estimate) | 61,548 synthesized, 65,346 routed after the ECO | R19 |
| Top's own cells | 14,000 (estimate) | 15,384 synthesized, 19,908 placed after the ECO | R21, R22 |
| Slice utilization at RTL freeze | 52% | 52.0% at the floorplan, outline 294.732 x 73.710 um; 54.6% routed | R13, R19 |
| Top channels and margins | at most 10 um | spine 9.774 um, row channels 7.70 to 7.89 um, margins 9.74 to 10.00 um, die 619.120 x 337.850 um | R15, R17 |
| Slice routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 DRC markers judged | R16, R19 |
| Top routing | no overflow, no DRC marker | 1,412 cells of global-route overflow; 16 router violations after the route stage and 16 after the ECO (11 M2 spacing against the slices' inner edges, 2 M3 spacing and 3 M3 shorts against the supply in the spine), 2 LVS shorts; no DRC marker judged in the deck's 422 sampled windows | R21, R22 |
| Scan chains | 16 a slice within 4 flops, 8 at the top | slice 16 of 394 and 395 flops, top 8 of 622 and 623, traced in the final netlists, every `scan_in` bit loading only scan pins; every chain shifts in the final netlists (24 channels, 3,418 cycles) | R22, `make check-chains scan-sim-final` |
| BIST | March C- on all 72 macros through the TAP | passes on the final netlists: March C- on all 72 macros, done 2,773 clk cycles after start, no macro failing | R22, `make bist-sim-final` |
| Reset | no control output unknown after reset (four-state) | passes on the final netlists, 1,451 ns simulated | R22, `make reset-sim-final` |
| Mutants caught | 85% of 30, 70% of 20 | passed at both levels | R21, CI |
| Coverage | 90% lines and branches | passed (slice 99.7% lines, 98.9% branches; top 99.5% and 96.3%) | R21, CI |
| IR drop | 0.5% in a slice, 1.9% at the top | slice 0.72% on VDD and 0.61% on VSS; top 1.59% on VDD and 1.56% on VSS from the bumps (R17: 15.9%; sign-off `ir` passes again in R22) | R19, R21, R22 |
| Power at peak | 15 mW a slice (estimate) | 32.2 mW a slice (7.7 mW of it macros); 265.4 mW for the top with its eight slices | R19, R22 |

## Open items

Each is a row of `signoff/pending` with its figure.

- Top setup -6.7 ps at SS on one endpoint and six slew pins (337 to 390
  ps) on three reset and enable nets of 100 to 190 um whose slew the wire
  sets, two of them behind the strongest buffer; a route at double width
  for such nets was tried as a stage of its own and stopped (R22).
- Top routing: 16 router violations after the ECO, 11 of them M2 spacing
  of top wires against the slices' inner edges and 3 M3 shorts against
  the supply in the spine, which make the 2 LVS shorts (R22).
- Top clocks: 11 clock pins over 60 ps (worst 85.8 ps); whole-chip skew
  218.0 ps at SS, the top's registers arriving later than the slices' (R22).
  The tree stage counted the slices by their latest register against the
  top registers' mid arrival; counting both alike and balancing again on
  the global route was tried on branch `r23` (R23): there the estimated
  whole-chip spread fell from 248.8 to 170.3 ps on the global route, the
  rest being the top tree's own late tail, but its detailed route stalled
  in round 15 and the branch is not merged.
- Flat timing: input-port hold at -59.1 ps at SS, since in the flat top the
  input budget counts from the mean arrival over all registers, which the
  slices' early registers set; the same skew as above (R22).
- Top `equiv` and `rtl`: the slices' 128 scan inputs, which the RTL ties to
  0 and the stitching wires into the channels.
- Slice: clock-pin slew 81.0 ps on two pins, one chain-end lockup latch
  driving its `scan_out` port over 230 um (363.8 ps), 18 scan ports
  without a buffer, and IR drop 0.72% against 0.5% at the macro clock
  buffers (R19, R21).
- Two mutants survive with reasons given in R7.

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
levels, and the floorplan checks of both levels. It took 18 min 28 s on a
clean clone of commit `9bcb9e7`, beside a stalled detailed route.

## Sign-off

    make signoff

builds both levels to GDS and their hand-off views, runs `signoff run` on
`nav_slice` while the top is built (`SIDE_JOBS` cores beside the top's
`THREADS`), then on `milvus_nav`, and then the project's own checks;
`SIGNOFF_FLAGS=--record` writes both runs' figures to `runs/signoff.csv`.
Each level is repaired after routing by an ECO stage on extracted
parasitics; the top's mends slew and load misses with a stronger driver of
the same family, never a new buffer. The top is also repaired on its global route's parasitics before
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
again by hand on R22's views (record R22, section 1). The own checks cover
what `signoff` does not:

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
