# Milvus-NAV

Milvus-NAV is the basket NAV and creation-arbitrage engine of an ETF
market-making ASIC. It keeps the bid and ask basket values of 512 funds from a
stream of quote changes, converts them at the funds' FX rates, and flags
creation and redemption arbitrage against each fund's own ETF quote. The top
level `milvus_nav` holds the quote, ETF-quote and flag links, the FX table,
APB, an IEEE 1149.1 TAP and the BIST controller, and eight hardened slices
`nav_slice` of 64 funds and nine SRAM macros each. It is built in ASAP7 at
976.5625 MHz (1.024 ns).

![Routed top, run R42](runs/img/milvus_nav_final_r42.png)

The design is in its second milestone. The RTL was frozen at commit
`13023f1` (specification, section 12.6). Four changes have been made since,
and that section lists them: the scan channels are wired through the
slices in the RTL, a configuration write keeps all 64 bits of a quote word,
the BIST fail bits hold through a core reset, and the TAP drives `tdo_en`.

R40 built both levels from synthesis with `make` on the changed RTL. In
R41, `make signoff SIGNOFF_FLAGS=--record` redid the slice from its ECO on
R40's slice route and the top from its floorplan through its route stage.
R42, the same command, went on from the top's ECO. R41's slice is the
current slice layout.

The slice is signed off: SIGNOFF PASS with 27 checks passed, in R41 and
again in R42, R43 and R44 on the same layout (setup +4.9 ps at SS, hold
+4.4 ps at FF, IR drop 0.35%, 32.9 mW); R43 and R44 rebuilt it from
synthesis and came out with R41's figures.

The top is not signed off. Its last finished layout is R42's, made with
the top ECO script of commit `550ed3d` on R41's top route and recorded at
commit `9a6d36b` (R42: SIGNOFF FAIL, failed `routing`, `lvs` and
`electrical`). That ECO repaired setup and hold on the extracted route,
but its detailed route stopped twice on a pin without an access point,
and its third attempt rerouted every signal net, clock nets and held long
nets included. On that route setup misses by 30.2 ps at SS on five `clk`
endpoints, 75 clock pins are over 60 ps at TT, 21 pins are over the slew
limit at SS, and the router left two nets shorted to VSS, which sign-off's
`routing` and `lvs` find. Hold meets in every mode and corner at sign-off
(+1.9 ps at FF; flat timing finds -7.1 ps at FF on the spine's read row),
the row taps lie 3.0 ps apart at SS and 3.9 ps at FF, and the whole chip's
registers span 95.0 ps at SS. `tdo` and `tdo_en` miss their 10 ns output
budget before the rising edge of `tck` by their launch-to-pin delay
(-136.4 ps at SS), which a TDO that changes on the falling edge, as IEEE
1149.1 requires, cannot meet. The top's figures below are R42's.

The top ECO scripts in the tree (`flow/milvus_nav/eco.tcl`,
`eco_droute.tcl`, `eco_retry.tcl` and `eco_route.tcl`) are not those that
made R42, and no top layout has been finished with them. R43 and R44
stopped before their end when the machine's session ended. In R45 their
repairs met setup and hold in the ECO's estimate (`clk` setup +8.1 ps at
SS, hold +5.0 ps at FF, after the hold repair's second call), and their
detailed route stopped on a pin without an access point (`DRT-1231`) in
its first three attempts, on a pin of a net that the repair had not
changed each time, ran through in the fourth, and ended with R42's three
nets shorted on M6 (30 markers after two mend passes), so that layout
was not signed off; its final stage gives `clk` setup -21.6 ps at SS on
the flag merge's `flag_data` registers where the ECO's estimate gave
+8.1 ps, and hold +0.6 ps at FF (record R45). The script that made R42 is kept as
`flow/retired/milvus_nav_eco_r42.tcl`, outside the build and CI; it runs
in a checkout of `550ed3d` in place of `flow/milvus_nav/eco.tcl`.

The top is repaired on its global route, where its register tree is also
reshaped and trimmed group by group, and by an ECO on the extracted route
that mends slews with stronger drivers instead of new buffers, trims the
slice tree's branches, buffers the ports that the scan stitch wires after
placement and keeps top wires clear of the slices' blockages while it
routes.

## Targets and measured results

Each figure names the run that gave it. Runs are recorded in `runs/`
(`runs/runs.rst` is the table). The bench figures are from the sign-off
runs of R21 at both levels, and R41's and R42's sign-off gave the same
(the slice's bench tests each slice where it stands in the top). Macro timing and power rest on the kit's
typical-only SRAM views, so every such figure is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Member updates per slice per 1,000 cycles | at least 1,900 | 1,977.3 | R21, bench `workload` |
| Quote changes accepted per 1,000 cycles | at least 950 | 988.6 | R21, bench `workload` |
| Latency, quote change to first flag | at most 24 cycles | 18 | R21, bench `latency` |
| Setup at SS, slice | 0 ps in every mode | +4.9 ps in every mode (R40: -5.2 ps; R31: +3.9 ps) | R41, R42 |
| Hold, slice | 0 ps in every mode | +4.4 ps (worst corner FF) | R41, R42 |
| Setup and hold, top | 0 ps in every mode | not met: setup -30.2 ps at SS on five `clk` endpoints (TNS -99.4 ps) in func, capture and mbist, after the ECO's third route attempt rerouted every signal net; hold +1.9 ps at FF, met in every mode and corner (R40: setup -26.0 ps, hold -5.8 ps) | R42 |
| TAP output budget, `tdo` and `tdo_en` | 10 ns before the rising edge of `tck` in every mode | not met: -136.4 ps at SS, -102.8 ps at TT, -84.0 ps at FF (`tdo_en`; `tdo` -134.2, -101.3 and -82.5 ps), their launch-to-pin delay from the falling-edge flops that IEEE 1149.1 requires | R42 |
| Skew inside a slice | at most 80 ps | 40.2 ps (sign-off `clocks`), port registers within 26.2 ps (R41); 35.1 ps at SS and 27.9 ps at FF in the flat top | R41, R42 `make check-skew` |
| Row taps of the top's tree | within 20 ps | the eight slice clock pins lie 3.0 ps apart at SS and 3.9 ps at FF (flat, extracted; R34: 7.8 and 21.5 ps) | R42, `make check-skew` |
| Skew through the hierarchy | at most 100 ps | 95.0 ps at SS (542.0 to 637.0 ps) and 82.4 ps at FF over all 55,569 registers (R34: 81.0 and 86.7 ps) | R42, `make check-skew` |
| Hold buffers | under 8% of cell area | slice 2.88% (3,437 buffers), top 5.75% (2,444 buffers) | R41, R42, `make check-physical` |
| SLVT share | at most 25% of cells | 0% (LVT only at both levels) | R41, R42 |
| Slice cells | 27,000 (estimate) | 61,627 synthesized, 65,790 routed after the ECO | R40, R41 |
| Top's own cells | 14,000 (estimate) | 15,307 synthesized (R40), 19,533 placed after the ECO | R42 |
| Slice utilization at RTL freeze | 52% | 52.0% at the floorplan, outline 293.976 x 73.980 um (one row taller than at the freeze, for the quote word's 16 forward flops); 54.8% routed | R40, R41 |
| Top channels and margins | at most 10 um | spine 9.990 um, row channels 7.812 um, margins 9.782 to 10.000 um, die 617.824 x 338.930 um | R41 |
| Slice routing | no overflow, no DRC marker | 0 global-route overflow, 0 router violations, 0 DRC markers judged, LVS clean | R40, R41 |
| Top routing | no overflow, no DRC marker | not met: 1,016 cells of global-route overflow and 149 router violations after the route stage (R41); after the ECO 20 router violations, of which 6 against the ECO's own M6 strips; sign-off finds 7 M6 shorts of three nets, two of them to VSS (`routing` and `lvs` fail), and no judged DRC marker | R41, R42 |
| Scan chains | 16 a slice within 4 flops, 8 at the top | slice 16 of 395 and 396 flops, top 8 of 622 and 623, channels 0 to 15 through the slices in the RTL, traced in the final netlists, every `scan_in` bit loading only scan pins; every chain shifts in the final netlists (24 channels, 3,426 cycles) | R42, `make check-chains scan-sim-final` |
| BIST | March C- on all 72 macros through the TAP | passes on the final netlists: March C- on all 72 macros, done 2,773 clk cycles after start, no macro failing | R42, `make bist-sim-final` |
| Reset | no control output unknown after reset (four-state) | passes on the final netlists, 1,451 ns simulated | R42, `make reset-sim-final` |
| Mutants caught | 85% of 30, 70% of 20 | slice 100% of 30 and 100% of 20, top 96.7% of 30 and 100% of 20 | R41, R42, CI |
| Coverage | 90% lines and branches | passed (slice 99.7% lines, 99.1% branches; top 99.5% and 96.5%) | R41, R42, CI |
| IR drop | 0.5% in a slice, 1.9% at the top | slice 0.35% (2.43 mV); top 1.64% (11.46 mV) from the bumps; sign-off `ir` passes at both levels | R41, R42 |
| Power at peak | 15 mW a slice (estimate) | 32.9 mW a slice (7.7 mW of it macros); 270.9 mW for the top with its eight slices | R41, R42 |

## Open items

The figures are R42's. Setup, the TAP outputs, clock-pin slew and the
flat timing are rows of `signoff/pending`, and so are `routing`, `lvs`
and `electrical`, which fail on R42's layout.

- The top's ECO route. Its detailed route stopped twice on a pin without
  an access point (`DRT-1231`, on `u_fx.g_entry[2].rate[7]_reg/SE` and on
  the slice pin `u_slice1/fl_data[79]`), and the third attempt rerouted
  every signal net along its guides. That undid the ECO's work: setup
  -30.2 ps at SS on five `clk` endpoints (`u_spine.cfg_wdata_row[53]_reg/D`
  worst), where the repair had met them all in its estimate; 75 clock
  pins over 60 ps at TT, worst 107.2 ps (R40: 8 pins); 21 pins over the
  slew limit at SS, worst `u_spine.cfg_wdata_row[58]_reg/D` 531.2 ps
  (sign-off `electrical` fails). The ECO in the tree keeps the other
  nets' wires on such a stop (Sign-off, below), and has not yet finished
  a layout. In R45 its route stopped in this way on
  `u_fx.g_entry[2].rate[7]_reg/SE`, `u_slice1/fl_data[79]` and
  `u_slice1/fl_data[91]`, one attempt each, about 40 minutes an attempt;
  the fourth attempt ran its 30 rounds without a stop.
  Each of those pins is crossed by a line of the router's cell grid where
  the net's wire meets it; no rule has yet been found that picks out such
  nets before the route without taking thousands of wires (record R45).
- Top routing and LVS: the router left `fl_data[213]` and `net8899`
  shorted to VSS and to the slices `u_slice2` and `u_slice7`, and `_13356_`
  to `u_slice3` (7 M6 shorts at sign-off). The ECO's second route of the
  shorted nets, with its M6 strips still in place, ended with the same
  shorts, so that step did not mend them; it also took VSS into its list
  of nets. The ECO in the tree routes such nets again together with the
  signal nets beside them and never a supply net, and has not yet
  finished a layout. In R45 the same three nets were shorted after the
  ECO's rounds and after both mend passes (30 markers), and their
  route-stage guides already run M6 over the
  slices' M6 blockage (the global route's 1,016 cells of overflow), so
  the shorts start in the route stage's global route (record R45).
- `tdo` and `tdo_en` miss their 10 ns output budget before the rising edge
  of `tck` by their launch-to-pin delay: -136.4 ps at SS, -102.8 ps at TT,
  -84.0 ps at FF. IEEE 1149.1 requires TDO to change on the falling edge,
  so the budget ends at the launching edge and the miss stays.
- Flat timing (`make check-flat-sta`): hold -7.1 ps at FF into the spine's
  read row from the slices' configuration read registers, whose early
  arrival the slice view's single clock-to-output arc a corner overstates
  (sign-off on the views meets hold at +1.9 ps); setup as sign-off.
- The tool's hold repair ends early and miscounts its buffers after it
  backs one out (record R45). The top's ECO calls it again until it adds
  none. The clock tree and route stages of both levels and the slice's
  ECO call it once; the top's ECO repairs what the top's stages leave,
  and the slice's hold is met after its ECO (+4.4 ps at FF, R41 and
  R45).
- One mutant survives at the top, the draw's read enable of a sum macro
  stuck at 1, which changes no port (R28, again in R42).
- The gate-level BIST simulation (`make bist-sim-final`) bounds the run
  length only from above (4,000 `clk` cycles), so a final netlist whose
  engine skipped operations would still pass it. The bench's `bist` run
  bounds it on both sides on the RTL.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` signs a level off. It also uses Yosys (with `read_slang`),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, the ASAP7
kit and the OpenROAD flow scripts' asap7 platform where they are installed
(`$FLOW_HOME`). Nothing from the kit is copied into the repository.

## Test command

    make ci

`.ci/run` installs what it needs and calls this. It runs the locked-limit
check, the reference model's tests, the RTL reset simulation, the bench's
BIST run with a stuck macro bit (`make bist-fault`), `signoff run --only
lock,design,bench` at both levels, mutants at both levels and coverage, the
slice flow through placement, the slice's views from placement, `signoff
run --early` on both levels, and the floorplan checks of both levels. It took
30 min 45 s on a clean clone of commit `4282092` with an empty HOME and no
other run beside it (18 min 31 s on `0bdeec2` and 24 min 52 s on `550ed3d`,
each beside a top ECO).

## Sign-off

    make signoff

builds both levels to GDS and their hand-off views, runs `signoff run` on
`nav_slice` while the top is built (`SIDE_JOBS` cores beside the top's
`THREADS`), then on `milvus_nav`, and then the project's own checks.
`SIGNOFF_FLAGS=--record` writes both runs' figures to `runs/signoff.csv`.
Each stage is redone when the content of its inputs changes. The top's
floorplan follows the committed slice views, so a change to the slice
stops the top's final stage until `make update-slice-views` commits the
new views, which then rebuild the top from its floorplan. From an empty
build folder the top need not wait for the slice: `make scan-nav_slice
macro-power-libs`, then `make eco-milvus_nav` beside `make gds-nav_slice
views-nav_slice`, and `make signoff` goes on from there. When the top's build fails, neither the top's
sign-off nor the own checks run, and the target fails.

Each level is repaired after routing by an ECO stage on extracted
parasitics. Both ECOs time the nets that they change on placement
estimates and swap no pins in their setup repair, since a changed net's
extracted network names only its old pins. The top's ECO mends slew and load misses with a stronger
driver of the same family, never a new buffer (its upsizing looks for pins
over 304 ps, 5% under the limit, and sizes drivers for 240 ps). It buffers
every signal port that meets anything but a single buffer and every slice
output net over its slew limit, and trims the slice tree's branches and
rows toward the latest slice clock pin. In its hold repair the spine's
read-row registers take 15 ps more hold uncertainty than the clock's, and
the tool's hold repair is called again, up to eight times, while a call
adds buffers and hold is still short of the margin: when the tool backs a
buffer out it sets its count of inserted buffers to zero, which ends its
repair early and makes its RSZ-0032 count wrong (the calls and what each
added are in `reports/eco_hold_calls.txt`). The top's ECO is two stages:
the repairs end with the database before the detailed route
(`5_3_eco_groute.odb`, `make eco-repair-milvus_nav`), and the detailed
route starts from it, so that a route that stops, or a session that ends,
does not cost the repairs. The detailed route keeps every wire that the
repair did not change. When the router stops on a pin without an access
point (`DRT-1231`), a further attempt, up to the sixth, starts from the
same database and routes the named pins' nets again as well; the named
pins are kept until the repair stage writes its database again, so that
a route stage started again goes on after the last stop. A router
violation left after the rounds, other than against the ECO's own M6
strips, is mended by routing its signal nets again together with the
signal nets within 1 um of it, then 3 um; supply nets never take part,
and a clock net only when a violation names it. The top is built against the
routed slice's views committed in `views/nav_slice`, which `make
update-slice-views` copies unchanged from the slice build's
(`build/nav_slice/views`), so that the top's stages up to its ECO need no
slice build and can run beside one. The top's final stage reads the slice
build's views and stops when they differ from the committed ones. Power reads copies of the
macro Liberty without the kit's placeholder power (`make
macro-power-libs`), and `make check-sources-milvus_nav` holds the committed
bump feed points (`signoff/milvus_nav_sources.toml`) to the floorplan's.
The top's chains are reordered by clock leaf in its clock tree stage, which
writes `scan_chains_cts.rpt` for the checks and simulations. The slice's
ECO routes in a session of its own, since with both corners' parasitics
loaded its router reached 23.5 GB. R41, R42 and R43 ran `make signoff`
with no step by hand; in R42 the top's ECO was built by the sign-off step
after the build step had stopped, on the ECO script as mended in between
(record R42, section 1).

The own checks cover what `signoff` does not:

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
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing, final-view and GDS scripts of both levels, the own sign-off checks in `flow/checks/`, the constraints in `flow/sdc/`, and in `flow/retired/` the top ECO script that made R42 (outside the build and CI) |
| `signoff/` | the sign-off configurations and the locked limits |
| `designs/` | the design descriptions that sign-off reads |
| `views/` | the routed slice's abstract and timing views on which the top is built, copied from the slice build by `make update-slice-views` |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | the model's tests and the project's own scan, reset and BIST simulations (`tests/final/` for the final netlists) |
