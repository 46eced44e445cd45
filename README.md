# Milvus-NAV

Milvus-NAV is the basket NAV and creation-arbitrage engine of an ETF
market-making ASIC. It keeps the bid and ask basket values of 512 funds from a
stream of quote changes, converts them at the funds' FX rates, and flags
creation and redemption arbitrage against each fund's own ETF quote. The top
level `milvus_nav` holds the quote, ETF-quote and flag links, the FX table,
APB, an IEEE 1149.1 TAP and the BIST controller, and eight hardened slices
`nav_slice` of 64 funds and nine SRAM macros each. It is built in ASAP7 at
976.5625 MHz (1.024 ns).

![Routed slice, run R9](runs/img/nav_slice_route_r9.png)

The design is in its second milestone. The slice has been through clock tree
synthesis, routing, fill and GDS once (R8, R9), and its first full `signoff
run` is recorded in R11 (`SIGNOFF FAIL`, 20 checks passed, 8 failed, each
listed in `signoff/pending`). It does not meet timing after routing yet. The top
has reached zero global-route overflow and a balanced slice clock tree on
trial views of the slice (R10), but it has no routed database.

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`
(`runs/runs.rst` is the table). The bench, coverage and mutant figures are
from the CI run of commit `bb0d00b` (record R7), the layout figures from runs
R1 to R11. Macro timing rests on the kit's typical-only SRAM views, so every
timing figure is an estimate in that sense.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Member updates per slice per 1,000 cycles | at least 1,900 | 1,977.3 | R7, bench `workload` |
| Quote changes accepted per 1,000 cycles | at least 950 | 988.6 | R7, bench `workload` |
| Latency, quote change to first flag | at most 24 cycles | 18 | R7, bench `latency` |
| Setup at SS, slice | 0 ps in every mode | -72.7 ps WNS, -1,006.6 ps TNS, routed, func, extracted | R9 |
| Hold at FF, slice | 0 ps in every mode | -14.1 ps WNS, -54.9 ps TNS, routed, func, extracted | R9 |
| Setup and hold, top | 0 ps in every mode | -11.2 ps setup at SS and -6.8 ps hold at FF after the tree, on trial views | R10 |
| Skew inside a slice | at most 80 ps | 52.7 ps at SS, 52.9 ps at FF, clock arrivals at all 6,326 register and macro pins of the routed slice | R9 |
| Row taps of the top's tree | within 20 ps | 0.2 ps at SS, on trial views | R10 |
| Skew through the hierarchy | at most 100 ps | not measured (no routed top) | |
| Hold buffers | under 8% of cell area | slice 3.87% (4,658 buffers, `make check-physical` on the routed slice); top 3,915 buffers on trial views, over budget | R9, R10 |
| SLVT share | at most 25% of cells | 0% in the routed slice and in the placed top (LVT only) | R9, `make check-physical` |
| Slice cells | 27,000 (estimate) | 61,641 synthesized, 66,843 routed | R5, R9 |
| Top's own cells | 14,000 (estimate) | 15,343 | R6 synthesis |
| Slice utilization at RTL freeze | 52% | 52.4% placed, outline 293.9 x 74.0 um | R5 |
| Top channels and margins | at most 10 um | 7.81 to 10.00 um, die 617.7 x 338.9 um | R6, R10 |
| Top global routing | no overflow | 0 after the tree, on trial views | R10 |
| Slice detailed routing | no DRC marker | 0 violations from the router | R9 |
| Scan chains | 16 a slice within 4 flops, 8 at the top | slice 16 of 393 and 394 flops, top 8 of 622 and 623, traced by `make check-chains` on the routed slice's netlist and the stitched top; all 16 slice chains and 24 top channels shift in `make scan-sim-final` with the routed slice's netlist (R9) in the stitched top | own checks |
| BIST | March C- on all 72 macros through the TAP | passes with the routed slice's netlist (R9) in all eight slices of the stitched top: done 2,773 clk cycles (2.84 us) after start, no macro failing | `make bist-sim-final` |
| Reset | no control output unknown after reset (four-state) | passes with the routed slice's netlist (R9) in the stitched top, 1,451 ns simulated | `make reset-sim-final` |
| Mutants caught | 85% of 30, 70% of 20 | top 96.7% and 100%, slice 100% and 95% | R7 |
| Coverage | 90% lines and branches | 99.52% lines, 96.25% branches | R7 |
| IR drop | 0.5% in a slice, 1.9% at the top | slice 1.25% on each rail at 73.5 mW (macros' placeholder power included); the top has not run | R11 |
| Power, one slice at peak | 15 mW (estimate) | 73.5 mW, of which 48.3 mW macros | R11 |

## Open items

- The slice misses setup by 72.7 ps and hold by 14.1 ps after routing (R9).
  The repair stages work on placement and global-route estimates that differ
  from the extraction by up to 70 ps on long paths, and the ECO stage on the
  routed block has not yet run to completion.
- The slice of R9 was routed before the M6 keep-out of its inner end, which
  the top needs (R10). Routed with the keep-out, the slice's port band
  overflowed and detailed routing did not converge (R12): the keep-out and the
  port band's hold buffering cannot both stand as they are.
- The top has no routed database, final views, GDS or `signoff run`. Its
  register tree spreads over 195 ps and its hold buffers exceed the budget on
  trial views (R10). Flat timing, skew through the hierarchy and the top's IR
  drop have not run.
- The slice's GDS loses six M2 wires where KLayout joins short-edged path
  segments (R11).
- RTL freeze is not declared: the slice's setup miss after routing may still
  call for an RTL change in the configuration read path.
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
levels, and the floorplan checks of both levels. It took 18 min 15 s on a
clean clone (R7).

## Sign-off

    make signoff

builds both levels to GDS, runs `signoff run` on `nav_slice` and then on
`milvus_nav`, and then the project's own checks, which cover what `signoff`
does not:

| Target | What it checks |
|---|---|
| `make check-flat-sta` | flat OpenSTA timing of `milvus_nav` with the slice SPEF read for each instance, one session for each corner and mode; fails on negative setup or hold slack or an unannotated net |
| `make check-skew` | clock arrival at every register: within each slice (80 ps), over the chip (100 ps) and across the eight slice clock pins (20 ps), at each corner |
| `make check-physical` | slice utilization, SLVT share (25% of cells), hold-buffer share (8% of cell area), macro and slice counts, and the top's floorplan check |
| `make check-chains` | every scan chain traced from `scan_in[k]` to `scan_out[k]`: 16 chains a slice and 8 at the top, each within 4 flops, channels through the slices in order |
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
