# Rutland-JDC

Rutland-JDC is the upstream joint distortion canceller of one RF leg of a
DOCSIS 4.0 full-duplex node. It subtracts the leakage of the leg's own
downstream signal from the 12,288 bins of each OFDMA symbol, equalizes and
slices every bin, and learns its cancelling weights with a sign-error LMS rule,
one set for each group of 16 bins. It is a flat hard macro on ASAP7 at
1.0 GHz with two taps per reference and six `fakeram_256x128` stores, placed
four times on the chip.

![Layout at two taps](doc/images/layout.png)

The picture shows the routed layout of run `second_pass` (flow of commit
cf27318, ECO of the commit that adds `runs/second_pass.rst`), made by `make
picture` with fill cells hidden: the six store macros in one row on the south
edge, mirrored about the centre channel of the update sequencer, the pin
channels between the pairs, and the datapath in the band above them.

The design is not signed off. The last whole sign-off run, on the routed GDS
of `second_pass` after the ECO (`runs/second_pass.rst`), passed 24 checks
and left one open item, listed in `signoff/pending`: setup misses by 31.5 ps
at SS on 23 endpoints, all on the sweep's write data from the sequencer's
step registers into the weight macros and the bypass. With the pending list
as committed, a whole run on that database gives `SIGNOFF OPEN` (28 checks
passed, slack open). The first pass
(`runs/first_pass.rst`) found the rail shorts, slew, port-buffer, structure
and IR misses that the second pass closed.

## RTL freeze and outline

The RTL is frozen from commit 8d2382a on, at two taps. From here on every RTL
change needs a reason from a report, a review or a failing test. The outline
that 54% starting utilization gives at two taps is:

| | Width | Height | Area |
|---|---|---|---|
| Die | 192.456 um | 149.04 um | 28,683.6 um2 |
| Core | 188.136 um | 144.72 um | 27,227.0 um2 |

Detailed placement fills 54.5% of the core with cells, taps and macros
(`check_floorplan.tcl`, runs `first_pass` and `second_pass`).

## Targets and results

All figures are from the whole sign-off run of `second_pass` after the ECO,
and from the project's scripts on the same database, unless a row says
otherwise.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | -31.5 ps setup at SS, 23 endpoints, -219 ps in all (open) |
| Hold | SS and FF, 8 ps | +7.1 ps worst over both modes and corners |
| Accumulator loops | single cycle at SS | +209.5 ps or more (`report_loops.tcl`) |
| Bypass into the next-group weight register | single cycle at SS | -6.1 ps on the update data, +30.3 ps on the select (`report_loops.tcl`) |
| Clocks | a built tree; port registers within 30 ps of the mean | pass; latency 321 ps, skew 64 ps, port skew 32 ps, clock slew 37.9 ps |
| Throughput | 1 bin per cycle within a symbol | 1.0 |
| Latency | 12 cycles, fixed | 12 in all twelve runs, spread 0 |
| Size | about 50,000 placed cells | 51,808 after detailed placement, 53,862 placed in the final layout without fill and taps; 48,796 synthesized |
| Utilization | 54% starting | 54.5% after detailed placement (`check_floorplan.tcl`) |
| Vt mix | SLVT at most 28% of cells | 15.4% of 58,242 cells (`check_floorplan.tcl`) |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 100% |
| Static IR drop | 3% per rail | 2.78% (19.5 mV) on the worse rail, bumps modelled as 16 um pads |
| Routing | no overflow, no violation | 0 overflow, 0 router violations, no open or short |
| DRC, LVS | no class of error beyond a stock block's | both pass (LVS traces metal to pins; the kit has no LVS deck) |
| Power | | 60.4 mW on the bench workload, 41.0 mW of it in the macros |

`runs/runs.csv` holds the table of runs and `runs/signoff.csv` the figures of
the last recorded sign-off run. Figures from the testbench in CI come from
`signoff run --only lock,design,bench,coverage,mutants` on a clean clone.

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

- Setup at SS (`signoff/pending`): the sweep's write data into the weight
  macros of sub-bands 1 and 2 and through the bypass misses by up to 31.5 ps.
  Those macros' pins face the channel on the far side of the sub-band 0
  macro from the sequencer. A write-data register near that channel, or a
  macro order that puts their pins next to the sequencer, is the fix; neither
  is made.
- `report_clocks.tcl`: five macro clock pins arrive 2 to 8 ps after the
  latest `clk` register at SS, since each hangs on its own buffer from a
  leaf's input.
- `check_floorplan.tcl` on the final database: the chains on `clk` hold 205
  to 217 flops, not within one flop of each other, because the restitch by
  clock leaf cuts chains at leaf boundaries.
- `make signoff` therefore fails on the sign-off run's open item and on these
  two scripts.
- The ECO stage cannot insert or remove buffers on the routed database for
  setup (RSZ-0074), so it repairs setup by sizing and Vt swaps only.
- The mutant at `rtl/jdc_stream.v` line 75 (the prefetch request's
  `~s_bin_tlast` term stuck at one) survives every run. A directed framing
  section closes symbols at a group's bins 7 to 9 followed at once by the next
  symbol and still does not catch it, and the tool's equivalence proof ran out
  of time, so it may change nothing at the ports.
- The hand-off views (LEF, Liberty at SS and FF) are not written yet.
