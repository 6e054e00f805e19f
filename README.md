# Rutland-JDC

Rutland-JDC is the upstream joint distortion canceller of one RF leg of a
DOCSIS 4.0 full-duplex node. It subtracts the leakage of the leg's own
downstream signal from the 12,288 bins of each OFDMA symbol, equalizes and
slices every bin, and learns its cancelling weights with a sign-error LMS rule,
one set for each group of 16 bins. It is a flat hard macro on ASAP7 at
1.0 GHz with two taps per reference and six `fakeram_256x128` stores, placed
four times on the chip.

![Placement at two taps](doc/images/placement.png)

The picture shows the placement at two taps (run `place_2taps`, commit
099169a), made by `make picture`: the six store macros in one row on the south
edge, mirrored about the centre channel of the update sequencer, and the
datapath in the band above them. The design is not signed off: it has been
taken through the clock tree and global routing, and detailed routing, the GDS
and the whole sign-off run are open.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | +7.13 ps setup WNS after placement, TNS 0; -244.2 ps at global route | `place_2taps`, 099169a; `route_2taps`, ee2e62d |
| Hold | SS and FF, 8 ps | +0.11 ps at FF at global route (estimated parasitics) | `route_2taps`, ee2e62d |
| Throughput | 1 bin per cycle within a symbol | 1.0 (`bench_bins_per_cycle`) | CI function step, 099169a |
| Latency | 12 cycles, fixed | 12 in all twelve runs, spread 0 | CI function step, 099169a |
| Size | about 50,000 placed cells | 52,420 placed (47,770 without taps and end caps) | `place_2taps`, 099169a |
| Utilization | 54% of the core, cells and macros | 54.7% | `place_2taps`, 099169a |
| Outline | rectangle, 1.3:1 | core 188.136 x 144.72 um, die 192.456 x 149.04 um | `place_2taps`, 099169a |
| Vt mix | SLVT at most 28% of cells | 16.8% | `place_2taps`, 099169a |
| Coverage | 90% of lines and branches | 100% and 100% | CI function step, 099169a |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | CI function step, 099169a |
| Static IR drop | 3% per rail | not run | |
| Routing | no overflow, no violation | global route 0 overflow; detailed route not finished | `route_2taps`, ee2e62d |
| DRC, LVS | no class of error beyond a stock block's | not run | |

The placement figures predate commit f1a2fb8, which adds 19 taps beside the
sample-bus flops; on a clean build of that flow global placement still has
WNS 0 at SS and the early run's tap rule passes. The run records are in
`runs/` (`runs.csv` and one `.rst` a decisive run).
Figures from the RTL testbench come from `signoff run --only
lock,design,bench,coverage,mutants` on a clean clone at the commit named.

## Documents

- `doc/plan.rst`: the implementation plan, with the pipeline, memories,
  clocking, budgets and floorplan.
- `doc/interface.rst`: the interface specification (ports, word layouts,
  registers, resets and meeting points).
- `doc/verification.rst`: the verification plan, the case-file format and the
  testbench runs.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: notes for chip integration.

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
macro orientation, scan chains, routing layers and the SLVT share), and `signoff run --early`
on the placed database (SIGNOFF PARTIAL at best, since it leaves out
the checks that need a routed layout). `.ci/run` calls it. On a clean clone at
commit ee2e62d every step passed in about 11 minutes on 8 threads.

Other targets: `make synth`, `make floorplan`, `make global-place`,
`make place`, `make cts`, `make global-route`, `make route`, `make final`,
`make eco`, `make signoff` and `make picture`. `make signoff` builds through
the ECO stage and then runs the whole sign-off run, the scan shift simulation
on the final netlist, the four-state reset simulation, `check_floorplan.tcl`
on the final database, and the path and clock reports
(`scripts/routed_reports.sh`), and fails if any of them fails. `TAPS` (default 2) and `NUM_CORES` (default
8) can be set on the command line. The reference model writes the test cases
with `python3 model/make_cases.py`.

## Open items

- Detailed routing, fill, GDS, hand-off views and the whole sign-off run in
  both modes have not been completed. The clock tree and global route
  (`runs/route_2taps.rst`) were run on the layout from before the tap fix, and
  global route misses setup by 244 ps on the sweep's write data into the
  sub-band 0 weight macro.
- The mutant at `rtl/jdc_stream.v` line 75 (the prefetch request's
  `~s_bin_tlast` term stuck at one) survives every run. A directed framing
  section closes symbols at a group's bins 7 to 9 followed at once by the next
  symbol and still does not catch it, and the tool's equivalence proof ran out
  of time, so it may change nothing at the ports.
- The four-state reset simulation (`scripts/reset_xcheck.sh`) and the scan
  shift simulation (`scripts/scan_shift.sh`) pass on the RTL and on the
  two-tap global placement and clock tree. `make signoff` runs them on the
  final netlist, which does not exist yet.
- Gate-level simulation, equivalence, crossings and timing sign-off have not
  been run.
- The timing ECO script (`flow/rutland_jdc/eco.tcl`) is written for the
  routed database and has not been run, since no routed database exists yet.
  It has no make target.
