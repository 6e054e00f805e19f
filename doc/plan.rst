Rutland-JDC implementation plan
===============================

Rutland-JDC is the upstream joint distortion canceller of one RF leg of a
DOCSIS 4.0 full-duplex node. It takes the 12,288 bins of each OFDMA symbol from
the FFT and equalizer block, subtracts the leakage of the leg's own downstream
signal, equalizes and slices every bin, and passes the result to the demapper.
The cancelling weights are learnt with a sign-error LMS rule, one set of
weights for each group of 16 bins. The block is one flat hard macro on ASAP7 at
1.0 GHz, and the chip places it four times.

What is seen at the ports and registers is defined in the interface
specification. This plan describes how the block is built: its pipeline,
memories, clocking, floorplan and the budgets behind them.

Data flow
---------

Bins arrive at one per cycle on the 160-bit stream input. The core pipeline has
twelve register ranks from the input port to the output port, and its latency
is exactly 12 cycles for every bin, because grant timing downstream counts on
it.

.. list-table::
   :header-rows: 1

   * - Rank
     - Work
   * - 1
     - input register, bin counter, group and sub-band index, framing
   * - 2 to 4
     - reference delay line, weighted products W x R for two references and
       every tap, carry-save sum
   * - 5
     - round, subtract from Y, saturate (cancelled bin Z)
   * - 6 to 8
     - equalize X = E x Z, round, saturate
   * - 9
     - slice to the decision D
   * - 10 to 12
     - pack and register the output word

The gradient path leaves the main pipeline after rank 9 and has no latency
bound. It forms S = H x D over two ranks, takes the complex sign of the
residual, and forms the two-part gradient term of each lane one rank ahead of
the group accumulators. The references reach the accumulators through their own
delay registers, so that R of bins k to k-2 meet e of bin k. At the end of each
group the totals are added into the gradient store, and after every U symbols
the update sequencer sweeps all 768 groups.

Memories
--------

Each 192 MHz sub-band has one weight macro and one gradient macro, six in all.
At the chosen two taps a word holds four complex Q2.14 values (128 bits), so
the macros are ``fakeram_256x128`` (16.72 x 84 um). At three taps the words
grow to 192 bits and the 256-bit ``fakeram7_256x256`` (33.25 x 84 um) is
used. Every macro sits behind the SRAM wrapper and its own port arbiter.

.. list-table::
   :header-rows: 1

   * - User
     - Weight macro
     - Gradient macro
   * - stream
     - one prefetch read a group
     - one read and one write a group
   * - update sweep
     - read, then write
     - read, then clear
   * - clear after core reset
     - 256 writes of zero
     - 256 writes of zero
   * - host (indirect access)
     - read or write, between symbols
     - read or write, between symbols

The priority on every macro is clear, stream, sweep, host. The sweep visits
one sub-band at a time at three cycles a group, 2,304 cycles in all, against
the 7,712 cycles that separate symbols in ordinary operation. Since the stream
takes 16 cycles a group, a sweep that starts ahead of the stream stays ahead,
and its writes reach each word before the stream reads it. A read and a write
of one word in one cycle form one access whose read returns the write data.
This bypass carries the update of sub-band 0, group 0 into the next-group
register, so that the port can reopen at most 30 cycles after the last bin
of a symbol whose update is due.

No path runs from SRAM read data to SRAM write data in one cycle. The macro's
timing view is typical only, with 218 ps from clock to output (240 ps with the
10% derate that its single view needs), and the macros of one sub-band can be
120 um apart, so read words are registered before any addition. The sweep
reads a group in READ and takes the words in CAPTURE, where the gradient word
is also shifted by its step and its rounding bit is taken. WRITE then holds
only the add and the saturation ahead of the weight macros' write data and the
bypass. With the shift in WRITE, those paths missed by 31.5 ps at SS in the
layout, since the weight macros of sub-bands 1 and 2 have their pins 35 to
50 um from the sequencer.

Clocks and resets
-----------------

``clk`` (1.0 ns) runs the whole core and the sample bus. ``axil_clk`` (2.0 ns)
runs the register file. The chip divides both from one source, so they are
timed as one synchronous family with no synchronizers. The register file sends
levels that change only at ``axil_clk`` edges, and the core sends events as
pulses two ``clk`` cycles long, each of which covers exactly one ``axil_clk``
edge. Indirect accesses use a four-phase handshake of levels.

The clock ports are fed separately by the chip, so their skew is limited to
20 ps. The constraints add those 20 ps to the uncertainty of every path
between the two clocks, in both directions (30 + 20 ps for setup and
8 + 20 ps for hold).

Each reset is captured by one port register, and every internal reset and
every READY gating is driven from it. The scan flops have no reset pin, so
every reset is synchronous and the enable of every clock gate in front of
registers contains its domain's reset.

Clock gates (``ICGx1_ASAP7_75t_L`` behind the clock-gate wrapper, with
``scan_en`` as test enable) stop the datapath ranks without a valid bin, the
sequencer between sweeps and clears, and the register file between accesses.
Each enable also contains every event that its registers must take.

Each store macro has a clock gate of its own in the SRAM wrapper, whose
enable is the macro's access (``ce_in``). The macro's timing view charges
its clock pin at every edge whatever ``ce_in`` is, 2.69 mW a macro at TT,
and the stores are accessed in about 5% of the workload's cycles. Read data
is used only in the cycle after a read, so no data is lost with the clock.
The enable holds no reset, because a macro has no state to clear and a
reset in the enable would clock it with ``ce_in`` low. In scan shift the
test enable opens the gate, the macros take whatever reads and writes the
shifting registers ask for, and the clear after the core reset sets every
word again.

The store gates join the register tree rather than a separate macro tree,
so that the macros and the flops that talk to them are balanced. Each gate
stands beside its macro's clock pin and takes its clock from the tree level
above the nearest leaf. The plan puts the macros inside the range of the
register arrivals, near its early end. The gate is an ``ICGx3`` in the
layout, whose delay into the macro's 25 fF pin is within 2 ps of the
``BUFx4`` that drove the pin in release 1.0 (an ``ICGx1`` would take
143 ps at SS with a 294 ps slew). The early edge suits both sides of a
macro. Its read data leaves 218 ps after the clock (240 ps with the
derate) and feeds the longest paths out of the macros, while its inputs
come from registers and need 50 ps of hold.

Registers on port paths must arrive within 30 ps of the tree's mean. The
input delays are given at the mean arrival, so an input register clocked
after the mean needs hold buffers on its port path, while those paths have
470 ps or more of setup to spare. After the tree, ``flow/lib/port_clocks.tcl``
gives a leaf that holds mostly input registers a buffer of its own from the
level above its parent, where that moves the leaf at least 5 ps earlier and
no more than 27 ps ahead of the mean, and moves the last flop of a scan
chain that lies more than 15 ps from the mean to a nearer net.

Hold is repaired to 10 ps of slack, counted after the 8 ps uncertainty,
through the flow. The timing ECO on the routed block then swaps the Vt of
cells on any path, port paths included, that holds less than 8 ps at FF on
its own parasitics, so that every path keeps at least 6 ps at sign-off. A
cell is slowed only with 20 ps of setup slack through it. Where a port path
has no such cell left, the leaf buffer of its register goes to SLVT, which
clocks the register earlier, if every register on that leaf keeps 20 ps of
setup. The ECO also moves any register that the tree builder left on a
branch net, whose wire spans the branch, to the nearest leaf of its tree and
routes the two nets again.
The 6 ps were first set aside for flat timing of the four copies on the
chip, estimated at 4 to 6 ps worse than the block alone. Timed flat in
OpenSTA (``scripts/flat_four.sh``, each copy's netlist and sign-off
parasitics, 20 ps of clock skew between neighbouring copies), every path
inside a copy and at its ports reads within 0.02 ps of the block alone at
SS and FF (release 1.0 database of run ``fifth_pass``), so flat timing
needs no margin of its own. The block keeps the 6 ps on every path as a
reserve for the chip's clock and drivers at its ports.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Outside
     - Inside, after 30 ps uncertainty
   * - bin input to rank 1, ``s_bin_tready`` out
     - 400 ps
     - 570 ps
   * - output register to ``m_out_*``
     - 450 ps
     - 520 ps
   * - ``dac_in`` to stage one, stage two to ``dac_out``
     - 500 ps
     - 470 ps
   * - AXI4-Lite and ``axil_rst_n`` on ``axil_clk``
     - 1000 ps
     - 970 ps
   * - ``rst_n`` to its port register
     - 500 ps
     - 470 ps

The single-cycle loops set the clock. Each group accumulator adds its term to
itself, saturates and restarts at the group boundary in one cycle, and the
sweep's write data reaches the next-group weight register through the bypass
in one cycle. With 5% OCV and 30 ps of uncertainty, about 900 ps remain for
clock to output, the 16-bit saturating add, the restart select and setup,
which the accumulators meet with margin. The sample bus has a whole cycle
between its stages, which is enough to cross the die once on M5 and M7.

Scan and test
-------------

Every flop is a scan flop (``SDFHx1`` and its sizes), put in after the
floorplan so that it is present from the first placement. Chains are stitched
by location after global placement, with one clock to a chain and at most 400
flops a chain: chains 0 to 21 on ``clk`` and 22 and 23 on ``axil_clk``. Scan
inputs are on the west edge and scan outputs on the east. Shift runs at
100 MHz, with ``scan_en`` held at one by case analysis in the ``shift`` mode.

Once the clock tree is built, each domain is stitched again one leaf buffer
after another. Each chain is then a band of leaves from south to north, taken
west to east, so that almost every shift path starts and ends on one leaf and
needs no hold buffer. Stitched by location alone, 3,457 of the first tree's
5,924 hold endpoints were scan inputs. The longest chain sets the shift time,
so every band takes exactly its share of the domain's flops, and a leaf on
the boundary of two bands is split between them by height. The chains of one
clock then differ by one flop at most.

``scan_en`` reaches about 4,900 enable pins through a buffer tree. The
resizer builds it at placement from estimated wires and left up to 136 pins
on one net, whose routed wire reached 388 ps of slew at SS against the
320 ps limit (run ``closing``). Nets of that tree with at most 36 pins
stayed under 200 ps. So after the resizer each net of the tree with more
than 32 enable pins is split by location into groups of at most 32, each
behind a ``BUFx4`` at the group's centre (``flow/lib/scan_enable.tcl``).

Size and outline
----------------

The tap count was set at the first synthesis to bring the placed cell count
nearest 50,000. Three taps synthesized to 65,260 cells and placed to 64,363,
two taps to 48,802 and 52,420 (4,650 of them taps and end caps), so the block
is built at two taps. The outline follows from the two-tap synthesis, with the
scan flops counted at 0.0729 um2 each over the plain flops:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells after synthesis
     - 5,991.7 um2
   * - scan flops, 4,925 x 0.0729 um2
     - 359.0 um2
   * - six ``fakeram_256x128``
     - 8,426.9 um2
   * - core at 54%
     - 27,365 um2
   * - core, on the 2.16 um row and track grid
     - 188.136 x 144.72 um (54.3%)
   * - die, with a 2.16 um margin
     - 192.456 x 149.04 um, 28,684 um2

Floorplan
---------

The outline is a rectangle 1.3 times as wide as it is high, sized for 54%
utilization by cells and macros together. Pins are placed as the chip's data
flow requires:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - bin input, scan inputs
   * - east
     - result output, scan outputs
   * - north
     - AXI4-Lite, clocks and resets at the west end, ``dac_in`` across the rest
       in bit order
   * - south
     - ``dac_out``, each bit at the x of ``dac_in`` of the same index

At two taps the six macros stand in one row on the south edge, the weight
macros west of the centre and the gradient macros east of it, in the order
W2, W1, W0, G0, G1, G2. Pairs are mirrored so that their pin edges face a
shared 16.2 um channel and their backs abut. W0 and G0 face the 21.6 um centre
channel, where the update sequencer reads both macros of a sub-band and
sub-band 0's update passes through the bypass. Each pin-facing channel leaves
room for the hold buffers that the macros' 50 ps hold time needs, and for the
wires of about 530 pins along two 84 um macro edges. With 8.1 um pair channels
and a 16.2 um centre channel, global routing overflowed over the macros beside
them and needed extra passes. The datapath
runs west to east in the band above the macros, and the accumulators sit near
the gradient macros. Sample stage one is a band of flops under the north pins
and stage two a band above the south macros, and the bus runs north to south
on M5 and M7 over the macros, which block only M1 to M4. The flow keeps the
three-tap layout as well, in which the weight macros stand along the south
edge from the west and the gradient macros along the north edge from the
east, with sample stage one under the north macros.

The rows are cut around each macro and its 1.08 um halo before the taps and
the power grid, so that the M1 and M2 rails stop at the keep-outs rather than
run through the macros that stand on the core edge.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6
straps over the core and the macros, M7 and M9 straps at a 21.6 um pitch and
M8 straps at 10.8 um. M8 and M9 are the block's supply pins. The macros' M4
supply pins are joined by the M5 straps. Most of the drop from a bump runs
along M9 to the cells far from it, and the denser M8 ties M7 to M9 every
10.8 um, so that M7 carries part of that current. With M8 at 21.6 um the
worst bump position over the four stacked copies dropped 3.58% on VSS (run
``closing``).

Static IR drop must stay within 3% of each rail with every SRAM counted at
4 mW. The chip feeds the block through its M9 straps from bumps at a 50 um
pitch, so the analysis takes its sources there rather than along every strap.
