# Rutland-JDC

Rutland-JDC is the upstream joint distortion canceller of one RF leg of a
DOCSIS 4.0 full-duplex node. It subtracts the leakage of the leg's own
downstream signal from the 12,288 bins of each OFDMA symbol, equalizes and
slices every bin, and learns its cancelling weights with a sign-error LMS rule,
one set for each group of 16 bins. It is a flat hard macro on ASAP7 at
1.0 GHz with two taps per reference and six `fakeram_256x128` stores, each
clocked only in the cycles that access it, placed four times on the chip.
The 256-bit DAC sample bus of the four legs crosses it from north to south,
so the copies stack and pass the bus straight on. Since release 1.2 the
node's software can hold the weights of any 192 MHz sub-band while the
others keep adapting (`CTRL.HOLD`).

![Layout of run eighth_pass](doc/images/layout.png)

The picture shows the routed layout of run `eighth_pass` (release 1.1),
made by `make picture` with fill cells hidden: the six store macros in one
row on the south edge, mirrored about the centre channel of the update
sequencer, the pin channels between the pairs, and the datapath in the band
above them. Release 1.2 changes only wires and the use of spare cells that
stand where the picture shows them.

**Release 1.2** adds `HOLD` (`CTRL` bits 4:2), which holds the weights of
any of the three sub-bands over a sweep while the others keep adapting, and
reads the metal revision 1 in `ID` bits 7:4. It is a metal-only change on
release 1.1's routed database: `flow/rutland_jdc/eco_hold.tcl` finds 72 of
the 480 spare cells and the points of the change by query, rewires them and
routes again only the nets that changed, with no cell added, removed, moved
or resized. The change to the RTL, the interface specification, the model,
the cases and the testbench is kept as patches in `eco/`, which `make`
applies to a copy, and release 1.1 still builds from its own sources. Run
`hold_eco_4` made it (`make eco1` at commit 49ac4d2 in the clone of run
`eighth_pass`), the fourth routed form (runs `hold_eco_1` to `hold_eco_3`).
**Release 1.2 is not signed off**: `make signoff-rutland_jdc_eco1
NUM_CORES=12 SIGNOFF_ARGS=--record` at commit 4d00514 gave `SIGNOFF FAIL
rutland_jdc_eco1: 29 passed; failed: electrical`, on four pins of one net
at 326 ps of slew against 320 ps at SS (the inverter that gives `~start` to
the three `sweep_hold` multiplexers), which stands in `signoff/pending`
with its fix. Release 1.1's half, `make signoff-rutland_jdc NUM_CORES=6
SIGNOFF_ARGS=--record` at commit 3df81a6 in the same clone, gave `SIGNOFF
PASS rutland_jdc: 29 passed` with every project step passing and its
recorded figures unchanged, and `signoff run signoff/rutland_jdc.toml
--release` at commit f23731f gave `SIGNOFF PASS rutland_jdc: 30 passed`.
Every project step of release 1.2's half passed (hand-off views, four-leg
placement, flat timing of four copies, scan shift, reset X check, store
read check, floorplan and spare check, path and clock reports, hold-buffer
count, IR at the worst bump position) but the sign-off run itself. Release
1.2's recorded figures are in commit 97c010a, on which `signoff run
signoff/rutland_jdc_eco1.toml --release` gave `SIGNOFF FAIL rutland_jdc_eco1:
30 passed; failed: electrical`, with the record check passing all 17
figures; a release allows no open item.

**Release 1.1** lowers the workload's power from 60.6 to 45.1 mW (goal
46.0 mW) with the outline, pins, function and every sign-off target of release 1.0
kept, and carries the findings of the release 1.0 review. Run `eighth_pass`
built it from an empty build folder on a clone of commit b918a5b with 8
threads. `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in that clone at
commit 6d6d572 gave `SIGNOFF PASS rutland_jdc: 29 passed` with every
project step passing. The recorded figures are in commit 6e3e0b7, the
release commit, on which `signoff run signoff/rutland_jdc.toml --release`
gave `SIGNOFF PASS rutland_jdc: 30 passed` on the same database. Open: the plan's 30 ps port skew (33.7 ps
measured) and the count of hold buffers before input registers (review items
R1 and R5), and mutant 110 (see Open items).

## Release 1.2 targets and results

Every figure is from run `hold_eco_4` (`runs/hold_eco_4.rst`) and `make
signoff-rutland_jdc_eco1` at commit 4d00514 on its database, unless a row
names another run. The configuration is `signoff/rutland_jdc_eco1.toml`, with the same
locked limits as release 1.1.

| Target | Specification | Measured |
|---|---|---|
| Function | `HOLD` as the interface specification gives it, bit-exact against the model | 12 of 12 runs on the patched RTL, `+test=hold` among them; 24 of 24 on the synthesized and final netlists |
| Equivalence | the final netlist equal to the resynthesized patched RTL, and to that RTL | pass and pass |
| Metal only | no cell added, removed, moved or resized | 0, 0, 0 and 0; 215 nets rerouted; ports, base layers, pins, pin order and outline unchanged, and the clock tree but for the clock pins of the three `HOLD` flops |
| Setup | not negative at SS (release 1.1: +10.26 ps) | +9.94 ps; +38.7 ps or more on paths through the spares (ECO view) |
| Hold | at least +6 ps at FF on every path, ports included (plan) | +6.32 ps; +36.7 ps or more through the spares (ECO view) |
| Power | at most 46.0 mW on the same workload | 45.14 mW (release 1.1: 45.14) |
| Slew | 320 ps at SS | 326.0 ps on four pins of one net, `~start` to the `sweep_hold` multiplexers (Open items) |
| Static IR drop | 3% at the committed bumps and at the worst grid position | 1.28% at the committed bumps; 1.53% at the worst grid position (`ir_worst.sh`) |
| Vt mix | SLVT at most 28% of cells | 12.4% of 57,928 cells, as release 1.1 (`check_floorplan.tcl`) |
| Views | LEF and pin order equal to release 1.1's | equal byte for byte; Liberty at SS and FF in `views/rutland_jdc_eco1_SS.lib` and `_FF.lib` |
| Spares | (review item R4) | 72 used in 12 clusters, 408 left of every kind (integration notes) |
| Scan | every chain shifts | all 24 chains shift in `scan_shift.sh` on the ECO's netlist; the nine new flops stand on no chain (Open items) |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 100% of 543 lines and 237 branches; 100% and 100% |

## Release 1.1

### Targets and results

Every figure is from run `eighth_pass` (`runs/eighth_pass.rst`): the flow
on a clone of commit b918a5b from an empty build folder, and `make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record` in the same clone at commit 6d6d572,
which changed none of the flow's inputs, unless a row names another run.

| Target | Specification | Measured |
|---|---|---|
| Power | at most 46.0 mW on the bench workload at TT (release 1.1 goal) | 45.14 mW: macros 25.66 (24.0 stated, 1.66 from the view), logic 9.64, flops 5.39, clock tree 3.78, hold buffers 0.61, spares and clock gates 0.08 (leakage 0.88 within these) |
| Core clock | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | +10.26 ps setup at SS, met in both modes at SS, TT and FF |
| Hold | SS and FF, 8 ps uncertainty; the plan keeps 6 ps on every path | +6.90 ps, port paths included |
| Flat timing of four copies | plan | flat equals alone within 0.02 ps inside a copy and at its ports; hops +435.8 ps setup at SS, +56.0 ps hold at FF (`flat_four.sh`) |
| Accumulator loops | single cycle at SS | +196.2 ps or more (`report_loops.tcl`) |
| Bypass into the next-group weight register | single cycle at SS | +51.7 ps on the update data, +51.4 ps on the select |
| Sweep write data into the weight macros | single cycle at SS | +13.9 ps |
| Clocks | a built tree, 60 ps clock slew at TT; port registers within 30 ps of the mean (plan), 50 ps (sign-off) | sign-off passes; latency 313 ps, skew 72.9 ps, clock slew 43.6 ps; port skew 33.7 ps, over the plan's 30 ps (Open items) |
| Macro clock point (plan) | inside the register arrivals | 324.0 to 331.6 ps at SS against registers at 297.8 to 376.6 ps; 190.5 to 196.0 ps at FF against 181.0 to 240.5 ps (`report_clocks.tcl`) |
| Equivalence | final netlist equal to the synthesized one | pass |
| Slew | 320 ps | 296.5 ps worst at SS |
| Scan | chains of at most 400 flops, within one flop | 22 chains of 212 or 213 on `clk`, 132 and 131 on `axil_clk`; every chain shifts in `scan_shift.sh` |
| Four copies stacked | the chip places the macro unchanged | pass at a 155.52 um pitch; sample-bus hops +500.4 ps setup at SS, +91.2 ps hold at FF from the views (`four_leg.sh`) |
| Throughput, latency | 1 bin per cycle, 12 cycles | 1.0, 12 in all twelve runs |
| Size | about 50,000 placed cells | 53,555 placed cells; 48,957 synthesized; 480 spare cells |
| Outline | die at most 28,684 um2 | 192.456 x 149.04 um, unchanged |
| Utilization | 54% starting | 56.8% (`check_floorplan.tcl`) |
| Vt mix | SLVT at most 28% of cells | 12.4% of 57,928 cells |
| Coverage | 90% of lines and branches | 100% and 100% |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95% (mutant 110 survives, see Open items) |
| Static IR drop | 3% per rail | 1.27% on VSS, 1.06% on VDD at the committed bumps; 1.53% and 1.39% at the worst bump-grid position (`ir_worst.sh`) |
| Routing, DRC, LVS | no violation; no class of error beyond a stock block's | 0 router violations; DRC and LVS pass |
| Hold buffers | (review item R5) | 3,877: input ports 1,980, SRAM 815, functional 479, scan 329, mixed 274 (`hold_buffers.tcl`) |
| CI | `.ci/run` on a clean clone, empty HOME | passed at commit ece405f on 8 threads in 1,159 s (19 min); at dc44c60 on 4 threads in 1,396 s |

#### Release run

Release 1.1 is commit 6e3e0b7. `signoff run signoff/rutland_jdc.toml
--release -j 8` on the `eighth_pass` database in the same clone at that
commit gave, in 1,143 s:

    SIGNOFF PASS rutland_jdc: 30 passed; not applicable: frozen, antenna, levels, faults

with the record check passing all 17 recorded figures, which equal those
of the recording run.

## Release 1.0

Release 1.0 is commit c014e62. Its figures are from run `fifth_pass`
(`runs/fifth_pass.rst`), and its power breakdown from run `power_1_0`.

Every figure below is from run `fifth_pass` (`runs/fifth_pass.rst`): the flow
through the ECO stage on a clone of commit 6e47e90 whose build folder started
empty, then `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in the same clone
at commit 4bef3a3, which changed none of the flow's inputs (the stage stamps
hold their hashes), unless a row names another run.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | +10.75 ps setup at SS, met in both modes at SS, TT and FF |
| Hold | SS and FF, 8 ps uncertainty; the plan keeps 6 ps between registers for flat timing | +7.5 ps at FF between registers; +5.86 ps at FF on the `axil_rst_n` port path |
| Accumulator loops | single cycle at SS | +244.9 ps or more (`report_loops.tcl`) |
| Bypass into the next-group weight register | single cycle at SS | +70.0 ps on the update data, +61.8 ps on the select (`report_loops.tcl`) |
| Sweep write data into the weight macros | single cycle at SS | +10.8 ps (`report_loops.tcl`) |
| Clocks | a built tree; port registers within 30 ps of the mean (plan), 50 ps (sign-off) | pass; latency 310 ps, skew 57 ps, clock slew 35.6 ps; functional port registers within 16.1 ps, the end of scan chain 1 at 32.3 ps (FF) |
| Macro clock point (plan) | inside the register arrivals | 14 ps after the earliest register at SS, 11 ps at FF (`report_clocks.tcl`) |
| Slew | 320 ps | 303.2 ps worst at SS; 193.1 ps on the `scan_en` tree |
| Throughput | 1 bin per cycle within a symbol | 1.0 |
| Latency | 12 cycles, fixed | 12 in all twelve runs, spread 0 |
| Size | about 50,000 placed cells | 53,392 placed cells; 48,951 synthesized |
| Outline | die at most 28,684 um2 | 192.456 x 149.04 um, 28,684 um2 |
| Utilization | 54% starting | 56.7% in the final layout (`check_floorplan.tcl`) |
| Vt mix | SLVT at most 28% of cells | 12.4% of 57,765 cells (`check_floorplan.tcl`) |
| Scan | chains of at most 400 flops, within one flop | 22 chains of 212 or 213 on `clk`, 132 and 131 on `axil_clk`; every chain shifts in `scan_shift.sh` |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% |
| Static IR drop | 3% per rail | 1.66% (11.6 mV) on VSS, 1.51% on VDD, bumps as 16 um pads on the committed rows |
| Static IR drop, one bump grid over the four copies | 3% per rail | 2.03% (14.2 mV) on VDD, 1.97% on VSS at the worst grid position (`ir_worst.sh`) |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, no open or short |
| DRC, LVS | no class of error beyond a stock block's | both pass |
| Power | | 60.6 mW on the bench workload at TT, 41.0 mW of it in the macros |
| Four copies stacked | the chip places the macro unchanged | pass at a 155.52 um pitch; sample-bus hops +522.8 ps setup at SS, +91.1 ps hold at FF (`four_leg.sh`) |

The directed test of back-to-back updates to one group and of sweep writes
that meet stream reads (`+test=collision`) is bit-exact against the model on
the RTL and on the synthesized and final netlists (runs `mutants_held` and
`fifth_pass`).

`runs/runs.csv` holds the table of runs and `runs/signoff.csv` the figures of
the recorded sign-off run.

## Closed in release 1.2

- `HOLD`: each sub-band's weights can be held over a sweep while its
  gradients are cleared and the other sub-bands adapt, read back in `CTRL`
  bits 4:2, with the metal revision in `ID` (interface specification,
  sections Registers and Update sweep). The change was reviewed against its
  requirement text before the layout was changed (design review, items H1
  and H2), and `+test=hold` covers it on the RTL and both netlists.
- R6, a functional ECO: `flow/rutland_jdc/eco_hold.tcl` makes the change
  from spare cells on release 1.1's routed database, finds the spares and
  the points of the change by query, and routes only the nets that changed;
  `signoff/rutland_jdc_eco1.toml` holds it to the same limits with a
  `[frozen]` table and goals of no cell added, removed, moved or resized.
  Three routed forms came before it (runs `hold_eco_1` to `hold_eco_3`).
- CI applies the patches in `eco/` to a copy, fails when one does not
  apply, and runs the release 1.2 configuration's lock, design, bench,
  coverage and mutants beside the rest.

## Closed in release 1.1

- Power: each store is clocked through a clock gate of its own whose
  enable is its access (`rtl/jdc_sram.v`), since the macro's view charges
  its clock pin at every edge. The macros' share of the view fell from
  17.02 to 1.66 mW and the workload's power from 60.59 to 45.14 mW (goal
  46.0 mW). The change has its review (design review, items G1 to G3): the
  gates are `ICGx3` in the layout, and `scripts/sram_read_check.sh` holds
  every use of read data to the cycle after a read.
- Macro clock point: each store's gate hangs above the nearest register
  leaf, spare flops left out of the leaf search, and `report_clocks.tcl`
  passes.
- R2, hold on every path: the ECO slows cells by Vt swaps on any path under
  8 ps at FF, port paths included; the worst path holds +6.90 ps at
  sign-off.
- R3, flat timing: `scripts/flat_four.sh` times the four copies flat at SS
  and FF, and every path inside a copy and at its ports reads as the block
  alone. The plan and the integration notes carry its figures.
- R4, spare cells: 480 in 40 clusters, listed in the integration notes and
  held by `check_floorplan.tcl`.
- Registers that the tree builder leaves on a branch net move to a leaf in
  the ECO stage (`eco_route.tcl`), and chain ends move only between leaves
  of their own tree, so equivalence and the clock slew pass.
- CI runs `sram_read_check.sh` and the spare-cell check; the bench,
  coverage and mutant runs go beside the flow.

## Closed in release 1.0

- Slew: the resizer had left 136 scan-enable pins on one net, which routed to
  388 ps at SS. The flow now splits every net of the `scan_en` tree to at
  most 32 enable pins after the resizer (`flow/lib/scan_enable.tcl`), and
  `check_floorplan.tcl` holds it there. Worst slew 303.2 ps.
- Macro clock point: each macro's own clock buffer is a `BUFx4`, which
  clocks the macros inside the register range at SS and FF, and
  `report_clocks.tcl` passes.
- IR drop with one bump grid over the stack: M8 straps at 10.8 um tie M7
  and M9 together twice as often, and the worst grid position drops 2.03%
  (3.58% before). `ir_worst.sh` passes.
- Setup at SS: the -31.5 ps miss of `second_pass` on the sweep's write data
  stays closed (the shifted gradient word is registered in CAPTURE), and the
  ECO stage's Vt swaps bring the routed block from -3.9 to +10.75 ps.
- The bypass paths meet the single cycle with margin (+70.0 and +61.8 ps).
- The scan chains on `clk` are within one flop of each other (212 and 213).
- The surviving mutant at `rtl/jdc_stream.v` line 75 is caught by the
  held-sweep part of `reset_timing` (run `mutants_held`, commit 825e80d).
- Hand-off views (`make handoff`): LEF, Liberty at SS and FF, pin order,
  GDS, netlist, SPEF and SDC, the first four kept in `views/` and equal to a
  fresh build.
- The four-leg placement check passes at a 155.52 um stack pitch, and the
  integration notes are complete (`doc/integration.rst`).
- The sweep's phase change has its review (`doc/design_review.rst`, items W1
  and W2).

## Open items

- Release 1.2 is not signed off: one net of the `HOLD` change, from the
  spare inverter of `start` to the three `sweep_hold` multiplexers 25 to
  40 um apart, reaches 326.0 ps of slew at SS on four pins against 320 ps
  (`signoff/pending`, run `hold_eco_4`). The fix is the one made for the
  `CTRL` write enable after run `hold_eco_3` (a spare buffer next to
  `start`, an inverter in each multiplexer's cluster) and needs another
  ECO route, about an hour, and the sign-off runs after it.
- R1, port skew: 33.7 ps at sign-off in run `eighth_pass`, over the plan's
  30 ps (sign-off's 50 ps passes). The sample bus's south leaves, where
  chain 0 ends, come out of the tree about 34 ps after the mean with no
  nearer leaf within 20 um. Buffers of their own for groups of late port
  leaves brought them to 27.5 ps in the placement estimate (trial
  `port_leaves_trial`), but their routed clock wires broke hold (run
  `ninth_pass`, 159 endpoints under target, worst -9.7 ps in the ECO's
  view), and that form was taken back.
- R5, hold buffers before input registers: 1,980 in run `eighth_pass`
  (1,938 in release 1.0). The same grouped buffers, which moved 14 input
  leaves ahead of the mean, are what failed hold once routed.
- Mutant 110 (`read_go` stuck at 1 in the sweep enable of one gradient
  store) survives: it adds reads that no port shows and changes power only,
  and the testbench is fixed (verification plan, Weaknesses).
- The ECO stage repairs by Vt swaps and reroutes only nets whose clock pins
  moved. The sequencer's `clear_address[6]` lands on a branch net in every
  tree so far, and the ECO route stops on an untouched pin (DRT-1231) and
  needs a second run from the database: about 75 minutes of the flow.
- Two scan-in port paths hold +0.28 ps in the ECO's own view, which leaves
  the scan enable free, with no cell left to slow; sign-off reads +6.90 ps
  or better on every path.
- The nine flops of the `HOLD` change stand on no scan chain (`signoff/pending`,
  `hold_flops_off_chain`): a metal-only change cannot stitch them without
  moving chain ends. In shift they capture their functional `D`.
- The gates that keep a held sub-band's same-word read off the bypass sit on
  a merge that no run reaches (item W2); the equivalence checks prove them
  equal to the RTL, and no simulation shows them working.
- An ECO's detailed route revisits the whole block however small the
  change: 47 minutes on 8 threads for 72 cells in run `hold_eco_3`.
- Weaknesses listed in the verification plan.

## Documents

- `doc/plan.rst`: the implementation plan, with the pipeline, memories,
  clocking, budgets and floorplan.
- `doc/interface.rst`: the interface specification (ports, word layouts,
  registers, resets and meeting points).
- `doc/verification.rst`: the verification plan, the case-file format, the
  testbench runs and their results.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration (views, pins, stacking,
  clocks, resets, budgets, scan, hold margin, power).

## Building and testing

The project needs the tools installed on this machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3, and the sign-off command `signoff`, which is the project's
sign-off. Only a `signoff run` verdict of SIGNOFF PASS counts as signed off.

The test command is

    make ci

which runs the model's self-checks and checks that the committed cases equal
their generator's output, `signoff run signoff/rutland_jdc.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through detailed
placement with its checks (`make ci-flow`: unconstrained endpoints, SDC
objects that match nothing, macro legality, supply connections, and
`scripts/check_floorplan.tcl` for utilization, keep-outs, pin sides and order,
macro orientation, scan chains, the fanout of the `scan_en` tree, routing
layers, the SLVT share and the spare cells), and
`signoff run --early` on the placed database (SIGNOFF PARTIAL at best, since
it leaves out the checks that need a routed layout), and the store read
check (`scripts/sram_read_check.sh`). For release 1.2 it applies the patches
in `eco/` to a copy of the sources (`scripts/eco_source.sh`, which fails
when a patch does not apply), runs the patched model's self-checks, and runs
`signoff run signoff/rutland_jdc_eco1.toml --only
lock,design,bench,coverage,mutants` on the copy. The bench, coverage, mutant
and store read runs of both releases go beside the flow in two groups of
three eighths of its threads. `.ci/run` calls it. On a clean clone at commit f4c068d with an empty HOME
and environment, on its default 8 threads, `.ci/run` passed all nine steps
in 1,227 s (20.5 min, just over the 20-minute aim; the flow through detailed
placement took 1,136 s and the early run 73 s, the side groups 381 s and
344 s beside them). At commit b1c7d04 with `NUM_CORES=4`, beside an 8-thread
routing run on the same machine, it passed all nine steps: the flow through detailed
placement took 1,328 s and the early run 108 s, and the side groups
(771 s and 40 s; 32 s, 2 s and 760 s) finished within them. At 6ea5bdc it
had passed the same way with the flow in 1,105 s.
At commit ece405f, before the release 1.2 group, it passed in 1,159 s on its
default 8 threads.

`make signoff` builds through the ECO stage, the release 1.2 change and the
hand-off views of both, and runs for each configuration (`signoff-rutland_jdc`
and `signoff-rutland_jdc_eco1`) the four-leg placement check
(`scripts/four_leg.sh`), the whole sign-off run, the scan shift simulation
on the final netlist, the four-state reset simulation, `check_floorplan.tcl`
on the final database (spares used and left), the path and clock reports
(`scripts/routed_reports.sh`), the hold-buffer count
(`scripts/hold_buffers.tcl`), the flat timing of four copies
(`scripts/flat_four.sh`), the store read check and the IR analysis at the
worst bump position (`scripts/ir_worst.sh`, on four threads beside the
sign-off run), and fails if any of them fails. The views go to
`build/handoff` and `build/handoff_eco1`. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv` from the same sign-off runs. Sign-off refuses `--record`
together with `--release`, so a release is judged by `signoff run
signoff/NAME.toml --release` after the recorded figures are committed.

Release 1.2's own targets: `make eco1-source` (the patched copy),
`make eco1-synth` (the patched RTL synthesized alone, for the equivalence
check and the gate-level runs), `make eco1` (the change on a copy of
release 1.1's final database, routed where it touched, then the final report
and the GDS, all in `build/rutland_jdc_eco1`) and `make eco1-logic` (the
change alone, unrouted, for the equivalence check while it is written).
`scripts/eco_timing.sh` gives the change's own timing view, one session a
mode and corner. Other targets: `make synth`, `make floorplan`, `make
global-place`, `make place`, `make cts`, `make global-route`, `make route`,
`make final`, `make eco`, `make handoff`, `make four-leg`, `make
flat-four`, `make ir-worst` and `make picture`. `TAPS` (default 2) and
`NUM_CORES` (default 8) can be set on the command line, and layouts repeat
exactly only at the same `NUM_CORES`. The reference model writes the test
cases with `python3 model/make_cases.py`.
