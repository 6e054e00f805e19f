Second full pass
================

Run ``second_pass`` rebuilt the block from the floorplan with the fixes that
run ``first_pass`` called for (commit cf27318): rows cut around the macros,
port buffers in the scan restitch, repair 20% inside the slew and capacitance
limits, and the configuration with ``[[allow]]`` entries and bumps modelled
as pads. The whole sign-off run was made twice: on the final database before
the ECO stage (``signoff run signoff/rutland_jdc.toml -j 14``), and after it
with the ECO of the commit that adds this record (``--record -j 12``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS, TNS at SS
     - Hold WNS at FF
     - Overflow
     - DRC
     - Cell area
   * - detailed placement
     - 51,808
     - +15.0 ps, 0
     - not repaired
     -
     -
     - 6,420 um2
   * - global route
     - 58,241
     - -37.0 ps, -91.0 ps (1)
     - +10.0 ps
     - 0
     -
     - 7,025 um2
   * - detailed route
     - 58,241
     -
     -
     -
     - 0 after 8 passes
     -
   * - final, before the ECO (sign-off)
     - 53,862 placed
     - -40.8 ps, -487 ps
     - -2.6 ps
     -
     - 0
     - 6,897 um2
   * - final, after the ECO (sign-off)
     -
     - -31.5 ps, -219 ps
     - +7.1 ps
     -
     - 0
     - 6,898 um2

(1) ``scan_en`` to the clock gates' test enables, which the flow times at 1 ns
because it leaves ``scan_en`` free.

Detailed routing took 48 minutes on 8 threads (18,175, 2,694, 2,104, 45, 10,
7, 7 and 0 violations after its passes).

Sign-off before the ECO
-----------------------

The run ended ``SIGNOFF FAIL`` with 24 checks passed. The routing shorts, the
slew and port-buffer misses, the structure misses and the IR miss of
``first_pass`` are gone (IR 2.78%, 19.5 mV)::

    FAIL  slack        33 of 36 items passed
            fail hold/func/FF: -0.002551 ns ... u_regfile.data_lane[0].value[1]$_SDFFE_PP0P_/QN to u_core.gradient_store[1]...u_macro/wd_in[1]
            fail hold/shift/FF: -0.002551 ns ... (the same path)
            fail setup/func/SS: -0.040758 ns ... u_core.u_sequencer.part_steps[16]$_DFFE_PP_/QN to u_core.weight_store[2]...u_macro/wd_in[82]; 31 of 10696 endpoints miss, by 0.487 ns in all
    FAIL  record       16 of 17 items passed
            fail setup_slack_ns: -0.040758, recorded as -0.002266 (within 0.02)
    figures: ... cell_area_um2=6897.3 utilisation_pct=56.75 power_mw=60.45 ir_drop_pct=2.78
             clock_latency_ns=0.321 clock_skew_ns=0.064 port_skew_ns=0.032 clock_slew_ps=37.9

The electrical, routing and ir checks also failed, only because their
``signoff/pending`` rows from ``first_pass`` no longer matched anything; those
rows are removed.

Causes
------

Setup: all 31 endpoints are the sweep's write data into the weight macros of
sub-bands 1 and 2, whose pins face the channel on the far side of the
sub-band 0 macro from the sequencer, about 35 to 50 um away. The same path
missed by 12.2 ps before the ECO of ``first_pass``; it depends on where the
placer puts the saturation logic. The fix needs either a register for the
sweep's write data near that channel, or a macro order that puts the W1 and
W2 pins next to the sequencer. Neither is made yet.

Hold: the register file's write data into a gradient macro misses by 2.6 ps
at FF. The flow's repair at global route met it with one SPEF for both
corners, and the extracted fast corner reads it slightly worse. The ECO stage
repairs hold at both corners from the extracted parasitics.

Record: the recorded figures are those of ``first_pass``; the run is recorded
again once the slack misses are closed.

ECO and the last run
--------------------

The ECO resized 15 cells (12 of them Vt swaps), added 7 hold buffers and
routed 56 nets again. Its first detailed route stopped at DRT-1231 on the
scan enable of a sample-bus flop (``u_sample_bus.stage_two[2]``), a net it
had not touched. The stage now routes such a net again and retries, and the
second route ended with 0 violations after 8 passes.

The run after the ECO ended ``SIGNOFF FAIL`` with 24 checks passed, slack
open, and the electrical, routing and ir checks failing only on the stale
pending rows, which are now removed. Run again with the pending list as
committed, on the same database, the verdict was ``SIGNOFF OPEN rutland_jdc
(not signed off): 28 passed; open: slack``, and the record check passed
against ``runs/signoff.csv``::

    fail setup/func/SS: -0.031538 ns (at least 0), u_core.u_sequencer.part_steps[16]$_DFFE_PP_/QN to
         u_core.weight_store[0].u_port.u_sram.narrow.u_macro/wd_in[114]; 23 of 10696 endpoints miss, by 0.219 ns in all
    figures: ... cell_area_um2=6898.2 wire_length_um=4.4604e+05 power_mw=60.446 setup_slack_ns=-0.031538 hold_slack_ns=0.007148

The project's scripts on this database (``make signoff`` runs them all):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scan_shift.sh`` on the final netlist
     - PASS, 24 chains, 4,925 flops, 233-bit pattern
   * - ``reset_xcheck.sh``
     - PASS
   * - ``check_floorplan.tcl``, final
     - FAIL: chains on ``clk`` hold 205 to 217 flops, not within one flop
   * - ``report_loops.tcl``
     - FAIL: bypass update data -6.1 ps at SS; accumulators +209.5 ps or more; bypass select +30.3 ps
   * - ``report_clocks.tcl``
     - FAIL: five macro clock pins arrive 371.0 to 376.8 ps at SS, after the latest ``clk`` register (368.7 ps)

The bypass miss is the same step-register path as the setup miss, ending at
the next-group weight register instead of a macro pin. The macros are
clocked 2 to 8 ps after the latest register because each hangs on its own
buffer from a leaf's input; the plan wants them inside the register range.
