# Rutland-JDC

Rutland-JDC is the upstream joint distortion canceller of one RF leg of a
DOCSIS 4.0 full-duplex node. It subtracts the leakage of the leg's own
downstream signal from the 12,288 bins of each OFDMA symbol, equalizes and
slices every bin, and learns its cancelling weights with a sign-error LMS rule,
one set for each group of 16 bins. It is a flat hard macro on ASAP7 at
1.0 GHz with two taps per reference and six `fakeram_256x128` stores, placed
four times on the chip. The 256-bit DAC sample bus of the four legs crosses it
from north to south, so the copies stack and pass the bus straight on.

![Layout of run fifth_pass](doc/images/layout.png)

The picture shows the routed layout of run `fifth_pass` (flow at commit
6e47e90), made by `make picture` with fill cells hidden: the six store macros
in one row on the south edge, mirrored about the centre channel of the update
sequencer, the pin channels between the pairs, and the datapath in the band
above them.

**Release 1.1 in progress.** Release 1.0 is commit c014e62, and its figures
below are from that commit. The commits after it rework the block for power
(clock gates on the six stores, spare cells, flat timing of the four copies,
hold and port-register fixes in the flow and the ECO) and are not yet signed
off; `runs/power_1_0.rst` and `runs/gating_trial.rst` record what was
measured so far.

**Release 1.0.** Commit c014e62 is release 1.0 of the block. On the routed
layout of run `fifth_pass`, `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`
gives `SIGNOFF PASS rutland_jdc: 29 passed` and every script of the project
passes, and `signoff run signoff/rutland_jdc.toml --release` on the same
database gives `SIGNOFF PASS rutland_jdc: 30 passed`, record check included.
The hand-off views in `views/` come from this database. What stays open is
listed under Open items below and, for the two misses of the plan's own
figures, in `signoff/pending` as rows of the project's own; none of it fails
a sign-off check. With those rows committed (commit ca81726), `signoff run
--release` on the same database again gives `SIGNOFF PASS rutland_jdc: 30
passed`.

## Targets and results

Every figure is from run `fifth_pass` (`runs/fifth_pass.rst`): the flow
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

## Closed in this release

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

- Port skew against the plan: the last flop of scan chain 1 (driving
  `scan_out[1]`) arrives 30.0 ps after the tree's mean at TT and 32.3 ps at
  FF, over the 30 ps that the plan sets for port registers (sign-off's limit
  of 50 ps passes). The functional ports' registers lie within 16.1 ps. The
  chain ends follow the clock leaves, so the fix is a chain order that ends
  each chain on a leaf near the mean; it was not tried.
- Hold on the `axil_rst_n` port path is +5.86 ps at FF, under 6 ps. The
  plan's 6 ps margin allows for flat timing of paths inside the block, and
  its text now says so, since the chip times a port path from its own
  driver. Paths between registers keep +7.5 ps.
- The macros are now clocked about 15 ps later than in run `closing`, and
  their inputs need 863 hold buffers against 699.
- The ECO stage repairs setup by Vt swaps alone. Its detailed route of
  changed nets failed at the clock port pin (DRT-0206) and the resizer cannot
  buffer on the routed database (RSZ-0074), so a miss that needs a buffer
  goes back to the flow.
- Weaknesses listed in the verification plan: the `(reload & hit)` term of
  the weight registers looks unreachable, the same-word merge of a sweep
  write and a stream read is not reached from the ports, and the held-sweep
  figure of 2,282 cycles is this design's own.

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
layers and the SLVT share), and
`signoff run --early` on the placed database (SIGNOFF PARTIAL at best, since
it leaves out the checks that need a routed layout). `.ci/run` calls it. On a
clean clone at commit 6a93ffd with an empty HOME, `.ci/run` passed every
step in 26 minutes on 8 threads, 22 of them in the flow through detailed
placement. Later commits change only the README, `runs/` and `signoff/pending`,
whose project rows the CI's sign-off checks do not read.

`make signoff` builds through the ECO stage and the hand-off views
(`make handoff`, into `build/handoff`), and then runs the four-leg placement
check (`scripts/four_leg.sh`), the whole sign-off run, the scan shift
simulation on the final netlist, the four-state reset simulation,
`check_floorplan.tcl` on the final database, the path and clock reports
(`scripts/routed_reports.sh`), the hold-buffer count
(`scripts/hold_buffers.tcl`) and the IR analysis at the worst bump position
(`scripts/ir_worst.sh`, on four threads beside the sign-off run), and fails
if any of them fails. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from
the same sign-off run. Sign-off refuses `--record` together with
`--release`, so a release is judged by `signoff run
signoff/rutland_jdc.toml --release` after the recorded figures are
committed. Other targets: `make
synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make
global-route`, `make route`, `make final`, `make eco`, `make handoff`, `make
four-leg`, `make ir-worst` and `make picture`. `TAPS` (default 2) and
`NUM_CORES` (default 8) can be set on the command line, and layouts repeat
exactly only at the same `NUM_CORES`. The reference model writes the test
cases with `python3 model/make_cases.py`.
