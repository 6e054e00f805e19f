Rutland-JDC interface specification
====================================

Rutland-JDC cancels the leakage of a leg's own downstream signal from the
upstream bins of each OFDMA symbol, equalizes and slices every bin, and adapts
its cancelling weights with a sign-error LMS rule. This document defines what is
seen at the ports and registers, fully enough to verify the block from. The
reference model in ``model/`` implements every rule given here, and results must
match it bit for bit.

The block is built for ``TAPS`` taps per reference (1 to 3), a parameter of
the top module. It was set to 2 at the first synthesis, and the ``ID``
register reads 0x4A444302.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 ns.
   * - ``axil_clk``
     - in
     - Register clock, 2.0 ns. Its rising edges coincide with every second
       rising edge of ``clk``. The chip divides both from one source.
   * - ``rst_n``
     - in
     - Core reset, active low, synchronous to ``clk``.
   * - ``axil_rst_n``
     - in
     - Register reset, active low, synchronous to ``axil_clk``.

Each reset is captured by one port register. A reset level sampled at edge t
acts from edge t+1 and releases one edge after it is sampled high. Every flop
of the scan library lacks a reset pin, so both resets need their clocks
running.

Both clock ports must arrive at the block within 20 ps of each other at every
corner. The block's constraints add this skew to the uncertainty of every path
between the two clocks, in both directions, and the chip's timing must check
it at the two ports.

The minimum reset lengths are:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it must cover
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Two ``axil_clk`` edges see the core in reset, so a pending indirect
       access is aborted.
   * - ``axil_rst_n``
     - 2 ``axil_clk`` cycles
     - An indirect access already issued to an SRAM completes within 4 ``clk``
       cycles, and its completion falls inside the reset and is discarded.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``s_bin_tdata``
     - 160
     - in
     - ``clk``
     - Input word, one bin.
   * - ``s_bin_tvalid``
     - 1
     - in
     - ``clk``
     - AXI4-Stream valid.
   * - ``s_bin_tlast``
     - 1
     - in
     - ``clk``
     - Last bin of a symbol.
   * - ``s_bin_tready``
     - 1
     - out
     - ``clk``
     - AXI4-Stream ready, driven by a register.
   * - ``m_out_tdata``
     - 64
     - out
     - ``clk``
     - Output word, one bin.
   * - ``m_out_tvalid``
     - 1
     - out
     - ``clk``
     - Output valid. The demapper has no TREADY.
   * - ``m_out_tlast``
     - 1
     - out
     - ``clk``
     - Last output bin of a symbol, low whenever ``m_out_tvalid`` is low.
   * - ``dac_in``
     - 256
     - in
     - ``clk``
     - Sample bus from the modulator.
   * - ``dac_out``
     - 256
     - out
     - ``clk``
     - Sample bus to the next leg, two cycles after ``dac_in``.
   * - ``s_axil_awaddr``
     - 8
     - in
     - ``axil_clk``
     - AXI4-Lite write address (byte address).
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
     - ``axil_clk``
     - Write address handshake.
   * - ``s_axil_wdata``
     - 32
     - in
     - ``axil_clk``
     - Write data.
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``axil_clk``
     - Byte strobes.
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
     - ``axil_clk``
     - Write data handshake.
   * - ``s_axil_bresp``
     - 2
     - out
     - ``axil_clk``
     - Write response, always OKAY (0).
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
     - ``axil_clk``
     - Write response handshake.
   * - ``s_axil_araddr``
     - 8
     - in
     - ``axil_clk``
     - Read address (byte address).
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
     - ``axil_clk``
     - Read address handshake.
   * - ``s_axil_rdata``
     - 32
     - out
     - ``axil_clk``
     - Read data.
   * - ``s_axil_rresp``
     - 2
     - out
     - ``axil_clk``
     - Read response, always OKAY (0).
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in
     - ``axil_clk``
     - Read data handshake.
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable. Also the test enable of every clock gate. Held low in
       functional mode.
   * - ``scan_in``
     - 24
     - in
     - both
     - Scan chain inputs. Chains 0 to 21 are on ``clk``, 22 and 23 on
       ``axil_clk``.
   * - ``scan_out``
     - 24
     - out
     - both
     - Scan chain outputs. Tied low in the RTL, stitched in the layout.

Number formats
--------------

QM.N is a two's complement number with M integer bits, the sign included, and
N fraction bits. Complex values keep the real part in the lower half of their
field. Rounding is half up, which is ``(x + 2^(n-1)) >> n`` with an arithmetic
shift. Saturation clamps to the format's most negative and most positive codes.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - received bin Y, cancelled bin Z, equalized bin X, decision D
     - Q1.15
   * - equalizer coefficient E
     - Q4.12
   * - channel estimate H
     - Q2.14
   * - references R1 (linear echo) and R3 (third-order product)
     - Q1.11
   * - weights W, accumulators, gradient store words G
     - Q2.14, saturating

E has three integer bits beyond the sign so that a channel whose estimate is
as weak as 1/8 can still be equalized, since E x H must be close to one. The FFT
and equalizer block sends E and H in these formats.

Input word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0, 31:16
     - Y, real and imaginary
   * - 47:32, 63:48
     - E, real and imaginary
   * - 79:64, 95:80
     - H, real and imaginary
   * - 107:96, 119:108
     - R1, real and imaginary
   * - 131:120, 143:132
     - R3, real and imaginary
   * - 144
     - grant flag, 1 in a granted bin
   * - 148:145
     - modulation code
   * - 159:149
     - reserved, not read

The modulation code c gives square QAM with 2^c levels on each axis, from
QAM-4 (c = 1) to QAM-4096 (c = 6). Code 0 marks a zero-bit bin. Codes 7 to 15
are treated as zero-bit bins, and the output word carries the code as received.

Output word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0, 31:16
     - X, real and imaginary
   * - 37:32
     - decision index on the I axis
   * - 43:38
     - decision index on the Q axis
   * - 47:44
     - modulation code, as received
   * - 48
     - grant flag, as received
   * - 55:49
     - slicer error on the I axis
   * - 62:56
     - slicer error on the Q axis
   * - 63
     - first bin of the symbol

Processing of one bin
---------------------

The bins of a symbol are numbered k = 0 to N-1, where N = 2048 x C and C is the
number of active channels. Bin k lies in sub-band b = k / 4096 and group
g = (k / 16) mod 256, and its weights are those of word (b, g). Tap j of a
reference uses that reference's value at bin k-j, which is zero when k-j is
negative. So no reference crosses a symbol boundary.

Canceller
   For each reference r and tap j the weighted product is P = W(r, j) x R_r(k-j),
   a complex product of Q2.14 and Q1.11, exact in Q4.25. The products are
   summed exactly, the sum is rounded half up to Q1.15 (10 bits), subtracted
   from Y, and the difference is saturated to Q1.15. That is the cancelled bin
   Z. With the canceller disabled, Z = Y.

Equalizer
   X = E x Z, exact in Q6.27, rounded half up to Q1.15 (12 bits) and saturated.

Slicer
   For a bin of code c from 1 to 6, the index on each axis is
   ``i = (x + 32768) >> (16 - c)``, where x is that part of X as an integer,
   and the decision on that axis is ``d = (2i + 1) x 2^(15-c) - 32768``. The
   levels are therefore the odd multiples of 2^-c. A zero-bit bin has i = 0
   and d = 0. The slicer error on each axis is ``((x - d) x 2^c) >> 9``, which
   always fits in 7 bits.

Remodulation and residual
   In a granted bin the residual is e = Z - H x D, computed exactly in Q4.29.
   In an ungranted bin e = Z. Only the sign of each part is used:
   s = -1 where the part is negative, and +1 otherwise.

Gradient term
   For each reference r and tap j the term is csgn(e) x conj(R_r(k-j)), that is
   ``s_re x Rr + s_im x Ri`` for the real part and ``s_im x Rr - s_re x Ri``
   for the imaginary part. Each part is kept exactly, on the Q2.14 grid. Only
   +2.0, from two parts at -1.0, lies outside Q2.14.

Group accumulator
   There is one accumulator for each part of each term, 4 x TAPS in all. At the
   first bin of a group (k mod 16 = 0) it takes the term saturated to Q2.14.
   At every other bin it takes the saturated sum of itself and the exact term. At the group's last bin
   (k mod 16 = 15), or at the symbol's last bin, the group total is added with
   saturation to the group's word in the gradient store. A symbol with
   adaptation disabled adds nothing to the store.

Stores
------

Each sub-band b has one weight macro and one gradient macro of 256 words, one
word a group. A word holds 2 x TAPS complex values of 32 bits, called lanes.
Lane n holds reference n / TAPS at tap n mod TAPS, so the first TAPS lanes
belong to R1. Each lane keeps its real part in bits 15:0 and its imaginary part
in bits 31:16, and lane n lies in bits 32n+31 to 32n. The macros are
``fakeram_256x128`` at one or two taps, and ``fakeram7_256x256`` at three.

Update sweep
   A symbol closes with an update due when adaptation was enabled for it and
   it is at least the U-th such symbol since the last update, where U is the
   update interval sampled at its first bin. The sweep then visits every word
   of all three sub-bands and sets, for each lane part,
   ``W = sat(W + ((G + 2^(s-1)) >> s))`` (``W = sat(W + G)`` for s = 0) and
   ``G = 0``. The step s is that of the lane's reference, sampled at the first
   bin of the symbol that made the update due, and is held for the whole
   sweep.

Timing independence
   The outputs and the stores depend only on the order of symbols, register
   writes and indirect accesses, never on the spacing of symbols. A symbol
   that arrives before the update due from the previous one has passed
   sub-band 0, group 0 waits at the port, and the canceller never uses a word
   that a due update has not written yet. A sweep that becomes due while
   another runs starts when that one ends.

Clear
   After ``rst_n`` is released, every word of all six macros is written to zero
   over 256 cycles. Until then the port is closed, and indirect accesses wait.

Stream protocol
---------------

A bin is accepted at a rising edge of ``clk`` where ``s_bin_tvalid`` and
``s_bin_tready`` are both high. Bins within a symbol may arrive with gaps.
``s_bin_tready`` stays high for the whole of a symbol, so within a symbol the
block accepts one bin every cycle.

The configuration (``CTRL``, ``CHANNELS``, ``INTERVAL`` and ``STEP``) is
sampled when a symbol's first bin is accepted and applies to that whole
symbol, so a register write takes effect at the next symbol.

A symbol closes at the first of these bins:

* a bin that carries ``s_bin_tlast``. If it comes before bin N-1 the symbol is
  short, its partial group is added to the store as usual, and the framing
  error is set.
* bin N-1 without ``s_bin_tlast``. Every later bin is then accepted and
  dropped until a bin with ``s_bin_tlast`` has been dropped. Each dropped bin
  sets the framing error. Dropped bins give no output.

Every closing bin gives an output with ``m_out_tlast`` high. After a bin that
carries ``s_bin_tlast`` is accepted, whether it closes the symbol or is the
last dropped bin, ``s_bin_tready`` is low for at least one cycle. After bin N-1
without ``s_bin_tlast`` it stays high, so that the following bins are accepted
and dropped. It rises again once sub-band 0, group 0 of the weight store, as it will
be after any due update and host write, is held for the next symbol, and the
closing group's gradient total has reached its macro. This takes at most 18
cycles after the closing bin, or at most 30 when an update is due, counted
from the end of the running sweep when the update waits for one.

The output word of a bin accepted at edge t is loaded into the output register
at edge t+11, and the demapper samples it at edge t+12. The latency is exactly
12 cycles for every bin, and output bins keep the input order.

Registers
---------

Registers are 32 bits wide, at byte addresses that are multiples of 4. Writes
honour ``s_axil_wstrb``. Unlisted addresses, including those that are not
multiples of 4, read as zero and ignore writes. So do the bits outside the
listed fields of a register. Every response is OKAY. The block takes one write
(address and data together) and one read at a time.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4A44430T
     - T is ``TAPS``
   * - 0x04
     - ``CTRL``
     - RW
     - 0x3
     - 0 ``CANCEL_EN``, 1 ``ADAPT_EN``
   * - 0x08
     - ``CHANNELS``
     - RW
     - 6
     - 2:0 active channels. 0 is taken as 1 and 7 as 6; reads return the value
       written
   * - 0x0C
     - ``INTERVAL``
     - RW
     - 0
     - 3:0 update interval minus one
   * - 0x10
     - ``STEP``
     - RW
     - 0x0808
     - 3:0 step of R1, 11:8 step of R3
   * - 0x14
     - ``STATUS``
     - RO, W1C
     - live
     - 0 ``CORE_BUSY`` (core in reset or clearing), 1 ``SWEEP`` (a sweep
       runs), 2 ``FRAMING`` (sticky, write 1 to clear)
   * - 0x18
     - ``SYMBOLS``
     - RO
     - 0
     - closed symbols, wrapping
   * - 0x1C
     - ``SWEEPS``
     - RO
     - 0
     - completed sweeps, wrapping
   * - 0x20
     - ``IND_ADDR``
     - RW
     - 0
     - 7:0 group, 9:8 sub-band, 16 store (0 weights, 1 gradients)
   * - 0x24
     - ``IND_CTRL``
     - RW
     - 0
     - write: 0 ``START``, 1 ``WRITE``. read: 0 ``BUSY``, 1 ``WRITE``,
       2 ``DONE``, 3 ``ERROR``. A write without ``START`` stores ``WRITE``
       alone, and ``DONE`` and ``ERROR`` keep their values
   * - 0x30 to 0x44
     - ``IND_DATA0`` to ``IND_DATA5``
     - RW
     - 0
     - lane n of the word. Lanes from 2 x ``TAPS`` on read as zero

``STATUS.CORE_BUSY`` and ``SWEEP`` show the core's state when the read is
taken, so ``CORE_BUSY`` reads 1 and ``SWEEP`` 0 while the core is in reset or
clearing. ``SWEEP`` rises 17 cycles after the closing bin that made the sweep
due, or one cycle after the last write of a sweep still running then, whichever
is later. It falls at the sweep's last write. A sweep takes 2,304 cycles, three
for each word, and one more for each cycle in which a stream access to a macro
of its current sub-band holds it back.

``SYMBOLS``, ``SWEEPS`` and ``FRAMING`` count or record events of the core and
are cleared only by ``axil_rst_n``. A closing bin increments ``SYMBOLS``, the
last write of a sweep increments ``SWEEPS``, and a bin that sets the framing
error sets ``FRAMING``. Each register takes its event at the first ``axil_clk``
edge after the ``clk`` edge of the event, which is at most two ``clk`` edges
later, and a read whose address is accepted after that edge returns the new
value. An event that meets a write clearing ``FRAMING`` in one cycle leaves the
bit set.

Indirect access
---------------

Software writes ``IND_ADDR`` and, for a write, ``IND_DATA0`` to ``IND_DATA5``,
then writes ``IND_CTRL`` with ``START`` set and ``WRITE`` giving the direction.
``BUSY`` is then set and ``DONE`` and ``ERROR`` cleared. When the access ends,
``BUSY`` falls and ``DONE`` is set, and a read has loaded the word into
``IND_DATA0`` to ``IND_DATA5``. An access that fails also ends this way, with
``ERROR`` set as well, so software that polls ``DONE`` never waits forever.
An access that ends with ``ERROR`` leaves ``IND_DATA0`` to ``IND_DATA5``
unchanged. While ``BUSY`` is set, writes to ``IND_ADDR``, ``IND_CTRL`` and the
data registers are ignored. An access to sub-band 3 ends at once with ``ERROR``
and touches no macro.

The core carries out an indirect access only while no symbol is in progress,
no sweep or clear runs, and no bins after bin N-1 are being dropped. It closes
the port for the access and, after any write, reloads sub-band 0, group 0 for
the next symbol. A symbol that meets a waiting access in one cycle goes first,
and the access waits until the symbol and any sweep that it makes due have
ended. In ordinary operation an access therefore waits at most one symbol and
one sweep, about 14,600 cycles.

Meeting points
--------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Stream read and sweep write on one macro
     - The read goes first. The write waits in the sequencer.
   * - Sweep write and stream read of the same word
     - One access. The write reaches the array and the read returns the new
       word.
   * - Sweep and stream on one gradient word
     - The sweep clears the word before the stream's first addition to it.
   * - Clear and any other request
     - The clear goes first. Host accesses wait until it ends.
   * - Host access and symbol
     - A symbol whose first bin is accepted at the edge at which the write of
       ``START`` is accepted, or within one ``axil_clk`` cycle after it, may go
       first or wait, and the order is free. A later symbol waits at the port
       while the access runs.
   * - Host write to a register and the core's sampling
     - The core samples at the first bin. A first bin accepted at the edge at
       which the register write is accepted, or within one ``axil_clk`` cycle
       after it, may or may not take the write. A later first bin takes it.
   * - ``START`` while ``rst_n`` holds the core in reset
     - The access ends at once with ``ERROR``.
   * - ``START`` while the clear runs
     - The access waits and is carried out after the clear.

Resets
------

Core reset alone
   From the edge after ``rst_n`` is sampled low, ``s_bin_tready``,
   ``m_out_tvalid`` and ``m_out_tlast`` are low. Bins in the pipeline are lost,
   and the accumulators, delay lines, weight registers, sequencer and symbol
   count are cleared. A sweep in progress stops. An indirect access that is
   pending while the core is in reset ends with ``ERROR`` and no SRAM access.
   After release, the clear runs and the port opens when it is done, 259
   cycles later. Weights and gradients then start from zero.

Register reset alone
   The registers return to their reset values, outstanding AXI4-Lite
   transactions are dropped without a response, and the READY outputs are low
   from the edge after ``axil_rst_n`` is sampled low until one edge after its
   release. An indirect access that has not reached its SRAM is cancelled. A
   write that has reached it stands, and no completion of an access begun
   before the reset is reported. A symbol in progress is not affected, and
   the core takes the reset values at its next symbol.

Both together
   Each acts as above.

The sample bus has no reset. ``dac_out`` follows ``dac_in`` by two cycles
through both resets.
