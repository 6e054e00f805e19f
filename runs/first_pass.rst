First full pass
===============

Run ``first_pass`` took the two-tap block from synthesis to GDS with the flow
of commit 12c0f64 and the ECO stage of commit 8d2382a, and then ran the whole
sign-off run in both modes (``signoff run signoff/rutland_jdc.toml --record
-j 12``, with the configuration of commit 8d2382a). It was the first layout
with the wider macro channels, the taps in the channels and the scan chains
stitched again by clock leaf after the tree.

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
     - 51,801
     - +23.2 ps, 0
     - not repaired
     -
     -
     - 6,419 um2
   * - global route
     - 57,901
     - -19.2 ps, -32.5 ps (1)
     - +7.2 ps
     - 0
     -
     - 6,993 um2
   * - detailed route
     - 57,901
     -
     -
     -
     - 0 after 8 passes
     -
   * - final, before the ECO
     -
     - -12.2 ps, -22.5 ps
     - +2.7 ps
     -
     -
     -
   * - final, after the ECO
     -
     - -2.3 ps, -2.8 ps
     - +4.5 ps
     -
     - 0 after 7 passes
     - 6,866 um2 (sign-off)

(1) ``scan_en`` to a clock gate's test enable, which the flow times at 1 ns
because it leaves ``scan_en`` free; sign-off holds it at 0 in ``func``.

Detailed routing took 51 minutes on 8 threads, with 18,327, 2,764, 2,175, 69,
11, 3, 3 and 0 violations after its passes. The ECO resized seven cells,
added two hold buffers and routed 19 nets again. Buffer insertion and removal
on the routed database stop at RSZ-0074, since the global routes are not kept
in it, so the ECO repairs setup by Vt swaps, sizing and pin swaps only.

Sign-off
--------

The run ended ``SIGNOFF FAIL`` with 23 checks passed and five failed, and
wrote its 15 figures to ``runs/signoff.csv``. Bench, coverage, mutants,
gate-level simulation of both netlists, equivalence, RTL match, crossings,
clocks, constraints, DRC and LVS passed::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 4 constant outputs not listed under [[allow]] ... s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
            fail unread_input: 11 unread inputs not listed ... s_bin_tdata[149], s_bin_tdata[150] ... and 6 more
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 61 pins over; worst _54784_/A2 0.3627 ns (at most 0.32)
            fail port_buffers: 21 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11] ... and 16 more
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.002266 ns ... part_steps[17]$_DFFE_PP_/QN to u_core.weight_store[1]...u_macro/wd_in[91]
    FAIL  routing      5 of 6 items passed
            fail shorts: 12 shorts: VDD to the obstruction of u_core.gradient_store[0]...u_macro on M2 at 115.382 2.430 um ...
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 4.4286 % (at most 3), 31 mV at clkbuf_leaf_3_clk (50.436, 70.74)
    figures: ... die_area_um2=28684 core_area_um2=27227 cell_area_um2=6866.4 wire_length_um=4.4535e+05
             power_mw=60.472 period_ns=1 setup_slack_ns=-0.002266 hold_slack_ns=0.005595

Causes and fixes
----------------

``structure``: the response fields are constant and input bits 159 to 149
are unread, both as the interface specification defines them (sections
Registers and Input word). Both are now listed under ``[[allow]]`` with that
reason.

``routing``: the tap step leaves whole rows under a macro that stands on the
core edge, so the M1 and M2 rails of the bottom rows ran through all six
macros. The floorplan now cuts every row around the macros and their halo
before taps and the grid; no rail box overlaps a macro in the new floorplan
(60 did before).

``electrical``: the scan restitch moved 21 ``scan_out`` ports whose nets the
placement repair had made part of functional trees straight onto a flop
output, without a buffer; it now adds a port buffer to each (22 on the next
build). The 61 slew misses sit on a few nets, the worst a 70-load net driven
by a ``BUFx5``, whose extracted load is above the global route's estimate;
repair now aims 20% inside the slew and capacitance limits.

``slack``: the sweep's write data into the sub-band 1 weight macro misses by
2.3 ps at SS. The macro's pins face the channel on the far side of the
sub-band 0 macro from the sequencer. The ECO now repairs setup with
``scan_en`` held at 0, so that it no longer spends its moves on the test
enable of the clock gates.

``ir``: VSS drops 4.43% near the W2/W1 channel, with each bump modelled as one
source point on its strap. Each bump is now modelled as a 16 um pad touching
its strap at three points, which the integration notes make a condition on
the chip's pads. With that model, ``signoff run --only ir`` on the same layout
passed with 2.78% (19.5 mV) on the worse rail.

Loops and clocks
----------------

``scripts/routed_reports.sh`` on the final database with the final report's
SPEF (worst path of each loop at SS, setup)::

    path                        regs  slack_ps   arrival  depth
    accumulator lane 0 re         14     309.5    1013.3     16
    accumulator lane 0 im         14     219.8    1106.9     16
    accumulator lane 1 re         14     320.6    1004.0     16
    accumulator lane 1 im         14     291.1    1038.1     16
    accumulator lane 2 re         14     310.4    1014.3     16
    accumulator lane 2 im         14     298.1    1031.3     15
    accumulator lane 3 re         14     315.1    1009.6     15
    accumulator lane 3 im         14     262.0    1075.8     16
    bypass update data           128      31.9    1255.9     19
    bypass update select         129      39.3    1243.0     15

    clock     corner registers   min_ps  mean_ps   max_ps  skew_ps
    clk       slow        4662    307.6    357.3    391.7     84.1
    clk       fast        4662    185.1    215.0    235.0     49.9
    axil_clk  slow         263    218.8    227.1    236.4     17.6
    axil_clk  fast         263    124.6    132.7    138.3     13.7

The six macro clock pins arrive at 366.9 to 374.6 ps at SS, inside the
register range. The accumulator loops keep over 200 ps. The bypass, from the
sequencer's step registers through the step shifter into the next-group
weight register, is the tightest loop at 31.9 ps.

Other scripts
-------------

``check_floorplan.tcl`` on the final database first failed to trace the
chains through the hold cells (``HB4xp67``) that hold repair put on the shift
paths; it now follows them, and then reports 4,925 of 4,925 flops on chains
and one miss: the chains on ``clk`` hold 205 to 220 flops, not within one flop
of each other, because the restitch cuts chains at leaf boundaries. The scan
shift simulation passed on all 24 chains of the final netlist, the four-state
reset simulation passed, and the loop and clock reports passed
(``scripts/routed_reports.sh``).
