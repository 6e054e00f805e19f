Tap count and outline
=====================

The tap count was chosen at the first synthesis so that the placed cell count
comes nearest the planned 50,000 cells. Both counts were built with the same
flow settings (ASAP7 LVT, RVT and SLVT with LVT first, no ABC speed script, an
empty adder map, DFFHQx4 excluded so that every flop has a scan twin).

Three taps came first, because the plan's estimate put them nearest the
target. The run (flow at commit aeb4d9e) synthesized to 65,260 cells, of
which 7,704.5 um2 are cells and 16,758 um2 the six ``fakeram7_256x256``
macros, and placed to 64,363 cells at 55.0% utilization. That is 29% over the
target before the clock tree and hold buffers. Two taps synthesized to 48,802
cells (5,991.7 um2 of cells and 8,426.9 um2 of ``fakeram_256x128`` macros) and
placed to 52,420 cells, 4,650 of them taps and end caps (47,770 without
them). One tap was not built. The quick synthesis of the datapath alone gave
30,352 cells at two taps and 40,032 at three, so one tap would remove about
10,000 more and leave roughly 38,000, an estimate further from the target.

.. list-table::
   :header-rows: 1

   * - Taps
     - Cells after synthesis
     - Cells after placement
     - Macro area
   * - 3
     - 65,260 (65,551 on the final RTL)
     - 64,363
     - 16,758 um2
   * - 2
     - 48,802
     - 52,420
     - 8,426.9 um2

The block is built at two taps. Its outline follows from the two-tap
synthesis with scan flops counted:

* cells 5,991.74 um2, plus 4,925 flops x 0.0729 um2 for the scan flop
  (SDFHx1 0.3645 um2 against DFFHQNx1 0.2916 um2), 6,350.77 um2 in all;
* macros 6 x 16.72 x 84 um = 8,426.88 um2;
* core at 54%: 14,777.65 / 0.54 = 27,365 um2, so 188.61 x 145.09 um at 1.3:1;
* on the row and track grid: height 144.72 um (67 x 2.16 um) and width
  188.136 um (1.3 times the height, 1,742 x 0.108 um), 54.3% from synthesis.

The die is 192.456 x 149.04 um (28,684 um2), with a 2.16 um margin around the
core. Placement then measured 54.7%.

Timing
------

On the three-tap trial the worst placed path was the core reset register's
fanout into a gradient macro's write data, -322.84 ps at global placement and
-31.38 ps after repair, while the datapath's multiply ranks were being moved
into carry-save form. At two taps on the final RTL the placement met timing at
SS with scan flops, clock gates, OCV and uncertainty in:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Worst path
   * - global placement
     - +27.42 ps
     - 0
     - ``scan_en`` to ``u_core.u_weight_regs.current_word[102]``
   * - repair and detailed placement
     - +7.13 ps
     - 0
     - ``u_core.u_sequencer.part_steps[1]`` to the sub-band 0 weight macro

Hold at FF with ideal clocks was -8.56 ps (``scan_in[6]`` to the rank-1
input register) before the clock tree, whose repair step is to fix it. The
first detailed placement at two taps failed with DPL-0033, because the
sample-bus flops at the end of a band were stacked on each other. The
floorplan script now packs them, and the rerun was clean.
