Rutland-JDC integration notes
=============================

The chip places four copies of ``rutland_jdc``, one for each RF leg, as the
same hard macro without changes. The copies are stacked north to south so that
the 256-bit sample bus passes from the ``dac_out`` pins of one copy straight
into the ``dac_in`` pins of the next. Each ``dac_out[i]`` pin lies at the x of
``dac_in[i]``, so stacked copies connect with vertical wires only.

The delivered block is release 1.3. Unless a figure names another run, the
figures below come from run ``tenth_pass`` (flow at commit 356e1b7, sign-off
at commit cc3be33) and from the views that ``make handoff-13`` wrote from its
final database.

Views
-----

``make handoff-13`` writes every view of release 1.3 into
``build/handoff_13`` from the final database (``make handoff`` those of
release 1.1 into ``build/handoff``). The LEF abstract and the pin order are
also kept in ``views/`` (``rutland_jdc.lef`` and ``pin_order.csv``, the same
for both releases), with the two Liberty models (``rutland_jdc_13_SS.lib``
and ``rutland_jdc_13_FF.lib``, and release 1.1's ``rutland_jdc_SS.lib`` and
``rutland_jdc_FF.lib``), and sign-off holds the kept copies equal to a
fresh build.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and mode
   * - Layout
     - ``rutland_jdc.gds``
     -
   * - Abstract
     - ``rutland_jdc.lef``
     -
   * - Timing model
     - ``rutland_jdc_SS.lib``
     - SS, functional mode
   * - Timing model
     - ``rutland_jdc_FF.lib``
     - FF, functional mode
   * - Netlist
     - ``rutland_jdc.v``
     -
   * - Parasitics
     - ``rutland_jdc.spef``
     - one extraction for both corners
   * - Constraints
     - ``rutland_jdc_func.sdc``, ``rutland_jdc_shift.sdc``
     - functional and shift modes
   * - Pin order
     - ``pin_order.csv``
     -

The kit has one set of extraction rules, so one SPEF serves both corners,
as it does in sign-off. Each Liberty model is written in a session of its
own with one corner loaded, from the functional constraints without a driving cell on the clock
ports, so that the chip reads the block's hold as flat timing would. The
models carry no derate. The chip applies its own 5% OCV. They have no early
clock-to-output arcs and no shift-mode arcs, since ``scan_en`` is held at 0
for them. There is no typical-corner model. The supplies appear as plain pins.

Pins
----

``pin_order.csv`` lists every pin with its side, layer, centre and width.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - bin input ``s_bin_*``, ``scan_in``
   * - east
     - result output ``m_out_*``, ``scan_out``
   * - north
     - clocks, resets and AXI4-Lite (102 pins, x from 2.97 to 61.18 um), then
       ``dac_in`` in bit order
   * - south
     - ``dac_out``, each bit at the x of its ``dac_in`` bit

The sample bus is in the modulator's order: bit 64L + 16S + B is bit B of
sample S of leg L, and the bits run from west to east on M5 and M7.

Stacking
--------

The copies stand at R0 with their origins 155.52 um apart in y, which leaves
a channel of 6.48 um between neighbouring copies. The stack pitch must be a
multiple of 8.64 um, the least common multiple of the 0.27 um row height and
the track pitches of the pin layers, because the pins on the east and west
edges would otherwise fall off the chip's tracks. Abutted copies would cover
the 102 clock, reset and AXI4-Lite pins at the west end of the north edge, so
the chip routes them out to the west along the channel. The channel holds 403
horizontal tracks on M2, M4 and M6 (167, 135 and 101), twice as many as those
pins need, so that the chip's own wiring and the tracks lost at the copies'
edges still fit. 155.52 um is the smallest pitch on the 8.64 um grid with that
margin. The sample bus crosses each channel as 256 vertical wires of 6.48 um on
M5 and M7, east of the pins that leave to the west. The M9 straps of
neighbouring copies line up in x and must be joined across the channel. The
M8 pitch across a channel is 25.92 um, against 10.8 um inside a copy.

``scripts/four_leg.sh`` (run by ``make signoff`` and ``make four-leg``)
builds this stack from the technology LEF and the block's LEF, checks the
copies' legality, the joined pairs, the channel and the straps, and times
each sample-bus hop from the Liberty models with the wire's RC and 20 ps of
clock skew between copies:

.. list-table::
   :header-rows: 1

   * - Hop
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - each of the three, 256 bits
     - +464.8 ps
     - +244.1 ps
     - +683.2 ps
     - +104.7 ps

Each hop's wire is 6.48 um on M5 or M7 (at most 125 ohm and 1.1 fF). The
check was seen to fail with one ``dac_out`` pin moved by one track, with one
copy moved by one row, and with a channel too narrow for the pins.

Clocks
------

``clk`` and ``axil_clk`` are divided from one source by the chip, and
``axil_clk`` must rise on every second rising edge of ``clk``. The block has no
synchronizers between the two, because its paths between them are timed as
one synchronous family. The block's constraints allow 20 ps of skew between
the two clock ports, added to the uncertainty of every path between them.
The chip's timing must hold the skew between the ``clk`` and ``axil_clk`` pins
of each copy within 20 ps at every corner, because top-level timing with the
block's Liberty model does not see the block's internal paths between the
clocks. Between copies, the sample bus allows the 20 ps used above.

Each store macro's clock pin is driven by a clock gate of its own, an
``ICGx3`` beside the pin whose enable is the macro's access, and the gate
takes its clock from the ``clk`` tree level above the nearest register leaf,
so that the macros sit inside the range of the register arrivals. The spare
flops hang on leaves of the ``clk`` tree.

At SS the ``clk`` tree has a latency of 314.8 ps at the registers' mean
arrival and 67.1 ps of skew, its registers arriving at 307.7 to 376.8 ps
(184.2 to 233.7 ps at FF). The port registers of ``clk`` lie within 37.7 ps
of the mean at SS, 31.3 ps at TT and 29.6 ps at FF, the latest being input
registers of the stream port. Those of ``axil_clk`` lie within 17.4 ps of
their mean of 214.8 ps at SS. The clock slew is at most 36.3 ps at TT. The
six macro clock pins arrive at 324.8 to 337.9 ps at SS and 191.7 to
198.8 ps at FF, inside the register arrivals.

Resets
------

``rst_n`` and ``axil_rst_n`` are synchronous to their clocks, and each is
captured by one port register inside the block. From release 1.3 ``rst_n``
also clears the ``s_bin_tready`` register at the edge at which it is sampled
low, so that no bin is accepted at the edge at which the core reset acts, and
its input budget covers both registers. Both clocks must run while a
reset is asserted, because the scan flops have no reset pin. What each reset
does alone is given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 4 ``clk`` cycles
   * - ``axil_rst_n``
     - 2 ``axil_clk`` cycles

After ``rst_n`` is released the clear runs, and ``s_bin_tready`` rises 259
cycles later. The sample bus has no reset and runs through both.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Delay outside the block, from the mean clock arrival
   * - bin input ``s_bin_*`` (the FFT block abuts)
     - 400 ps
   * - result output ``m_out_*`` (the demapper is across a channel)
     - 450 ps
   * - sample bus ``dac_in`` and ``dac_out``
     - 500 ps each
   * - AXI4-Lite ``s_axil_*`` and ``axil_rst_n`` on ``axil_clk``
     - 1000 ps each way
   * - ``rst_n``
     - 500 ps
   * - scan ports in shift mode (100 MHz)
     - 4000 ps each way

Input hold at the ports is counted with a minimum delay of 0 at the mean
clock arrival. The hold buffers that this needs are inside the block
(2,159 of them in front of port registers, 1,980 in release 1.1 and 1,938
in release 1.0), so an input that arrives at or after the mean clock edge
needs none at the chip.

Scan
----

The block has 24 scan chains. Chains 0 to 21 shift on ``clk`` and chains 22
and 23 on ``axil_clk``, each at 100 MHz. ``scan_in`` pins are on the west edge
and ``scan_out`` pins on the east. ``scan_en`` is also the test enable of
every clock gate, and must be held low in functional mode. The scan flops of
the library have only an inverting output, so each flop inverts the data that
it passes on along its chain.

Chains 0 to 11 hold 213 flops and chains 12 to 21 hold 212, and chains 22
and 23 hold 133 each, so 213 shift cycles at 100 MHz load every chain. All
4,942 flops are on a chain, and ``scripts/scan_shift.sh`` shifts a 229-bit
pattern through every chain of the final netlist without an error.

Spare cells
-----------

``flow/lib/spares.tcl`` places spare gates for metal-only changes after
global placement, 1% of the placed cells, in 40 clusters of twelve about
18 um apart over the standard-cell area: 30 clusters in three lines across
the logic band (y of about 102, 120 and 138 um) and five in each of the
west and east strips beside the macros (x of about 12 and 181 um). None
stands in the macro channels, so the sequencer and the bypass in the centre
channel have their nearest spares at its north end. Each cluster has one
``TIELOx1_ASAP7_75t_L`` (instance ``spare_N_tie``, net ``spare_N_low``)
that holds every input low. Outputs are unconnected. The logic cells and
the tie nets are ``dont_touch``, which an ECO must clear before it rewires
one.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``INVx1_ASAP7_75t_R``
     - 80
     -
   * - ``BUFx2_ASAP7_75t_R``
     - 40
     -
   * - ``NAND2x1_ASAP7_75t_R``
     - 80
     -
   * - ``NOR2x1_ASAP7_75t_R``
     - 80
     -
   * - ``XOR2x1_ASAP7_75t_R``
     - 40
     -
   * - ``AOI21x1_ASAP7_75t_R``
     - 40
     -
   * - ``OAI21x1_ASAP7_75t_R``
     - 40
     -
   * - ``AO22x1_ASAP7_75t_R``
     - 40
     - a multiplexer with one of the inverters
   * - ``SDFHx1_ASAP7_75t_L``
     - 40
     - clock on ``clk``, ``D``, ``SI`` and ``SE`` tied low, on no chain

The spare flops are clocked from the ``clk`` tree, so that a change needs
only their data pins. A change on ``axil_clk`` must move a spare flop's clock
pin. The logic cells are RVT, which a metal-only change cannot swap, so a
spare on a critical path is slow.

Hold margin
-----------

The block is repaired to 10 ps of hold slack through the flow, and the
timing ECO then slows cells by Vt swaps on every path, port paths included,
that holds less than 8 ps at FF on its own parasitics, so that every path
keeps at least 6 ps at sign-off, counted after the 8 ps hold uncertainty.
``scripts/flat_four.sh`` times the four copies flat at SS and FF from the
final netlist and the sign-off parasitics, with 20 ps of clock skew between
neighbouring copies. Every path inside a copy and at its ports reads within
0.6 ps of the block alone, so flat timing takes nothing from the margin.
Flat, with the block-alone figures equal within 0.01 ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - between registers of a copy
     - +13.9 ps
     - +16.7 ps
     - +380.1 ps
     - +8.2 ps
   * - from and to the ports of a copy
     - +61.3 ps
     - +43.3 ps
     - +268.2 ps
     - +12.5 ps
   * - sample-bus hops, worst of three
     - +398.7 ps
     - +182.3 ps
     - +645.8 ps
     - +68.8 ps

In run ``eighth_pass`` (release 1.1) the same paths held +10.3, +19.4,
+385.4 and +7.9 ps between registers, +69.8, +17.7, +269.0 and +6.8 ps at
the ports, and +435.8, +158.7, +659.1 and +56.0 ps on the hops.

The hops are timed between registers with 5% OCV on both copies' trees, so
they read less than the Liberty check of the four-leg script, which carries
no derate.

Release 1.0 (run ``fifth_pass``) figures follow.

The worst hold slack between registers is +7.5 ps at FF. The worst of all
paths is +5.86 ps at FF, on the register reset port path (``axil_rst_n`` to
its port register), under the 6 ps, and +16.3 ps at SS. The final layout
carries 4,238 hold buffers (7.9% of its cells without fill and taps), counted
by the class of the endpoint that each one serves
(``scripts/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Buffers
   * - input ports' registers
     - 1,938
   * - functional register inputs
     - 813
   * - SRAM inputs
     - 863
   * - scan inputs
     - 291
   * - mixed
     - 333

The input ports' share follows from their minimum delay of 0 at the mean
clock arrival against registers clocked up to 30 ps after it, with 5% OCV and
8 ps of uncertainty.

Release 1.3: the worst hold slack of all paths is +8.16 ps at sign-off,
port paths included. The final layout carries 4,176 hold buffers (7.8% of
its cells without fill and taps): input ports' registers 2,159, SRAM inputs
773, functional register inputs 599, scan inputs 317, mixed 328.

Release 1.1 (run ``eighth_pass``, ``make signoff`` at commit 6d6d572): the
worst hold slack of all paths is +6.90 ps at sign-off, port paths included.
The final layout carries 3,877 hold buffers (7.2% of its cells without fill
and taps): input ports' registers 1,980, SRAM inputs 815, functional
register inputs 479, scan inputs 329, mixed 274. Clocking the input
registers' leaves ahead of the mean (design review, item R5) did not lower
the input ports' share once routed, so it stays as in release 1.0.

Single-cycle loops
------------------

The accumulators and the bypass into the next-group weight register are the
loops that set the clock. ``scripts/report_loops.tcl`` reports them at SS on
the final database:

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Registers
     - Slack
   * - accumulators, worst of the eight lanes and parts
     - 14 each
     - +206.0 ps
   * - bypass update data into the next-group weight register
     - 128
     - +49.6 ps
   * - bypass update select
     - 129
     - +25.9 ps
   * - sweep capture from the gradient macros
     - 136
     - +159.8 ps
   * - sweep write data into the weight macros
     - 3 macros
     - +14.7 ps

Power
-----

VDD and VSS are the M8 and M9 straps of the block. The chip's bumps feed them
at a 50 um pitch, and the block's static IR drop is analysed with sources at
that pitch on its M9 straps. Each bump is taken as a 16 um pad on the nearest
strap of its net, touching it at three points 7 um apart, so the chip's pads
must be at least that large and sit on those straps. The 3% limit on each
rail is the whole budget from bump to cell, so the chip's own drop to the
bumps must be counted apart.

Because the stack pitch is not a multiple of 50 um, each copy sees the bump
grid 5.52 um higher than the copy north of it. ``scripts/bump_positions.py``
places one 50 um grid over the stack at every offset in 1 um steps and finds
the position that leaves a cell row farthest from a bump contact.
``scripts/ir_worst.sh`` runs the drop analysis with the bumps there:

At the worst position the grid lies 4 um north of the committed rows over
the southmost copy, with pad rows at -4.94, 45.06, 95.06 and 145.06 um of
that copy and 8 contact points on each strap column instead of 9, and a cell
row 35.9 um from the nearest contact instead of 18.0 um.

.. list-table::
   :header-rows: 1

   * - Bump rows
     - VDD
     - VSS
   * - at 24.5, 74.5 and 124.5 um of the copy (sign-off's sources)
     - 1.07% (7.5 mV)
     - 1.14% (8.0 mV)
   * - worst position of one grid over the stack
     - 1.41% (9.9 mV)
     - 1.49% (10.5 mV)

The block therefore meets the 3% limit wherever one 50 um grid falls on the
stack, with about 1.5 points to spare. At the worst position the worst VDD
cell is an output buffer at the south edge and the worst VSS cell a clock
leaf buffer at the north edge. Release 1.0 dropped 1.51% and 1.66% at the
committed bumps and 2.03% and 1.97% at the worst position. The M8 straps stand at
10.8 um, half the pitch of M7 and M9, because with M8 at 21.6 um the worst
position dropped 3.58% on VSS (run ``closing``).

Release 1.1 (run ``eighth_pass``) takes 45.14 mW on the bench workload at
TT, against 60.59 mW in release 1.0, because each store macro is clocked
only in the cycles that access it. Its static drop at the committed bumps
is 1.27% (VSS) and 1.06% (VDD), and at the worst position of one bump grid
over the four copies 1.53% (VSS) and 1.39% (VDD) (``ir_worst.sh``).
Release 1.3 takes 45.06 mW on the same workload.

Release 1.3
-----------

Release 1.3 is a new layout of release 1.1's sources with the patches in
``eco/`` applied to a copy (``make r13``). It carries ``HOLD`` (``CTRL``
bits 4:2, interface specification, section Registers) in cells of its own,
and ``s_bin_tready`` falls at the edge at which ``rst_n`` is sampled low
(section Resets above). ``ID`` reads 0x4A444312. The abstract, the pins and
their order equal release 1.1's byte for byte, so a chip built on release
1.1's LEF and pin order takes release 1.3 with its own timing views
(``views/rutland_jdc_13_SS.lib`` and ``_FF.lib``), netlist, parasitics and
GDS from ``make handoff-13`` (``build/handoff_13``). Its 480 spare cells
stand in 40 clusters placed by the same rules, and none is used; the spare
flop of cluster 12 was moved from a branch net of the ``clk`` tree to a
leaf by the slew repair. The nine flops of ``HOLD`` are ordinary scan flops
on the chains.


The directed test of back-to-back updates to one group and of sweep writes
that meet stream reads is the testbench run ``+test=collision``: three full
symbols at update interval 1, each offered in the first cycle that the port
allows, with every output word, and the store words read back at the end,
compared bit for bit with the reference model. It passed in run
``mutants_held`` (commit 825e80d) and again in the sign-off run of
``fifth_pass``, with
the other eleven runs, 100% line and branch coverage and every mutant caught
(verification plan, section Results). The merge of a sweep write and a
stream read of the same word is not reached from the ports (design review,
item W2).
