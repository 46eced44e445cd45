# Milvus-NAV

Milvus-NAV is the basket NAV and creation-arbitrage engine of an ETF
market-making ASIC. It keeps the bid and ask basket values of 512 funds from a
stream of quote changes, converts them at the funds' FX rates, and flags
creation and redemption arbitrage against each fund's own ETF quote. The top
level `milvus_nav` holds the quote, ETF-quote and flag links, the FX table,
APB, an IEEE 1149.1 TAP and the BIST controller, and eight hardened slices
`nav_slice` of 64 funds and nine SRAM macros each. It is built in ASAP7 at
976.5625 MHz (1.024 ns).

![Routed slice, run R13](runs/img/nav_slice_route_r13.png)

The design is in its second milestone and is not signed off. The RTL is
frozen at commit `13023f1` (specification, section 12.6). The slice has been
routed with the M6 keep-out that the top needs, with no router violation,
and signed off once more (R13, R14: `SIGNOFF FAIL`, 21 checks passed;
routing, DRC and LVS pass; slack, electrical and IR drop are open in
`signoff/pending`). The top has been placed and clocked against the slice's
clock-tree views, and its detailed route reached 6 violations before it
stalled, so there is no routed top yet (R15).

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`
(`runs/runs.rst` is the table). The bench, coverage and mutant figures are
from sign-off run R14 on the slice configuration (the bench tests each slice
where it stands in the top). Macro timing and power rest on the kit's
typical-only SRAM views, so every such figure is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Member updates per slice per 1,000 cycles | at least 1,900 | 1,977.3 | R14, bench `workload` |
| Quote changes accepted per 1,000 cycles | at least 950 | 988.6 | R14, bench `workload` |
| Latency, quote change to first flag | at most 24 cycles | 18 | R14, bench `latency` |
| Setup at SS, slice | 0 ps in every mode | -40.1 ps WNS, -221.3 ps TNS in func and mbist; -824.0 ps in capture through the unbuffered BIST select | R13, R14 |
| Hold at FF, slice | 0 ps in every mode | +2.0 ps | R13, R14 |
| Setup and hold, top | 0 ps in every mode | +8.4 ps setup at SS, -3.7 ps hold at FF after its tree, on the slice's tree-stage views; not routed to the end | R15 |
| Skew inside a slice | at most 80 ps | 45.6 ps (sign-off `clocks`); port registers within 24.7 ps of the mean | R14 |
| Row taps of the top's tree | within 20 ps | 0.1 ps at SS; slice latency 538.7 ps against the top registers' mean of 539.0 ps, on the slice's tree-stage views | R15 |
| Skew through the hierarchy | at most 100 ps | not measured (`make check-skew` needs the routed top) | |
| Hold buffers | under 8% of cell area | slice 3.42% (4,067 buffers); top 8.84% after its tree (4,233 buffers), over budget | R13, R15 |
| SLVT share | at most 25% of cells | 0% (LVT only at both levels) | R13, R15 |
| Slice cells | 27,000 (estimate) | 61,548 synthesized, 65,501 routed | R14 |
| Top's own cells | 14,000 (estimate) | 15,343 | R6 synthesis |
| Slice utilization at RTL freeze | 52% | 52.0% at the floorplan, outline 294.732 x 73.710 um; 54.7% routed | R13, R14 |
| Top channels and margins | at most 10 um | spine 9.774 um, row channels 7.70 to 7.89 um, margins 9.74 to 10.00 um, die 619.120 x 337.850 um | R15 |
| Slice routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 DRC markers judged | R13, R14 |
| Scan chains | 16 a slice within 4 flops, 8 at the top | slice 16 of 394 and 395 flops, top 8 of 622 and 623; every chain shifts with the R13 slice netlist in the stitched top (24 channels, 3,418 cycles) | R13, R15, `make scan-sim-final` |
| BIST | March C- on all 72 macros through the TAP | passes with the R13 slice netlist in all eight slices of the stitched top: done 2,773 clk cycles after start, no macro failing | R15, `make bist-sim-final` |
| Reset | no control output unknown after reset (four-state) | passes with the R13 slice netlist in the stitched top, 1,451 ns simulated | R15, `make reset-sim-final` |
| Mutants caught | 85% of 30, 70% of 20 | passed at both levels | R14 (slice), CI |
| Coverage | 90% lines and branches | passed | R14, CI |
| IR drop | 0.5% in a slice, 1.9% at the top | slice 0.72% on VDD and 0.61% on VSS at 32.3 mW; the top has not run | R14 |
| Power, one slice at peak | 15 mW (estimate) | 32.3 mW, of which 7.7 mW macros | R14 |

## Open items

- Slice setup misses by 40.1 ps on the configuration read path after
  extraction, and by 824 ps in the capture mode through the BIST select,
  whose net is not buffered because only the ECO stage lifts its case
  analysis, and the ECO's detailed route stops with DRT-1231 (R13, R14).
- Slice IR drop is 0.72% against 0.5%, worst in the top rows at the macro
  clock buffers (R14).
- The top has no routed database yet: its global route kept 931 cells of
  overflow (M7 over the slices' inner ends in the middle rows), and its
  detailed route reached 6 violations after 48 rounds and then stalled
  (R15). Its final stage, GDS, views and `signoff run` have not run.
- The top's hold buffers take 8.84% of its cell area after the tree, over
  the 8% budget, mostly on scan shift paths between its own flops (R15).
- Flat timing and skew through the hierarchy need the top's final netlist
  and have not run.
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
levels, and the floorplan checks of both levels. It took 20 min 8 s on a
clean clone of commit `0b5c0d6`, beside other runs.

## Sign-off

    make signoff

builds both levels to GDS and their hand-off views, runs `signoff run` on
`nav_slice` and then on `milvus_nav`, and then the project's own checks. The
top is built against the slice's clock-tree-stage views
(`build/nav_slice/views_cts`), so it does not wait for the slice's routing,
and its final stage and sign-off read the routed slice's views. Power reads
copies of the macro Liberty without the kit's placeholder power
(`make macro-power-libs`), and `make check-sources-milvus_nav` holds the
committed bump feed points (`signoff/milvus_nav_sources.toml`) to the
floorplan's. `make signoff` has not yet run end to end in one go; its stages
ran as recorded in R13 to R15. The own checks cover what `signoff` does not:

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
