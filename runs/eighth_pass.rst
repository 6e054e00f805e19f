Eighth pass
===========

Run ``eighth_pass`` builds release 1.1 from an empty build folder with the
corrected clock scripts: the store clock gates hung on the register tree
with spare flops left out of the leaf search, chain ends moved only between
leaves of their own tree, and the ECO's leaf check. The flow ran on a clone
of commit b918a5b with 8 threads (``make handoff NUM_CORES=8``) in 3 hours
59 minutes, beside run ``ninth_pass`` on 7 threads: synthesis 307 s,
floorplan 161 s, global placement 352 s, placement 279 s, clock tree 360 s,
global route 955 s, detailed route 5,977 s, final 484 s, ECO 5,352 s, then
the views. The views went into commit 6d6d572, and ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the same clone at that commit,
which changes none of the flow's inputs (every stage reported its inputs
unchanged), in 2,227 s. The recorded figures went into commit 6e3e0b7, and
``signoff run signoff/rutland_jdc.toml --release`` ran on the same database
at that commit.

Flow
----

Global placement put 480 spare cells in 40 clusters. The clock tree hung
each store's clock gate on the net above the nearest register leaf (2.2 to
30.9 um from the leaf buffer). ``port_clocks.tcl`` gave 8 leaves of input
registers (56 registers) a buffer of their own and moved the last flops of
chains 2, 20 and 21 to nearer leaves; chain 0's end stayed 34.1 ps after
the mean, no leaf within 20 um being nearer, and the gated chain ends of
chains 1, 6, 7, 8 and 10 stayed on their own trees. The repair after the
tree added 3,747 hold buffers, global route's repair 130 more; global route
ended with no overflow and detailed route with no violation.

ECO
---

The ECO's view of the routed block read -21.45 ps of setup and -2.27 ps of
hold at FF. Vt swaps brought setup to +11.07 ps; the hold pass slowed 79
cells in three rounds and swapped 10 leaf buffers of port registers to
SLVT, and 88 cells ended with another Vt::

    eco: hold round 0, 72 endpoints under 8.0 ps, 72 cells slowed
    eco: hold round 1, 10 endpoints under 8.0 ps, 6 cells slowed
    eco: hold round 2, 3 endpoints under 8.0 ps, 1 cells slowed
    eco: hold round 3, 2 endpoints under 8.0 ps, 0 cells slowed

The two endpoints left are the first flops of two scan chains, fed from
``scan_in`` through RVT hold buffers, with +0.28 ps in this view, which
leaves the scan enable free; sign-off, with each mode's own constraints,
reads +6.90 ps or better on every path. The sequencer's ``clear_address[6]`` sat
on a branch net of its gated tree again and moved 3.8 um to a leaf. The
first route stopped on a pin of an untouched net (DRT-1231) after 23
minutes; the second, with that net's wire taken off too, ended with no
violation after 49 minutes::

    eco_route: 3 nets routed again, 0 violations

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 6d6d572::

    SIGNOFF PASS rutland_jdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: every step passed

Figures from that run: power 45.141 mW (goal 46.0), setup +10.26 ps at SS,
hold +6.90 ps, 22,204 timed endpoints, 48,957 synthesized and 53,555 placed
cells, cell area 6,917 um2, wire 446,696 um, static drop 1.27% on VSS and
1.06% on VDD at the committed bumps, clock latency 313 ps, clock skew
72.9 ps, port skew 33.7 ps (sign-off's 50 ps passes, the plan's 30 ps does
not), clock slew 43.6 ps at TT, gatesim 24 of 24, coverage and mutants
passed with mutant 110 surviving.

Project steps in the same run:

* ``report_clocks.tcl``: PASS. ``clk`` registers 297.8 to 376.6 ps at SS
  (mean 334.6), macros 324.0 to 331.6 ps; at FF 181.0 to 240.5 ps, macros
  190.5 to 196.0 ps.
* ``report_loops.tcl``: PASS. Accumulators +196.2 ps or more, bypass update
  data +51.7 ps, select +51.4 ps, sweep capture +181.6 ps, sweep write data
  +13.9 ps.
* ``check_floorplan.tcl`` on the final database: PASS. Utilization 56.8%,
  SLVT 12.4% (7,203 of 57,928 cells), 480 spares (0.91%).
* ``hold_buffers.tcl``: 3,877 (7.2%): input ports 1,980, SRAM 815,
  functional 479, scan 329, mixed 274.
* ``flat_four.sh``: flat equals alone within 0.02 ps inside a copy and at
  its ports; worst flat hold +6.78 ps at FF (a port path), hops +435.8 ps
  setup at SS and +56.0 ps hold at FF.
* ``four_leg.sh``, ``scan_shift.sh`` (24 chains), ``reset_xcheck.sh``,
  ``sram_read_check.sh`` and ``handoff.sh``: PASS.
* ``ir_worst.sh``: 1.53% on VSS and 1.39% on VDD at the worst position.

Power by class (``scripts/power_breakdown.py`` on ``power/instances.tsv``
of the sign-off run), in mW at TT, with 24.0 mW stated for the macros on
top:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (``power_1_0``)
     - This run
   * - logic
     - 9.76
     - 9.64
   * - flops
     - 5.39
     - 5.39
   * - clock tree
     - 3.72
     - 3.78
   * - macros, from the view
     - 17.02
     - 1.66
   * - hold buffers
     - 0.67
     - 0.61
   * - spare cells and clock gates
     - 0.02
     - 0.08
   * - total with the stated 24.0
     - 60.59
     - 45.14

The store clock gates alone met the goal, so the logic's items were read
from this breakdown and not tried in a run: the hold buffers take 0.61 mW
and leakage 0.88 mW in all, which bounds what fewer hold buffers or a Vt
recovery could save to well under 1 mW; the clock tree's 3.78 mW is mostly
745 ``BUFx8`` leaves (3.01 mW), whose downsizing would trade clock slew,
skew and the port skew of review item R1 for at most about 1 mW; the 24
clock gates take 0.03 mW and the flops 5.39 mW, which a finer gating of
the datapath ranks could lower only in cycles without a valid bin; their
share of the workload was not measured.

Release run
-----------

``signoff run signoff/rutland_jdc.toml --release -j 8`` in the same clone
at commit 6e3e0b7, on the same database, in 1,143 s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rutland_jdc: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 is commit 6e3e0b7.

Sign-off again beside release 1.2
---------------------------------

In the same clone, ``make signoff-rutland_jdc NUM_CORES=6
SIGNOFF_ARGS=--record`` at commit 3df81a6 gave ``SIGNOFF PASS rutland_jdc:
29 passed`` with every project step passing and ``runs/signoff.csv``
unchanged, and ``signoff run signoff/rutland_jdc.toml --release`` at commit
f23731f gave ``SIGNOFF PASS rutland_jdc: 30 passed``, the record check
passing all 17 figures. The database is this run's; no release 1.1 stage
ran again.

Built again beside release 1.3
------------------------------

On a new machine whose build folder started empty, ``make eco NUM_CORES=8``
on a clone of commit 55eed53 rebuilt this run's database beside run
``tenth_pass`` on 7 threads: synthesis 285 s, floorplan 128 s, global
placement 365 s, placement 324 s, clock tree 374 s, global route 875 s,
detailed route 6,940 s, final 401 s and ECO 6,223 s. The ECO swapped the
same 88 cells and routed the same 3 nets again after the same DRT-1231 stop.
In the same clone at commit 56ca3f8, ``make signoff-rutland_jdc NUM_CORES=7
SIGNOFF_ARGS=--record`` ran the new slew repair stage, which changed
nothing::

    eco_slew: no net over 320 ps and no spare flop over 65 ps of clock slew
    SIGNOFF PASS rutland_jdc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-rutland_jdc: every step passed

and left ``runs/signoff.csv`` unchanged: setup +10.26 ps, hold +6.90 ps,
45.14 mW, port skew 33.7 ps, clock skew 72.9 ps, clock slew 43.6 ps at TT.

``signoff run signoff/rutland_jdc.toml --release -j 6`` on the same database
at commit 73a4aef, the record check passing all 17 figures::

    SIGNOFF PASS rutland_jdc: 30 passed; not applicable: frozen, antenna, levels, faults
