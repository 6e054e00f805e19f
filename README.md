# Rutland-JDC

Rutland-JDC is the upstream joint distortion canceller of one RF leg of a
DOCSIS 4.0 full-duplex node. It subtracts the leakage of the leg's own
downstream signal from the 12,288 bins of each OFDMA symbol, equalizes and
slices every bin, and learns its cancelling weights with a sign-error LMS rule,
one set for each group of 16 bins. It is a flat hard macro on ASAP7 at
1.0 GHz with two taps per reference and six `fakeram_256x128` stores, placed
four times on the chip.

![Layout at two taps](doc/images/layout.png)

The picture shows the routed layout of run `first_pass` (flow of commit
12c0f64, ECO of 8d2382a), made by `make picture` with fill cells hidden: the
six store macros in one row on the south edge, mirrored about the centre
channel of the update sequencer, the pin channels between the pairs, and the
datapath in the band above them.

The design is not signed off. The first whole sign-off run on a routed GDS
(`runs/first_pass.rst`) ended `SIGNOFF FAIL` with 23 checks passed and five
failed: structure, electrical, slack, routing and ir. Each miss is listed in
`signoff/pending` with its cause. The structure miss is closed by
`[[allow]]` entries, and the flow has since changed for the other four
(rows cut under the macros, port buffers in the scan restitch, repair
margins, a functional-mode ECO, and bumps modelled as pads). Those changes
have not yet been through a whole run.

## RTL freeze and outline

The RTL is frozen from commit 8d2382a on, at two taps. From here on every RTL
change needs a reason from a report, a review or a failing test. The outline
that 54% starting utilization gives at two taps is:

| | Width | Height | Area |
|---|---|---|---|
| Die | 192.456 um | 149.04 um | 28,683.6 um2 |
| Core | 188.136 um | 144.72 um | 27,227.0 um2 |

Detailed placement fills 54.5% of the core with cells, taps and macros
(`check_floorplan.tcl`, run `first_pass`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 ns at SS, 5% OCV, 30 ps uncertainty | -2.3 ps setup at SS (one endpoint, the sweep's write data into weight macro 1) | `first_pass` sign-off |
| Hold | SS and FF, 8 ps | +5.6 ps worst over both modes and corners | `first_pass` sign-off |
| Accumulator and bypass loops | single cycle at SS | accumulators +219.8 ps or more, bypass +31.9 ps | `first_pass`, `routed_reports.sh` |
| Throughput | 1 bin per cycle within a symbol | 1.0 (`bench_bins_per_cycle`) | `first_pass` sign-off |
| Latency | 12 cycles, fixed | 12 in all twelve runs, spread 0 | `first_pass` sign-off |
| Size | about 50,000 placed cells | 51,801 placed, 57,901 after the tree and repairs; 48,796 synthesized | `first_pass` |
| Utilization | 54% starting | 54.5% after detailed placement | `first_pass` |
| Vt mix | SLVT at most 28% of cells | 15.5% in the final layout | `first_pass`, `check_floorplan.tcl` |
| Coverage | 90% of lines and branches | 100% and 100%, no exclusion | `first_pass` sign-off |
| Mutants | 26 of 30, 14 of 20 in control | pass (29 of 30 and 20 of 20 in CI) | `first_pass` sign-off |
| Static IR drop | 3% per rail | VDD passes, VSS 4.43% with one source point a bump | `first_pass` sign-off |
| Routing | no overflow, no violation | 0 overflow, 0 router violations; 12 rail shorts under the macros | `first_pass` sign-off |
| DRC, LVS | no class of error beyond a stock block's | both pass (LVS traces metal to pins; the kit has no LVS deck) | `first_pass` sign-off |
| Power | | 60.5 mW on the bench workload | `first_pass` sign-off |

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

- The five sign-off misses of run `first_pass` in `signoff/pending`. The
  flow changes made for them have not yet been through a whole run.
- `check_floorplan.tcl` on the final database: the chains on `clk` hold 205
  to 220 flops, not within one flop of each other, because the restitch by
  clock leaf cuts chains at leaf boundaries. `make signoff` fails on it.
- The ECO stage cannot insert or remove buffers on the routed database
  (RSZ-0074), so it repairs setup by sizing and Vt swaps only.
- The mutant at `rtl/jdc_stream.v` line 75 (the prefetch request's
  `~s_bin_tlast` term stuck at one) survives every run. A directed framing
  section closes symbols at a group's bins 7 to 9 followed at once by the next
  symbol and still does not catch it, and the tool's equivalence proof ran out
  of time, so it may change nothing at the ports.
- The hand-off views (LEF, Liberty at SS and FF) are not written yet.
