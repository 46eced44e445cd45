# Milvus-NAV

Milvus-NAV is the basket NAV and creation-arbitrage engine of an ETF
market-making ASIC. It keeps the bid and ask basket values of 512 funds from a
stream of quote changes, converts them at the funds' FX rates, and flags
creation and redemption arbitrage against each fund's own ETF quote. The top
level `milvus_nav` holds the quote, ETF-quote and flag links, the FX table,
APB, an IEEE 1149.1 TAP and the BIST controller, and eight hardened slices
`nav_slice` of 64 funds and nine SRAM macros each. It is built in ASAP7 at
976.5625 MHz (1.024 ns).

![Routed top, run R27](runs/img/milvus_nav_final_r27.png)

The design is in its second milestone and is not signed off. The RTL is
frozen at commit `13023f1` (specification, section 12.6), with one later
change to the top: the scan channels are wired through the slices in the
RTL, since sign-off's `equiv` and `rtl` found them tied there. `make
signoff` has run on the checkout four times (R19 to R22), and the top's
latest build (R27) ran its recipes by hand in a checkout of its own. The
slice's timing is met at sign-off (R19: setup +9.3 ps, hold +5.6 ps); its
clock-pin slew on two pins, one slew miss at a scan port and IR drop
(0.72% against 0.5%) stay open. The top is repaired on its global route,
where its register tree is also reshaped and trimmed group by group, and by
an ECO on the extracted route that mends slews with stronger drivers
instead of new buffers. In R27 the registers of the whole chip span 95.6 ps
at SS and 75.9 ps at FF, within the 100 ps budget (R22: 218.0 ps), hold is
met in every mode and corner, `equiv`, `rtl`, IR drop and the top's hold
buffers (4.72%) pass, and setup misses by 18.3 ps on four endpoints of the
flag merge at SS. The spine just below the middle row channel is too
crowded: 25 of the 29 router violations, six of the seven LVS shorts and the four
DRC markers lie there. Clock-pin slew on 49 pins, slew on one net, ten
ports without a port buffer and the slice clock pins' spread (20.9 ps at SS
against 20 ps) stay open too.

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
| Setup at SS, slice | 0 ps in every mode | +9.3 ps in every mode after the ECO stage (R16 without it: -10.5 ps) | R19 |
| Hold, slice | 0 ps in every mode | +5.6 ps (worst corner FF) | R19 |
| Setup and hold, top | 0 ps in every mode | setup -18.3 ps at SS on four endpoints of the flag merge's read path (TNS -36.9 ps), met at TT and FF; hold +4.0 ps at SS and +3.2 ps at FF, met in every mode and corner (R22: setup -6.7 ps on one endpoint) | R27 |
| Skew inside a slice | at most 80 ps | 46.3 ps (sign-off `clocks`), port registers within 28.6 ps of the mean; 40.4 ps at SS and 44.6 ps at FF in the flat top | R19, R27 |
| Row taps of the top's tree | within 20 ps | the eight slice clock pins within 20.9 ps at SS, over the limit, and 19.1 ps at FF (flat, extracted; R22: 13.5 and 12.5 ps) | R27, `make check-skew` |
| Skew through the hierarchy | at most 100 ps | 95.6 ps at SS (485.2 to 580.8 ps) and 75.9 ps at FF over all 55,441 registers (R22: 218.0 and 141.7 ps) | R27, `make check-skew` |
| Hold buffers | under 8% of cell area | slice 3.28% (3,897 buffers), top 4.72% (2,062 buffers; R22: 6.30%) | R19, R27, `make check-physical` |
| SLVT share | at most 25% of cells | 0% (LVT only at both levels) | R19, R27 |
| Slice cells | 27,000 (estimate) | 61,548 synthesized, 65,346 routed after the ECO | R19 |
| Top's own cells | 14,000 (estimate) | 15,368 synthesized, 19,307 placed after the ECO | R27 |
| Slice utilization at RTL freeze | 52% | 52.0% at the floorplan, outline 294.732 x 73.710 um; 54.6% routed | R13, R19 |
| Top channels and margins | at most 10 um | spine 9.774 um, row channels 7.70 to 7.89 um, margins 9.74 to 10.00 um, die 619.120 x 337.850 um | R15, R17 |
| Slice routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 DRC markers judged | R16, R19 |
| Top routing | no overflow, no DRC marker | 1,522 cells of global-route overflow; 113 router violations after the route stage and 29 after the ECO, 25 of them in the spine just below the middle row channel; 7 LVS shorts; 4 DRC markers judged in the deck's 422 sampled windows, at those violations (R22: 16 violations, 2 shorts, no marker) | R27 |
| Scan chains | 16 a slice within 4 flops, 8 at the top | slice 16 of 394 and 395 flops, top 8 of 622 and 623, channels 0 to 15 through the slices in the RTL, traced in the final netlists, every `scan_in` bit loading only scan pins; every chain shifts in the final netlists (24 channels, 3,418 cycles) | R27, `make check-chains scan-sim-final` |
| BIST | March C- on all 72 macros through the TAP | passes on the final netlists: March C- on all 72 macros, done 2,773 clk cycles after start, no macro failing | R27, `make bist-sim-final` |
| Reset | no control output unknown after reset (four-state) | passes on the final netlists, 1,451 ns simulated | R27, `make reset-sim-final` |
| Mutants caught | 85% of 30, 70% of 20 | slice 100% of 30 and 100% of 20, top 96.7% of 30 and 100% of 20 | R28, CI |
| Coverage | 90% lines and branches | passed (slice 99.7% lines, 98.9% branches; top 99.5% and 96.3%) | R21, CI |
| IR drop | 0.5% in a slice, 1.9% at the top | slice 0.72% on VDD and 0.61% on VSS; top 1.59% from the bumps (R17: 15.9%; sign-off `ir` passes) | R19, R27 |
| Power at peak | 15 mW a slice (estimate) | 32.2 mW a slice (7.7 mW of it macros); 265.4 mW for the top with its eight slices | R19, R27 |

## Open items

Each is a row of `signoff/pending` with its figure.

- Top setup -18.3 ps at SS on four endpoints of the flag merge's read
  path: `read_ptr` is clocked at the late end of the register tree and the
  captured `flag_data` in the gated branches of flag merge slice 6 (R27).
- Top routing, LVS and DRC: 29 router violations after the ECO, 25 of them
  in the spine just below the middle row channel, where the global route's
  overflow is highest; six of the seven LVS shorts and the four DRC markers are
  among them (R27). The ECO's closing of the first M3 track beside each
  slice (R25) and of the gaps between paired M5 straps (R27), and the
  straps centred on the M3 tracks, removed the earlier causes. The
  crossing's demand must come down at the route stage.
- Top electrical: one net (`net8757`, about 125 um, 656.8 ps) whose driver
  stands beside its own driver in the spine, and ten input ports without a
  port buffer, `scan_in[16]` to `scan_in[23]` (wired by the stitch after
  placement), `scan_en` and `test_mode` (R27).
- Top clocks: 49 clock pins over 60 ps, worst 92.2 ps, on leaf nets whose
  slew the routed wire sets (R27; R22: 11 pins).
- Skew: the whole chip is within budget since the register tree is
  reshaped and trimmed on the global route (R25, R27), but the slice clock
  pins spread 20.9 ps at SS against 20 ps, rows 2 and 3 the latest (R27).
  The router adds 8 to 10 ps to the FX gates' registers and 44 to 53 ps to
  the flag merge's over the global route's figures, so trims judged there
  fall short.
- Flat timing: hold -19.9 ps at SS and -10.7 ps at FF on slice-to-flag-merge
  paths, which the top's sign-off with the slice's timing views meets
  (+4.0 ps). The view's one clock-to-output arc a corner is 27.1 ps slower
  than the flat early path on the worst one, so the top's hold repair must
  take the flat figures (R27).
- Slice: clock-pin slew 81.0 ps on two pins, one chain-end lockup latch
  driving its `scan_out` port over 230 um (363.8 ps), 18 scan ports
  without a buffer, and IR drop 0.72% against 0.5% at the macro clock
  buffers (R19, R21).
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
levels, and the floorplan checks of both levels. It took 24 min 46 s on a
clean clone of commit `df961ed`, beside a top ECO and the final-netlist
simulations of a top build (17 min 3 s on `339dfaf` beside simulations
only).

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
again by hand on R22's views (record R22, section 1). R27's top ran the
recipes' commands by hand from its route stage, on R26's clock tree, in a checkout of its own,
with the slice's R19 layout, and its sign-off and own checks followed there
(record R27, section 1). The own checks cover what `signoff` does not:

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
