Tenth pass
==========

Run ``tenth_pass`` lays out release 1.3: release 1.1's sources with the
patches in ``eco/`` applied to a copy (``HOLD``, and ``s_bin_tready`` closed
at the edge at which ``rst_n`` is sampled low), through the same flow and
scripts as release 1.1. It ran on a clone of commit 356e1b7 from an empty
build folder with 7 threads (``make r13 NUM_CORES=7``), beside release 1.1's
build on 8 threads: synthesis 246 s, floorplan 118 s, global placement
379 s, placement 298 s, clock tree 426 s, global route 963 s, detailed route
7,657 s, final 426 s and the timing ECO 749 s. The later commits up to the
sign-off change no input of those stages, which reported their inputs
unchanged.

Flow
----

Global placement put the 480 spare cells in 40 clusters, as in release 1.1.
The repair after the clock tree added 4,045 hold buffers (3,747 in release
1.1) and global route's 131 more. Global route ended with no overflow
(23.1% of the resources) and with setup missed only on ``scan_en`` into the
clock gates' test enables, which the flow leaves free and sign-off holds at
0. Detailed routing took seven passes::

    Number of violations: 17792, 3066, 2312, 72, 5, 5, 0

The timing ECO's view read -7.78 ps of setup and -0.11 ps of hold at FF
before it, and +14.67 ps and +6.94 ps after 28 Vt swaps, in functional
mode. No register stood on a branch net of the clock tree, so nothing was
routed again::

    eco: hold round 0, 20 endpoints under 8.0 ps, 20 cells slowed
    eco: hold round 1, 2 endpoints under 8.0 ps, 0 cells slowed
    eco_apply: 28 cells swapped
    eco_route: no register on a branch net

The two endpoints left under 8 ps in that view are bits of the sample bus's
second stage, fed from ``dac_in`` with no cell to slow.

First sign-off
--------------

``make signoff-rutland_jdc_13 NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit
5381824 failed two checks of 29::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 41 pins over; worst _56501_/A 0.355 ns (at most 0.32)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 60.38 ps (at most 60), spare_12_sdfh_1/CLK; 1 of 4982 pins over
    SIGNOFF FAIL rutland_jdc_13 (not signed off): 27 passed; failed: clocks, electrical

Every other check passed, among them setup, hold, equivalence, the RTL
check, the gate-level runs (24 of 24), DRC, LVS, IR and power. The 41 pins
are the loads of one net, ``phase[2]`` of the sequencer through a
``BUFx10`` to 95 gates in an area of 8.5 by 21 um. The buffer's output
switches in 114 ps, but the routed tree's resistance (292 segments) leaves
its far loads at 355 ps. The spare flop of cluster 12 hangs on a level-3
branch net of the ``clk`` tree, 22.5 um from the nearest leaf. Release
1.1's layout has the same spare on a branch net at 59.2 ps (SS, flow
extraction) against 73.5 ps here.

Slew repair
-----------

``flow/rutland_jdc/eco_slew.tcl`` (``make eco-slew``) splits every net over
sign-off's 320 ps at either corner into groups of 24 loads along y, each
driven by a ``BUFx4f`` placed in the fill nearest to it, moves a spare flop
over 65 ps of clock slew at SS to the nearest leaf of its tree, refills and
routes only the nets that changed. The flow's extraction reads the same
slews as sign-off's (355.01 ps on the worst load in both). A first form
with a 290 ps target also split three nets that sign-off passes, at 280.8
to 310.6 ps, and found a one-load net over 290 ps in release 1.1's layout;
it was stopped, and the stage now leaves release 1.1's layout as it is::

    eco_slew: no net over 320 ps and no spare flop over 65 ps of clock slew

On this layout it gave::

    eco_slew: spare_12_sdfh_1 sees 73.52 ps of clock slew
    eco_slew: spare_12_sdfh_1 from clknet_3_2_0_clk_regs to clknet_leaf_37_clk_regs, 22.5 um away
    eco_slew: eco_slew_0 at (93.258, 16.47) drives 24 loads of net6380
    eco_slew: eco_slew_1 at (93.312, 21.6) drives 24 loads of net6380
    eco_slew: eco_slew_2 at (94.662, 26.73) drives 24 loads of net6380
    eco_slew: eco_slew_3 at (95.148, 30.24) drives 23 loads of net6380

Before the split, the worst path through ``net6380`` held +248.1 ps of
setup at SS (into the sequencer's ``shifted_word[14]``).

The stage took 3,892 s on 8 threads, nearly all of it the detailed route,
which revisits the whole block for the 7 nets::

    eco_slew: 4 buffers on 1 nets, 1 spare flops moved, 7 nets routed again, 0 violations

Sign-off
--------

After ``make handoff-13`` renewed the Liberty models (commit cc3be33; the
LEF and the pin order stayed equal to release 1.1's), ``make
signoff-rutland_jdc_13 NUM_CORES=8 SIGNOFF_ARGS=--record`` in the same
clone at commit cc3be33::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS rutland_jdc_13: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff-rutland_jdc_13: every step passed

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - After the slew repair
   * - worst slew at SS
     - 355.0 ps (41 pins over)
     - 310.7 ps
   * - worst clock slew at TT
     - 60.38 ps
     - 36.26 ps
   * - setup at SS
     - +14.67 ps
     - +13.89 ps
   * - hold at FF
     - +6.94 ps
     - +8.16 ps
   * - port skew at SS
     - 49.0 ps
     - 37.7 ps
   * - clock skew at SS
     - 78.5 ps
     - 67.1 ps
   * - power
     - 45.06 mW
     - 45.06 mW
   * - placed cells
     - 53,628
     - 53,632

Every project step passed: the hand-off views, ``four_leg.sh`` (hops
+464.8 ps setup at SS, +104.7 ps hold at FF), ``flat_four.sh`` (flat equals
alone within 0.01 ps), ``scan_shift.sh`` (24 chains, 4,942 flops),
``reset_xcheck.sh``, ``sram_read_check.sh``, ``check_floorplan.tcl``
(utilization 56.8%, SLVT 11.6%, 480 spares, none used),
``routed_reports.sh`` (accumulators +206.0 ps or more, bypass +49.6 and
+25.9 ps, sweep write data +14.7 ps; macro clock pins 324.8 to 337.9 ps at
SS inside the registers' 307.7 to 376.8 ps), ``hold_buffers.tcl`` (4,176)
and ``ir_worst.sh`` (1.49% on VSS, 1.41% on VDD at the worst position).
The run's figures went into ``runs/signoff.csv`` at commit 5d834ce.

Release run
-----------

``signoff run signoff/rutland_jdc_13.toml --release -j 6`` in the same
clone at commit 5d834ce, on the same database, the record check passing all
17 figures::

    SIGNOFF PASS rutland_jdc_13: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.3 is commit 5d834ce.
