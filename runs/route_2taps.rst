First clock tree and global route
=================================

The two-tap placement (run place_2taps) was taken through the clock tree and
global routing with the flow of commit ee2e62d, whose tap script was still that
of 4d943bd, before taps were added beside the sample-bus flops. Detailed
routing was started and had 18,471 violations after its first pass, 2,940
after the second and 2,178 after the third, and had not finished after about
two hours on 6 threads, so no routed database, GDS or sign-off run came of
it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS
     - TNS
     - Hold WNS at FF
     - Overflow
   * - placement
     - 52,420
     - +7.13 ps
     - 0
     - not repaired
     -
   * - clock tree, after repair
     - 58,299
     - +4.1 ps
     - 0
     - +19.4 ps
     -
   * - global route
     - 59,226
     - -244.2 ps
     - -4,396 ps
     - +0.11 ps
     - 0

The tree builder first put all three gradient macros on one leaf, because
the script measured from the macro's origin rather than its clock pin, which
gave 600 ps of slew and -373 ps of hold. Each macro now gets a buffer of its
own beside its clock pin, driven from the nearest leaf of its clock. Clock
latency at SS is 280 to 396 ps on clk and 211 to 257 ps on axil_clk, and
9,292 hold buffers were added at the tree, most of them on scan-in paths
(scan_en is left free in the flow) and on register-file data into the
SRAMs, since axil_clk reaches its registers about 100 ps before clk at FF.

Global routing ended with no overflow. Extra passes were needed over the south
macro row, where the macros block M1 to M4 and the M6 straps take about a
third of the only horizontal layer left. The worst path at global route is
the sweep's write data from the sequencer into the sub-band 0 weight macro:
one BUFx6f drives a 58 fF net whose slew reaches 572 ps. The same path had
+41 ps at the clock tree. It needs repair after routing, or the sub-band 1
and 2 macros' pins turned towards the sequencer.
