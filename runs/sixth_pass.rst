Sixth pass
==========

Run ``sixth_pass`` builds release 1.1 from an empty build folder: the store
clock gates, the port-register clocks after the tree, the spare cells and
the ECO's hold pass. Its flow ran on a clone of commit 6d5c995 with 8
threads in 2 hours 20 minutes (synthesis 221 s, floorplan 133 s, global
placement 321 s, placement 287 s, clock tree 358 s, global route 997 s,
detailed route 5,272 s, final 354 s, ECO 472 s). The ECO stage then ran
again on the same clone at commits 50572b6, a2b63a5 and 809d06d as its
scripts changed (below), and ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` ran at commit c4596aa, which adds the views that
``make handoff`` wrote.

Flow
----

Global placement put 480 spare cells in 40 clusters (1.01% of 47,561
cells). The clock tree inserted 3,713 hold buffers (input ports 1,926, SRAM
800, functional 433, scan 298, mixed 256). ``port_clocks.tcl`` gave 8
leaves of input registers a buffer of their own, 56 registers in all, and
moved the last flops of chains 0, 2, 6, 7, 20 and 21 to nets nearer the
mean. Some leaves of input registers came out of the tree 31 to 39 ps after
the mean, later than in release 1.0. Global route ended with no overflow
and detailed route with no violation.

ECO
---

The routed block held +1.23 ps of hold at FF in the ECO's view, on input
port paths whose registers sit on late leaves, and -1.96 ps of setup. The
first form of the hold pass slowed 194 cells in its first round and then
none, because each swap took the wires off the cell's nets and the next
round read slacks without them; the parasitics are now read again after
each round. Where a port path has no cell left to slow, the register's leaf
buffer goes to SLVT, which clocks it earlier, if every register on the leaf
keeps 20 ps of setup. The final pass::

    eco: hold round 0, 206 endpoints under 8.0 ps, 204 cells slowed
    eco: hold round 1, 56 endpoints under 8.0 ps, 16 cells slowed
    eco: hold round 2, 17 endpoints under 8.0 ps, 8 cells slowed
    eco: hold round 3, 9 endpoints under 8.0 ps, 1 cells slowed
    eco: hold round 4, 8 endpoints under 8.0 ps, 0 cells slowed
    eco: 234 cells to swap to another Vt

It moved the worst hold in its view from +1.2 to +3.5 ps with setup at
+10.5 ps, and swapped 27 leaf buffers to SLVT. Eight endpoints stay under
8 ps: scan inputs fed straight from a flop with less than 20 ps of setup,
and port registers whose leaf could not be moved.

The trial run and a sign-off run of this database before the ECO route
found one register, ``clear_address[6]`` of the sequencer, on a branch net
of the sequencer's gated tree whose wire spans the branch: 77 to 82 ps of
clock slew at TT against sign-off's 60 ps. ``eco_route.tcl`` moves such a
register to the nearest leaf of its tree (3.8 um here) and routes the nets
again. Its first route stopped after 17 minutes on the scan-enable pin of
an untouched flop (DRT-1231, no access point). A second route in the same
session climbed to 7,902 violations in its first pass and was stopped. The
net of that pin is now kept in ``eco_route_nets.txt`` and the next run
starts from the database again with its wire taken off too; that route took
about 45 minutes and ended with no violation::

    leaf registers: u_core.u_sequencer.clear_address\[6\]$_SDFFE_PP0P_ from clknet_2_3_0_u_core.u_sequencer.gated_clk to clknet_leaf_42_u_core.u_sequencer.gated_clk, 3.8 um away
    eco_route: 3 nets routed again, 0 violations

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit c4596aa, on the
database with ``clear_address[6]`` moved::

    SIGNOFF FAIL rutland_jdc (not signed off): 26 passed; failed: equiv, rtl, clocks
    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 4939 registers' next states differ from the synthesised netlist:
            u_core.u_datapath.u_accumulators.term[3].accumulate[0].total[9], u_core.u_datapath.u_accumulators.term[3].term_r12[5]
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 64.003 ps (at most 60), u_sample_bus.stage_two[254]$_DFF_P_/CLK; 1 of 4973 pins over

The two registers of the equivalence miss are the last flops of scan chains
6 and 7. Both sit behind the clock gates of datapath ranks 12 and 13, and
``port_clocks.tcl`` moved them to a leaf of the ungated tree to bring the
chain ends nearer the mean, which clocks them in every cycle. The testbench
on the final netlist passed all the same (gatesim, 24 of 24), since no
output compared in the twelve runs shows those two bits on the cycles that
the gate would have held. The slew miss is the last flop of chain 0, which
``port_clocks.tcl`` hung on the net above its leaf, whose wire spans the
branch. ``port_clocks.tcl`` now moves a chain end only between leaves of its
own tree (commits 9c4158c and ef29505), and ``leaf_registers.tcl`` in the
ECO moves every register on a branch net, or on another tree than its clock
net in the synthesized netlist, to the nearest leaf of its own tree (commit
5fe8c5e). On this database it finds those three registers and
``clear_address[6]``. That ECO was run again by hand on a copy of this build
folder at commit 5fe8c5e (the stage stamps of a copy in another folder do not
match); its sign-off had not finished when this record was written.

Every other check of the sign-off run passed. Of the project scripts that
``make signoff`` runs, ``report_clocks.tcl`` failed: the macro
``weight_store[2]`` is clocked at 293.2 ps at SS, 12.9 ps before the
earliest register (306.1 ps), and 10 ps before it at FF, outside the
register range that the plan asks for. Its clock gate was hung one level
above ``clkbuf_3_3_0_clk_regs``, a branch buffer that ``clock.tcl`` took
for a leaf because a spare flop (``spare_12_sdfh_1``) sat on its net. The
other five macros lie 18 to 28 ps after the earliest register. handoff,
four_leg, flat_four, scan_shift, reset_xcheck, sram_read_check,
check_floorplan, report_loops, hold_buffers and ir_worst passed.
``clock.tcl`` now takes no spare flop into account when it finds the
leaves (commit after this record); the ECO of commit 5fe8c5e leaves the
spare where it is, so it does not clear this miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``fifth_pass``)
     - ``sixth_pass``
   * - power on the workload at TT
     - 60.59 mW
     - 45.18 mW
   * - macros (24.0 mW stated, the rest from the view)
     - 41.02 mW
     - 25.66 mW
   * - setup at SS
     - +10.75 ps
     - +10.02 ps
   * - hold at FF, every path
     - +5.86 ps
     - +7.00 ps
   * - clock latency and skew at SS
     - 310 and 57 ps
     - 313 and 71 ps
   * - port skew
     - 32.3 ps
     - 33.9 ps
   * - IR drop at the committed bumps
     - 1.66%
     - 1.19%
   * - placed cells, cell area
     - 53,392, 6,878 um2
     - 53,576, 6,925 um2

Power by class (``scripts/power_breakdown.py`` on ``power/instances.tsv``,
without the 24 mW stated for the macros)::

    class            count  internal switching  leakage  total mW
    logic            43049     4.228     5.335    0.087     9.650
    flops             4933     4.577     0.797    0.014     5.387
    clock tree        1208     2.146     1.661    0.005     3.812
    macros               6     0.867     0.017    0.773     1.658
    hold buffers      3838     0.419     0.175    0.000     0.595
    spare cells        520     0.050     0.000    0.000     0.050
    clock gates         24     0.019     0.008    0.000     0.027
    physical         83318     0.000     0.000    0.000     0.000
    total           136896    12.305     7.994    0.879    21.179

    cell             count  total mW
    SDFHx1            4973     5.437
    BUFx8              744     3.037
    BUFx2             6219     2.139
    XNOR2x2           5166     2.070
    fakeram_256x128       6     1.658
    MAJx2             3009     1.075
    AO21x1            5520     0.823
    XOR2x2            1869     0.650
    BUFx12              94     0.586
    INVx1             4629     0.572
    BUFx5              293     0.311
    AND2x2            1735     0.269

The flat run of the four copies (``flat_four.sh``) read every path inside a
copy and at its ports as the block alone, within 0.6 ps; the hops hold
+55.5 ps at FF and +390.7 ps of setup at SS.

Hold buffers in the final layout (``hold_buffers.tcl``): input ports 1,940,
SRAM 812, functional 484, scan 323, mixed 279, 3,838 in all (4,238 in
release 1.0).

Not done in this run: the release run, and the sign-off of the corrected
ECO.
