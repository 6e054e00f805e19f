# Rutland-JDC

Rutland-JDC is the upstream joint distortion canceller of one RF leg of a
DOCSIS 4.0 full-duplex node. It subtracts the leakage of the leg's own
downstream signal from the 12,288 bins of each OFDMA symbol, equalizes and
slices every bin, and learns its cancelling weights with a sign-error LMS rule,
one set for each group of 16 bins. It is a flat hard macro on ASAP7 at
1.0 GHz with two taps per reference and six `fakeram_256x128` stores, each
clocked only in the cycles that access it, placed four times on the chip.
The 256-bit DAC sample bus of the four legs crosses it from north to south,
so the copies stack and pass the bus straight on. The node's software can
hold the weights of any 192 MHz sub-band while the others keep adapting
(`CTRL.HOLD`).

![Layout of run tenth_pass](doc/images/layout.png)

The picture shows the routed layout of run `tenth_pass` (release 1.3),
made by `make picture BUILD=build/rutland_jdc_13` with fill cells hidden: the six store macros in one
row on the south edge, mirrored about the centre channel of the update
sequencer, the pin channels between the pairs, and the datapath in the band
above them.

**Release 1.3** is a new layout of release 1.1's sources with every patch
in `eco/` applied to a copy (`make r13`, build folder
`build/rutland_jdc_13`, configuration `signoff/rutland_jdc_13.toml`). It
carries `HOLD` and the metal revision in `ID` from release 1.2, and it
closes `s_bin_tready` at the edge at which `rst_n` is sampled low, so that no
bin is accepted at the edge at which the core reset acts. Before, a bin
offered at that edge was accepted and lost, and when it was bin 0 the rest
of the symbol was taken one bin early and closed short with `FRAMING` set.
The patches (`eco/hold_rtl.patch`, `eco/hold_verification.patch`,
`eco/ready_reset.patch`) change the RTL, the interface specification, the
plan, the model, the case generator and the testbench, and `make
r13-source` writes the patched copy to `build/rutland_jdc_13/source`,
whose `doc/` holds release 1.3's interface specification and plan. The
locked testbench and cases stay release 1.1's, and release 1.1 still builds
from its own sources. Run `tenth_pass` built it from an empty build folder
on a clone of commit 356e1b7 with 7 threads, and its first sign-off failed
on one net over the slew limit and one spare flop's clock slew; the slew
repair stage (`flow/rutland_jdc/eco_slew.tcl`) fixed both on the routed
database. `make signoff-rutland_jdc_13 NUM_CORES=8
SIGNOFF_ARGS=--record` in that clone at commit cc3be33 then gave `SIGNOFF
PASS rutland_jdc_13: 29 passed` with every project step passing, and
`signoff run signoff/rutland_jdc_13.toml --release` on the same database at
commit 5d834ce gave `SIGNOFF PASS rutland_jdc_13: 30 passed`, the record
check passing all 17 figures. Release 1.3 is commit 5d834ce. Release 1.1 was built again
beside it from an empty build folder and re-signed: `make
signoff-rutland_jdc` at commit 56ca3f8 gave `SIGNOFF PASS rutland_jdc: 29
passed` with every project step passing and its recorded figures unchanged,
and `signoff run signoff/rutland_jdc.toml --release` at commit 73a4aef gave
`SIGNOFF PASS rutland_jdc: 30 passed`.

**Release 1.2** was the metal-only form of `HOLD` on release 1.1's routed
database and was not signed off (one net 6 ps over the slew limit, run
`hold_eco_4`). Release 1.3's layout carries `HOLD` in its own cells, so the
ECO script, its timing script, its configuration and its timing views now
stand in `eco/release_1_2/`, outside make and CI. They run as committed at
commit 55eed53 (`make eco1`, `make signoff-rutland_jdc_eco1`), where the
README gives release 1.2's figures.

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

## Release 1.3 targets and results

Every figure is from run `tenth_pass` (`runs/tenth_pass.rst`): the flow on
a clone of commit 356e1b7 from an empty build folder, the slew repair at
commit 56ca3f8, and `make signoff-rutland_jdc_13 NUM_CORES=8
SIGNOFF_ARGS=--record` in the same clone at commit cc3be33, unless a row
names another run.

| Target | Specification | Measured |
|---|---|---|
| Function | the interface specification, bit-exact against the model | 12 of 12 runs on the patched RTL, `+test=hold` and the port's reset checks among them; 24 of 24 on the synthesized and final netlists |
| The port at the core reset | no bin accepted at the edge at which the reset acts; the bin offered there taken after the clear as bin 0 | part six of `+test=reset_timing` and the continuous check; both failed on release 1.2's RTL |
| Equivalence | final netlist equal to the synthesized one, and to the RTL | pass and pass |
| Power | at most 46.0 mW on the bench workload at TT | 45.06 mW (release 1.1: 45.14) |
| Core clock | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | +13.89 ps setup at SS (release 1.1: +10.26), met in both modes at SS, TT and FF |
| Hold | SS and FF, 8 ps uncertainty; the plan keeps 6 ps on every path | +8.16 ps, port paths included |
| Flat timing of four copies | plan | flat equals alone within 0.01 ps inside a copy and at its ports; hops +398.7 ps setup at SS, +68.8 ps hold at FF (`flat_four.sh`) |
| Accumulator loops | single cycle at SS | +206.0 ps or more (`report_loops.tcl`) |
| Bypass into the next-group weight register | single cycle at SS | +49.6 ps on the update data, +25.9 ps on the select |
| Sweep write data into the weight macros | single cycle at SS | +14.7 ps |
| Clocks | a built tree, 60 ps clock slew at TT; port registers within 30 ps of the mean (plan), 50 ps (sign-off) | sign-off passes; latency 314.8 ps, skew 67.1 ps, clock slew 36.3 ps; port skew 37.7 ps, over the plan's 30 ps (Open items) |
| Macro clock point (plan) | inside the register arrivals | 324.8 to 337.9 ps at SS against registers at 307.7 to 376.8 ps; 191.7 to 198.8 ps at FF against 184.2 to 233.7 ps (`report_clocks.tcl`) |
| Slew | 320 ps | 310.7 ps worst at SS |
| Scan | chains of at most 400 flops, within one flop | 22 chains of 212 or 213 on `clk`, 133 and 133 on `axil_clk`, all 4,942 flops; every chain shifts in `scan_shift.sh` |
| Four copies stacked | the chip places the macro unchanged | pass at a 155.52 um pitch; sample-bus hops +464.8 ps setup at SS, +104.7 ps hold at FF from the views (`four_leg.sh`) |
| Throughput, latency | 1 bin per cycle, 12 cycles | 1.0, 12 in all twelve runs |
| Size | about 50,000 placed cells | 53,632 placed cells; 48,631 synthesized; 480 spare cells, none used |
| Outline, pins | die at most 28,684 um2; release 1.1's abstract | 192.456 x 149.04 um; LEF and pin order equal to release 1.1's byte for byte |
| Utilization | 54% starting | 56.8% (`check_floorplan.tcl`) |
| Vt mix | SLVT at most 28% of cells | 11.6% of 58,005 cells |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | 100% of 545 lines and 238 branches; 100% and 100% |
| Static IR drop | 3% per rail | 1.14% on VSS, 1.07% on VDD at the committed bumps; 1.49% and 1.41% at the worst bump-grid position (`ir_worst.sh`) |
| Routing, DRC, LVS | no violation; no class of error beyond a stock block's | 0 router violations; DRC and LVS pass |
| Hold buffers | (review item R5) | 4,176: input ports 2,159, SRAM 773, functional 599, scan 317, mixed 328 (`hold_buffers.tcl`) |
| CI | `.ci/run` on a clean clone, empty HOME | passed at commit 0257f55 on 8 threads, empty HOME and environment: 9 steps in 1,209 s |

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

## Closed in release 1.3

- A slew repair stage on the routed block (`make eco-slew`,
  `flow/rutland_jdc/eco_slew.tcl`) after the timing ECO: it split the one
  net over 320 ps in run `tenth_pass` (355 ps on 41 loads of the
  sequencer's `phase[2]`) with four buffers placed in the fill, and moved a
  spare flop left on a branch net of the clock tree (60.38 ps of clock slew
  at TT) to a leaf, routing only the 7 nets that changed. It leaves release
  1.1's layout as it is.

- The stream port at the core reset: `s_bin_tready` falls at the edge at
  which `rst_n` is sampled low, straight from the pin, so that no bin is
  accepted at the edge at which the reset acts (interface specification,
  section Resets, and the plan's rule on READY gating). Part six of
  `+test=reset_timing` offers a bin at that edge within a symbol and with
  the port open for bin 0, and checks that the bin is taken after the clear
  as bin 0 of a whole symbol, bit-exact, with `FRAMING` clear. It failed on
  release 1.2's RTL and passes on release 1.3's.
- `HOLD` (`CTRL` bits 4:2) and the metal revision in `ID`, as release 1.2
  gave them, in a layout of their own: the nine new flops are ordinary scan
  flops on the chains, and no spare cell is used.
- The interface specification's false sentences and gaps: `STATUS` in
  reset, the exact ranges of the canceller, equalizer and residual, the
  update count, indirect accesses that end with `ERROR`, `IND_CTRL` writes
  without `START`, unlisted bits, the meeting points counted from the
  accepting edge, the port's reopening (at most 18 or 30 cycles) and the
  clear (259 cycles), and the delay from each core event to its register.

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

- R1, port skew: 37.7 ps at SS in run `tenth_pass` (release 1.3, an input
  register of the stream port) and 33.7 ps in run `eighth_pass` (release
  1.1), over the plan's 30 ps (sign-off's 50 ps passes). The first sign-off
  of `tenth_pass`, before the slew repair, read 49.0 ps on the sample bus's
  second stage. Buffers of their own for
  groups of late port leaves brought them to 27.5 ps in the placement
  estimate (trial `port_leaves_trial`), but their routed clock wires broke
  hold (run `ninth_pass`, 159 endpoints under target, worst -9.7 ps in the
  ECO's view), and that form was taken back.
- R5, hold buffers before input registers: 2,159 in run `tenth_pass`
  (1,980 in release 1.1, 1,938 in release 1.0). The grouped buffers, which
  moved 14 input leaves ahead of the mean, are what failed hold once routed.
- Mutant 110 (`read_go` stuck at 1 in the sweep enable of one gradient
  store) survives: it adds reads that no port shows and changes power only,
  and the testbench is fixed (verification plan, Weaknesses).
- The ECO stage repairs by Vt swaps and reroutes only nets whose clock pins
  moved. In release 1.1 the sequencer's `clear_address[6]` lands on a
  branch net and the ECO route stops on an untouched pin (DRT-1231) and
  needs a second run from the database, about 100 minutes of the flow on
  this machine; release 1.3's tree left no register on a branch net.
- Paths that the ECO's own view reads under 8 ps of hold with no cell left
  to slow: two scan-in port paths at +0.28 ps in release 1.1 (the view
  leaves the scan enable free) and two bits of the sample bus's second
  stage in release 1.3. Sign-off reads +6.90 ps and +8.16 ps or better on
  every path.
- The slew repair (`eco_slew.tcl`) splits only nets over sign-off's 320 ps,
  with no margin of its own, because its extraction reads the same slews as
  sign-off's; the worst load left in release 1.3 reads 310.7 ps at SS.
- A comment in `rtl/jdc_equalizer.v` still calls the equalizer's product
  Q5.27, where the interface specification now gives Q6.27 (the RTL's
  33-bit product holds Q6.27). Any byte changed in the RTL restarts both
  layouts, so it is left for the next RTL change.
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
check (`scripts/sram_read_check.sh`). For release 1.3 it applies the patches
in `eco/` to a copy of the sources (`scripts/eco_source.sh`, which fails
when a patch does not apply), runs the patched model's self-checks, and runs
`signoff run signoff/rutland_jdc_13.toml --only
lock,design,bench,coverage,mutants` on the copy. The bench, coverage, mutant
and store read runs of both configurations go beside the flow in two groups of
three eighths of its threads. `.ci/run` calls it. On a clean clone at commit 0257f55 with an empty HOME
and environment, on its default 8 threads with the machine otherwise idle,
it passed all nine steps in 1,209 s (the flow through placement 1,099 s,
the early run 96 s, the side groups 324 s and 37 s; 28 s, 1 s and 309 s
beside them). At commit cc3be33 with `NUM_CORES=4`, beside a sign-off run
on 8 threads, it passed all nine steps: the flow through placement took 1,217 s and the
early run 94 s, and the side groups (684 s and 39 s; 28 s, 1 s and 692 s)
finished within them. At commit f4c068d, with release 1.2's group in place
of release 1.3's, it passed in 1,227 s on its default 8 threads.

`make signoff` builds release 1.1 and release 1.3 through the ECO stage,
with the hand-off views of both, and runs for each configuration
(`signoff-rutland_jdc` and `signoff-rutland_jdc_13`) the four-leg placement
check (`scripts/four_leg.sh`), the whole sign-off run, the scan shift
simulation on the final netlist, the four-state reset simulation,
`check_floorplan.tcl` on the final database, the path and clock reports
(`scripts/routed_reports.sh`), the hold-buffer count
(`scripts/hold_buffers.tcl`), the flat timing of four copies
(`scripts/flat_four.sh`), the store read check and the IR analysis at the
worst bump position (`scripts/ir_worst.sh`, on four threads beside the
sign-off run), and fails if any of them fails. The views go to
`build/handoff` and `build/handoff_13`. `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv` from the same sign-off runs. Sign-off refuses `--record`
together with `--release`, so a release is judged by `signoff run
signoff/NAME.toml --release` after the recorded figures are committed.

Release 1.3's own targets: `make r13-source` (the patched copy), `make r13`
(the whole flow through the ECO stage on it, in `build/rutland_jdc_13`) and
`make handoff-13`. The stage targets below take `BUILD=build/rutland_jdc_13`
and `RTL=` the copy's files the same way. Other targets: `make synth`, `make floorplan`, `make
global-place`, `make place`, `make cts`, `make global-route`, `make route`,
`make final`, `make eco`, `make eco-slew`, `make handoff`, `make four-leg`, `make
flat-four`, `make ir-worst` and `make picture`. `TAPS` (default 2) and
`NUM_CORES` (default 8) can be set on the command line, and layouts repeat
exactly only at the same `NUM_CORES`. The reference model writes the test
cases with `python3 model/make_cases.py`.
