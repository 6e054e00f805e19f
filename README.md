# Rutland-JDC

Rutland-JDC is the upstream joint distortion canceller of one RF leg of a
DOCSIS 4.0 full-duplex node. It subtracts the leakage of the leg's own
downstream signal from the 12,288 bins of each OFDMA symbol, equalizes and
slices every bin, and learns its cancelling weights with a sign-error LMS rule,
one set for each group of 16 bins. It is a flat hard macro on ASAP7 at
1.0 GHz with two taps per reference and six `fakeram_256x128` stores, placed
four times on the chip. The 256-bit DAC sample bus of the four legs crosses it
from north to south, so the copies stack and pass the bus straight on.

![Layout of the closing run](doc/images/layout.png)

The picture shows the routed layout of run `closing` (commit 0eee7f4), made by
`make picture` with fill cells hidden: the six store macros in one row on the
south edge, mirrored about the centre channel of the update sequencer, the pin
channels between the pairs, and the datapath in the band above them.

**Release 1.0. The block is not signed off.** On the routed layout of the
closing run, sign-off gives `SIGNOFF OPEN rutland_jdc (not signed off): 29
passed; open: electrical` with the pending list as committed: the scan-enable
net of the datapath registers has a slew of up to 388 ps at SS against 320 ps.
The misses that remain stand in `signoff/pending` with their figures: that
slew, `report_clocks.tcl`, whose macro clock pins arrive 0.2 to 3.1 ps before
the earliest register, and `ir_worst.sh`, whose static drop reaches 3.58% on
VSS when one 50 um bump grid lies over the four stacked copies at its worst
position. Setup, hold, routing, DRC, LVS and every other check of the sign-off
run passed, IR drop at the committed bump rows among them. The hand-off views
in `views/` and the release come from this database.

## Targets and results

Every figure is from run `closing` (`runs/closing.rst`): the flow through
the final stage from a clone of commit 825e80d whose build folder started
empty, then `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` in the same clone
at commit 0eee7f4, which changed none of the flow's inputs up to the final
stage (the stage stamps hold their hashes), unless a row names another run.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | +10.6 ps setup at SS, met in both modes at SS, TT and FF |
| Hold | SS and FF, 8 ps uncertainty; the plan keeps 6 ps for flat timing | +6.95 ps at FF, worst over both modes and corners |
| Accumulator loops | single cycle at SS | +240.3 ps or more (`report_loops.tcl`) |
| Bypass into the next-group weight register | single cycle at SS | +100.4 ps on the update data, +28.0 ps on the select (`report_loops.tcl`) |
| Sweep write data into the weight macros | single cycle at SS | +11.4 ps (`report_loops.tcl`) |
| Clocks | a built tree; port registers within 30 ps of the mean | pass; latency 312 ps, skew 57 ps, port skew 28.8 ps, clock slew 37.5 ps |
| Macro clock point (plan) | inside the register arrivals | 0.2 to 3.1 ps before the earliest register at SS (open, `report_clocks.tcl`) |
| Slew | 320 ps | up to 388 ps on 61 scan-enable pins at SS (open) |
| Throughput | 1 bin per cycle within a symbol | 1.0 |
| Latency | 12 cycles, fixed | 12 in all twelve runs, spread 0 |
| Size | about 50,000 placed cells | 53,167 placed cells; 48,951 synthesized |
| Outline | die at most 28,684 um2 | 192.456 x 149.04 um, 28,684 um2 |
| Utilization | 54% starting | 56.6% in the final layout (`check_floorplan.tcl`) |
| Vt mix | SLVT at most 28% of cells | 12.5% of 57,540 cells (`check_floorplan.tcl`) |
| Scan | chains of at most 400 flops, within one flop | 22 chains of 212 or 213 on `clk`, 132 and 131 on `axil_clk`; every chain shifts in `scan_shift.sh` |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 100% |
| Static IR drop | 3% per rail | 2.79% (19.5 mV) on VSS, 2.10% on VDD, bumps as 16 um pads on the committed rows |
| Static IR drop, one bump grid over the four copies | 3% per rail | 3.58% (25.0 mV) on VSS at the worst grid position (open, `ir_worst.sh`) |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, no open or short |
| DRC, LVS | no class of error beyond a stock block's | both pass |
| Power | | 60.6 mW on the bench workload at TT, 41.0 mW of it in the macros |
| Four copies stacked | the chip places the macro unchanged | pass at a 155.52 um pitch; sample-bus hops +507.0 ps setup at SS, +97.4 ps hold at FF (`four_leg.sh`) |

The directed test of back-to-back updates to one group and of sweep writes
that meet stream reads (`+test=collision`) is bit-exact against the model on
the RTL and on the synthesized and final netlists (runs `mutants_held` and
`closing`).

`runs/runs.csv` holds the table of runs and `runs/signoff.csv` the figures of
the recorded sign-off run.

## Closed in this release

- Setup at SS: the -31.5 ps miss of `second_pass` on the sweep's write data
  is gone. The shifted gradient word is registered in CAPTURE, and the ECO
  stage swaps Vt on the bypass select (+10.6 ps, run `closing`).
- The bypass paths meet the single cycle with margin (+100.4 and +28.0 ps).
- The scan chains on `clk` are within one flop of each other (212 and 213),
  and `check_floorplan.tcl` passes on the final database.
- Hold buffers fell from 4,967 to 4,109, and those on SRAM inputs from 1,287
  to 699, with the macro clocks built into the register tree.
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

- Slew on the scan-enable net `net7263` (`signoff/pending`): its BUFx24
  driver serves 136 scan-enable pins, and the far ones see up to 388 ps at SS
  and 419 ps at FF. The flow's repair at global route judged it within its
  margin, and the ECO stage cannot split a net, since it cannot route new
  wires on the routed database. The fix is a buffer tree for `scan_en` ahead
  of routing.
- IR drop with one bump grid over the stack (`signoff/pending`,
  `ir_worst.sh`): 3.58% on VSS at the worst of the grid's positions over the
  four copies, 155.52 um apart, against 2.79% with the bump rows that the
  sign-off run assumes. The chip must place each copy's bump rows at 24.5,
  74.5 and 124.5 um of the copy until the block's grid is strengthened
  (integration notes, section Power).
- Macro clock point (`signoff/pending`, `report_clocks.tcl`): the macros
  arrive 0.2 to 3.1 ps before the earliest register at SS. Three placements
  of their clock buffers were tried (`second_pass`, `third_pass`,
  `fourth_pass`), and the one kept is the one whose layout met timing.
- The ECO stage repairs setup by Vt swaps alone. Its detailed route of
  changed nets failed at the clock port pin (DRT-0206) and the resizer cannot
  buffer on the routed database (RSZ-0074), so a miss that needs a buffer
  goes back to the flow.
- Weaknesses listed in the verification plan: the `(reload & hit)` term of
  the weight registers looks unreachable, the same-word merge of a sweep
  write and a stream read is not reached from the ports, and the held-sweep
  figure of 2,282 cycles is this design's own.
- `signoff run --release` on the closing database gives `SIGNOFF FAIL
  rutland_jdc (not signed off): 29 passed; failed: electrical`, since the
  release bars fail an open item (`runs/closing.rst`).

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
macro orientation, scan chains, routing layers and the SLVT share), and
`signoff run --early` on the placed database (SIGNOFF PARTIAL at best, since
it leaves out the checks that need a routed layout). `.ci/run` calls it. On a
clean clone at commit fd97dd8 with an empty HOME, `.ci/run` passed every
step in 25 minutes on 8 threads, 21 of them in the flow through detailed
placement.

`make signoff` builds through the ECO stage and the hand-off views
(`make handoff`, into `build/handoff`), and then runs the four-leg placement
check (`scripts/four_leg.sh`), the whole sign-off run, the scan shift
simulation on the final netlist, the four-state reset simulation,
`check_floorplan.tcl` on the final database, the path and clock reports
(`scripts/routed_reports.sh`), the hold-buffer count
(`scripts/hold_buffers.tcl`) and the IR analysis at the worst bump position
(`scripts/ir_worst.sh`), and fails if any of them fails. `SIGNOFF_ARGS=--record`
renews `runs/signoff.csv` from the same sign-off run. Other targets: `make
synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make
global-route`, `make route`, `make final`, `make eco`, `make handoff`, `make
four-leg`, `make ir-worst` and `make picture`. `TAPS` (default 2) and
`NUM_CORES` (default 8) can be set on the command line, and layouts repeat
exactly only at the same `NUM_CORES`. The reference model writes the test
cases with `python3 model/make_cases.py`.
