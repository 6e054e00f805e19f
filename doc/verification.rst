Rutland-JDC verification plan
=============================

The block is verified by one self-checking top-level testbench,
``tb/rutland_jdc_tb.sv``, written from the interface specification. It drives
the bin stream, the AXI4-Lite port, both resets and the sample bus, and
compares every output word and every register read with the values that the
reference model in ``model/`` computed for the same stimulus. The model writes
that stimulus and its expected results into ``tests/cases/``, one file for
each run, and the files are committed together with their generator.

Case files
----------

A case file is plain text, one command a line, with fields separated by
spaces. Numbers are hexadecimal without a prefix, except cycle counts, which
are decimal. A line starting with ``#`` is a comment. The testbench carries
out the commands in order, and each command ends before the next one starts,
except that output words are checked as they appear.

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - ``bin DATA LAST EXPECT OUTLAST``
     - Offer one bin: ``DATA`` is the 160-bit input word (40 digits) and
       ``LAST`` the value of ``s_bin_tlast`` (0 or 1). The command ends when
       the bin is accepted. ``EXPECT`` is the 64-bit output word (16 digits)
       and ``OUTLAST`` the expected ``m_out_tlast``, or ``-`` for both when the
       bin is dropped. Consecutive ``bin`` lines are offered in consecutive
       cycles.
   * - ``idle N``
     - Hold ``s_bin_tvalid`` low for N ``clk`` cycles.
   * - ``drain``
     - Wait until every expected output word has been seen.
   * - ``wr ADDR DATA``
     - AXI4-Lite write of all four bytes, waiting for the response.
   * - ``rd ADDR DATA MASK``
     - AXI4-Lite read. The read data ANDed with ``MASK`` must equal ``DATA``.
   * - ``poll ADDR DATA MASK N``
     - Read ``ADDR`` until the masked data equals ``DATA``. Fails after N
       ``clk`` cycles.
   * - ``reset WHICH N``
     - Assert ``rst_n`` (``core``), ``axil_rst_n`` (``axil``) or both
       (``both``) for N cycles of the reset's own clock (``axil_clk`` for
       ``both``), then release it. Bins already accepted may be lost by a core
       reset: their expected words are discarded, and any that still appear
       must match.
   * - ``end``
     - Drain and finish the run.

``rd`` and ``poll`` compare register contents, so the model computes ``DATA``
for them, including the words read back through the indirect access.

Runs
----

Each run is one set of plusargs. The testbench reads ``+test=NAME`` and
carries out ``tests/cases/NAME.txt``, except for ``reset_timing``, whose
stimulus and expected results are built into the testbench. With
``+axil_gaps`` every AXI4-Lite write offers its address and data in different
cycles, in either order, and ``BREADY`` and ``RREADY`` are held low for one to
three cycles after the response appears. The clock period comes from
``+period_ns`` (1.0 ns when absent), and ``axil_clk`` runs at twice that
period with its rising edges on those of ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Plusargs
     - What the run covers
     - Rule or review item
   * - ``+test=workload``
     - Three full symbols at six channels and update interval 1 with ordinary
       gaps, the sweeps between them, then store words and counters. Gives
       the throughput figure.
     - Stream protocol, Update sweep, O1
   * - ``+test=collision``
     - Three full symbols at update interval 1, each offered in the first
       cycle that the port allows, so that every sweep meets the stream.
     - Meeting points, Timing independence, O1, L3, S1
   * - ``+test=channels``
     - One symbol at each ``CHANNELS`` value from 0 to 7, and the store words
       around the last active group.
     - Registers (``CHANNELS``), L1, L5
   * - ``+test=saturation``
     - Every number format at its end codes, saturated accumulators and
       gradient words, and a sweep at steps 0 and 15.
     - Number formats, Processing of one bin, S3
   * - ``+test=framing``
     - ``s_bin_tlast`` early, late and missing, with ``FRAMING`` read and
       cleared after each. Early closes 0 to 4 bins after a group end in
       sub-bands 0 and 1, so that two group totals meet on one gradient
       macro, and closes at a group's bins 7 to 9 followed at once by the
       next symbol, with distinct weights in the words around them.
     - Stream protocol (closing bins), L5
   * - ``+test=registers +axil_gaps``
     - Reset values, every read-write bit, read-only and unlisted addresses,
       write-one-to-clear, sub-band 3, with the handshakes spread out.
     - Registers, Indirect access, L1
   * - ``+test=interval4``
     - Nine symbols at update interval 4 that make exactly two sweeps, with a
       polled indirect read between symbols.
     - Update sweep, O2
   * - ``+test=steps``
     - Gradient words of both signs swept at steps 0, 1 and 15.
     - Update sweep (rounding), O3
   * - ``+test=review``
     - Purely real and purely imaginary references, a large reference on a
       symbol's last bin, a ``STEP`` write with an update due, an early end
       at interval 4, a host write to sub-band 0, group 0, and symbols with
       adaptation disabled that must leave host-written gradient words
       unchanged.
     - O4, O5, S4, S5
   * - ``+test=resets``
     - Core reset, register reset and both in mid-symbol, each followed by a
       register read and a store access, and an indirect write started during
       the clear.
     - Resets, L1, L2, L4
   * - ``+test=host +axil_gaps``
     - An indirect write issued during a sweep and cancelled by a register
       reset, then a write and a read that complete.
     - Indirect access, Register reset alone, S6
   * - ``+test=reset_timing``
     - Resets at their minimum lengths in mid-traffic, resets in every cycle
       of an indirect access, ``START`` with the core in reset, and accesses
       just after a core reset and at the end of the clear, and a sweep
       held up by a short symbol. See below.
     - Resets, Meeting points, B1, L4, S6

The run ``reset_timing`` sends short symbols whose references are zero, so
that the weights play no part and every output word follows from the
equalizer and slicer rules alone. Codes 7 to 15 are not used. The run has five
parts:

* While bins and register writes and reads flow, each reset is applied alone
  and then both together, at the minimum length. The bins keep being offered
  through the reset, and a register access starts in the first
  ``axil_clk`` cycle after a register reset ends. After a register reset,
  ``STEP`` must read its reset value and ``CHANNELS`` 6.
* An indirect write and an indirect read are timed once without a reset. The
  reset is then started in every ``clk`` cycle (``rst_n``) or every
  ``axil_clk`` cycle (``axil_rst_n``, both) from the edge that takes the
  ``START`` write until a few cycles after ``DONE`` can be read. After a core
  reset the access must end with ``DONE`` (a read returning the old word) or
  with ``ERROR``, and the word then reads zero. After a register reset
  ``IND_CTRL`` and ``IND_DATA0`` must read zero at once and 8 cycles later,
  and the word must hold either its old or, for a write, its new value.
  After both resets the registers read zero and the word reads zero.
* ``START`` is written 8 cycles into a core reset, and the next read of
  ``IND_CTRL`` must show ``ERROR`` with ``BUSY`` clear. The number of cycles
  from the release until ``s_bin_tready`` rises is measured here.
* A write and a read are started 1 and 2 cycles after a core reset is
  released, and in each cycle from 10 cycles before to 2 cycles after the
  port opened in the previous part. Each must complete with ``DONE``. The
  write must stand after the clear, and the read must return zero.
* A sweep is held up by a short symbol (see Prefetch at a closing bin). At
  update interval 0, a 40-bin adapting symbol makes an update due, a 25-bin
  symbol with adaptation disabled closes at bin 8 of group 1 while that sweep
  runs, and a 1-bin adapting symbol makes the next update due. The first bin
  of the 40-bin symbol that follows must be accepted exactly 2,282 cycles
  after the short symbol's closing bin.

Prefetch at a closing bin
-------------------------

The stream unit asks for the next group's weight word at bin 8 of every group,
except when that bin closes the symbol (the ``~s_bin_tlast`` term of the
prefetch request). Without that exception the design reads group g+1 when a
symbol closes at bin 8 of group g (accepted at edge c), and the pending read
holds back the reload of sub-band 0, group 0 by one cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Design
     - Without the exception
   * - c+1
     - no weight read
     - read of group g+1
   * - c+2
     - reload read, when no update is due
     - group g+1 loaded, reload held back
   * - c+3
     - reload word loaded
     - reload read
   * - c+4
     - ``first_ready`` set
     - reload word loaded
   * - c+5
     -
     - ``first_ready`` set

From c+5 on both hold the same state, and the port cannot reopen until the
closing total has reached its macro, 15 cycles after c at the earliest. The
output words, their order and their latency are therefore the same. The
extra read shows at the ports only through the sweep. A stream read of a
macro whose word the sequencer is reading or writing makes the sweep wait
one cycle (Meeting points), so the read at c+1 and the late reload can hold
back a sweep that runs under the short symbol in sub-band 0. Later stream and
gradient accesses can cancel that delay, and do so whenever the short symbol
adapts and makes an update due. With adaptation disabled the sweep ends 1 to
3 cycles later, and so do ``STATUS.SWEEP``, the ``SWEEPS`` count and the
reopening of the port behind the next sweep.

The specification leaves the length of a held sweep open, so the 2,282
cycles of the fifth part of ``reset_timing`` are this design's own figure,
measured on the RTL. The part catches the mutant that drops the exception
(2,285 cycles), and it will also fail on any change to the prefetch position
or to the gradient store's timing, which must then measure the figure again.
The argument above is a trace of the RTL, not a proof: no formal check of
it is part of the project, and a difference at the ports needs the 256-cycle
clear and a whole sweep, about 2,700 cycles. The mutant stays listed as a
weakness for any case that the fifth part does not reach.

Checks
------

These checks run in every run, from the first edge at which the reset has
acted, so that a start from random register contents is never judged.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Condition
   * - Output words
     - Every ``m_out_tvalid`` beat matches the head of the expected words, in
       ``m_out_tdata`` and ``m_out_tlast``. A beat with no expected word fails.
   * - Latency
     - The demapper samples the word of a bin accepted at edge t at edge
       t+12, never earlier or later.
   * - Output sideband
     - ``m_out_tlast`` is low whenever ``m_out_tvalid`` is low.
   * - Ready after a bin
     - ``s_bin_tready`` is low in the cycle after a closing bin or the last
       dropped bin, and high in the cycle after any other bin of a symbol.
   * - Core reset
     - ``s_bin_tready``, ``m_out_tvalid`` and ``m_out_tlast`` are low from the
       edge after ``rst_n`` is sampled low until it is sampled high, and
       ``s_bin_tready`` stays low for 256 cycles after that, the length of the
       clear. A bin accepted at edge t is lost when ``rst_n`` was sampled low
       at any edge from t-1 to t+10, and must then give no output.
   * - Register reset
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
       ``s_axil_bvalid`` and ``s_axil_rvalid`` are low from the edge after
       ``axil_rst_n`` is sampled low until the edge at which it is sampled
       high.
   * - AXI4-Lite responses
     - ``BRESP`` and ``RRESP`` are OKAY. A response holds its VALID and data
       while its READY is low. No write response comes before the address and
       data are taken, and no read data before the address.
   * - Sample bus
     - ``dac_out`` equals the random ``dac_in`` of two cycles earlier, in every
       cycle after the first two and through both resets.
   * - Completion
     - Every bin is taken within 40,000 cycles, every AXI4-Lite transaction
       within 2,000 ``axil_clk`` cycles, and a run that passes 3,000,000
       ``clk`` cycles fails (``+max_cycles`` changes this).
   * - Case files
     - A missing file, an unknown command, a malformed line and a file
       without ``end`` each fail the run.

A failure prints the case file and line (or the step of ``reset_timing``), the
expected and the seen values, and ends the run with ``BENCH FAIL``. A run that
passes prints ``FIGURE latency_cycles`` (the latency seen) and, where a whole
symbol came out, ``FIGURE bins_per_cycle``, the output bins divided by the
cycles from the first to the last output bin of each symbol.

Layout scripts
--------------

The sign-off run makes no scan, four-state or floorplan check and prints no
loop report, so these scripts cover them. Each fails on a missing input, a
missing report line or a line it cannot read, and each was seen to fail on a
bad input. ``make signoff`` runs all of them on the final database.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/scan_shift.sh``
     - Traces every chain from ``scan_in`` to ``scan_out`` in a netlist, checks
       that every flop lies on exactly one chain, with one clock and at most
       400 flops a chain, and shifts a pseudo-random pattern longer than the
       longest chain through all 24 chains in Verilator.
   * - ``scripts/sram_read_check.sh``
     - Every run of the testbench on the RTL in Verilator, with a store model
       whose read word is valid from a read's clock edge until just past the
       next ``clk`` edge and a fresh random word at every other time (after a
       write, after the window, at power-up). A run passes only with the
       bench's PASS and no model error. It stands in for the unknown read
       data that the store gates hide from the testbench's own model (design
       review, item G3). It failed all twelve runs with the window cut to half
       a period, and ten of twelve on a copy of the RTL that took the weight
       word one cycle late. ``make ci`` runs it too.
   * - ``scripts/reset_xcheck.sh``
     - Four-state simulation of the RTL in Icarus from an unknown state. No
       control output is unknown after each reset, applied alone and together
       at the minimum lengths.
   * - ``scripts/check_floorplan.tcl``
     - Utilization against 54% (placed database only), SLVT at most 28% of the
       cells, outline, keep-outs, macro order and orientation, pin sides and
       order, signal layers and chains, and at most 32 enable pins on each
       net of the ``scan_en`` tree, and the spare cells: at least 0.8% of
       the cells, every kind present, spares in each quarter of the core,
       every spare input driven and every spare flop on ``clk``.
       ``CHECK_FINAL=1`` judges the final database as it stands, without
       fillers. The enable limit failed on the placement of run ``closing``
       (63 nets over 32, up to 136 pins), and the spare check on the
       placement of run ``fifth_pass``, which has none.
   * - ``scripts/report_loops.tcl``
     - Worst path of each group accumulator back to itself and of the update
       write through the bypass into the next-group weight register, with
       slack at SS from the extracted parasitics. Any negative slack fails.
   * - ``scripts/report_clocks.tcl``
     - Minimum, mean and maximum arrival and skew of ``clk`` and ``axil_clk``
       at SS and FF, and each macro's clock arrival, which must lie within
       its clock's register range.
   * - ``scripts/hold_buffers.tcl``
     - Hold buffers of the final database counted by the class of the
       endpoint that each serves (scan input, SRAM input, input port,
       functional, mixed).
   * - ``scripts/handoff.sh``
     - Writes the hand-off views and checks them: every pin of the table in
       the abstract, the sample bus in order with each ``dac_out`` at the x of
       its ``dac_in``, obstructions on every metal layer, and the Liberty
       models read back at their own corner.
   * - ``scripts/four_leg.sh``
     - Four copies stacked at the integration notes' pitch: legality, pins on
       the tracks, the joined sample-bus pairs, the channel's tracks, the
       supply straps, and each hop's setup and hold at SS and FF.
   * - ``scripts/flat_four.sh``
     - The four stacked copies timed flat in OpenSTA at SS and FF, one session
       a corner: each copy's final netlist with sign-off's parasitics read at
       its own instance, the block's port budgets and uncertainties on each
       copy's ports, 5% OCV, ``scan_en`` at 0, the odd copies clocked 20 ps
       after the even ones, and each hop as the 6.48 um channel wire. Worst
       setup and hold inside a copy, at its ports and on the hops, flat and
       alone. It failed with a missing SPEF, with 100 nets cut out of a SPEF,
       with a copy's SPEF read at another copy, and with 80 ps between
       copies.
   * - ``scripts/ir_worst.sh``
     - Sign-off's power and IR checks with one 50 um bump grid at its worst
       position over the stacked copies (``scripts/bump_positions.py``).

Results
-------

The testbench figures below come from ``signoff run --only
design,bench,coverage,mutants`` at commit 825e80d (run ``mutants_held``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Every run of the bench on the RTL
     - 12 of 12 pass, latency 12 cycles in every run, 1.0 bin per cycle
       within a symbol
   * - ``+test=collision``, back-to-back sweeps at update interval 1 that
       meet the stream, every word against the model
     - ``BENCH PASS``, bit-exact
   * - ``+test=reset_timing`` with the held sweep
     - ``BENCH PASS``, 2,282 cycles
   * - Line and branch coverage
     - 100% of 531 lines and 100% of 231 branches, no exclusion
   * - Mutants
     - 30 of 30 caught, and 20 of 20 in control logic (one more proved
       equivalent)

On the RTL of release 1.1, with the store clock gates (``signoff run --only
lock,design,bench,coverage,mutants`` at commit 92eaf52), the twelve runs pass,
coverage stays at 100% of lines and branches, and 30 of 30 mutants and 19 of
20 in control logic are caught (mutant 110, see Weaknesses). In run
``eighth_pass`` (release 1.1, ``make signoff`` at commit 6d6d572) the twelve
runs passed on the synthesized and final netlists (gatesim 24 of 24), the
scan shift simulation passed on all 24 chains, the four-state reset
simulation and ``sram_read_check.sh`` passed, and coverage and mutants gave
the same figures. ``.ci/run`` passed on a clean clone of commit dc44c60
with an empty HOME and 4 threads, and at commit ece405f on 8 threads.

In run ``fifth_pass`` (sign-off at commit 4bef3a3) the twelve runs also
passed on the synthesized and the final netlists, each from three random starts and from
all ones, the scan shift simulation passed on all 24 chains of the final
netlist, and the four-state reset simulation found no unknown control output.

Releases 1.2 and 1.3
--------------------

Later releases keep the frozen sources as they are. Their changes to the
RTL, the interface specification, the plan, the model, the case generator
and the testbench are patches in ``eco/``, which ``scripts/eco_source.sh``
applies in name order to a copy in ``build/rutland_jdc_13/source``, from
which it regenerates the cases. The configuration ``rutland_jdc_13`` runs
the bench from that copy (``+cases=FOLDER`` gives the bench its case
folder). Sign-off allows twelve runs, so ``interval4`` and ``steps`` share
one run (``+test=interval4_steps``, each from its own reset) to make room
for ``+test=hold``. ``scripts/eco_source.sh`` failed, as it must, on a
checkout whose ``rtl/jdc_weight_regs.v`` had one line changed under a hunk
of the RTL patch.

``HOLD`` (release 1.2)
   The directed case ``hold`` holds each sub-band alone over two sweeps and
   then releases it, holds all three, writes ``HOLD`` in the cycle of a first
   bin, holds with ``ADAPT_EN`` off, resets the registers during a held sweep,
   and reads back ``CTRL`` and ``ID``. Indirect reads show the held weights
   unchanged and their gradients cleared. A write that meets a first bin may
   be taken by either symbol, so the generator follows both outcomes and the
   bench command ``wrfirst`` lands the write one ``clk`` edge before, at or
   after the accepting edge, while ``rdeither`` accepts either word as long
   as every read of one trial agrees. ``+test=hold`` failed on seven wrong
   forms of the RTL made by hand (the weight register still loading the
   sweep's word for a held sub-band, ``HOLD`` ignored, the store write not
   masked, held gradients not cleared, ``HOLD`` taken at the sweep's start
   instead of the first bin, ``start`` stuck on the sweep's copy, and
   ``sweep_selected`` stuck at one), and on release 1.1's RTL at its first
   ``ID`` read. It passed on an eighth, which takes back only the change to
   ``hit`` (see Weaknesses).

The stream port at the core reset (release 1.3)
   The bench's continuous check fails when ``s_bin_tready`` is high at the
   edge after ``rst_n`` is sampled low, or when a bin is accepted while the
   core is in reset, and a bin accepted at edge t is lost to a reset only
   when ``rst_n`` was sampled low at an edge from t to t+10. A sixth part of
   ``reset_timing``, at the reset values of ``CHANNELS``, ``INTERVAL``,
   ``STEP`` and ``CTRL``, holds ``rst_n`` low for 4 cycles from an edge t that
   takes bin 36 of a symbol, from an edge t at which the port is open for
   bin 0 with no bin offered, and from an edge t that takes bin 0. The source
   offers its next bin from edge t+1 on and holds it until it is taken.
   ``s_bin_tready`` must be low at every edge from t+1 to 256 cycles after
   the release, the held bin must then be taken as bin 0 of a whole
   12,288-bin symbol whose words match bit for bit, with ``m_out_tlast`` on
   its last bin, and ``FRAMING`` must be clear and ``SYMBOLS`` one higher
   after it. On release 1.2's RTL the runs ``resets``, ``reset_timing``,
   ``hold`` and ``interval4_steps`` fail at seeds 1 to 3 (``s_bin_tready high
   after rst_n was sampled low at edge 8770, so a bin can be taken as the
   core reset acts`` in ``resets``), and part six fails by itself with
   ``s_bin_tready 1 at clk edge 33725 with a bin offered, but rst_n was
   sampled low at edge 33724``. On release 1.3's RTL all twelve runs pass at
   seeds 1 to 3, from zeros, all ones and random starts. The expected words
   of part six come from the bench's own ``plain_output``, and a separate
   run of the model over the same three cases gave the same 36,864 words.

.. list-table::
   :header-rows: 1

   * - Check (``rutland_jdc_13``, ``make signoff-rutland_jdc_13`` at commit
       cc3be33 on run ``tenth_pass``)
     - Result
   * - Every run of the bench on the patched RTL
     - 12 of 12 pass
   * - Line and branch coverage
     - 100% of 545 lines and 238 branches
   * - Mutants
     - 30 of 30 caught, and 20 of 20 in control logic (one more proved
       equivalent)
   * - The twelve runs on the synthesized and final netlists of run
       ``tenth_pass``, each from three random starts and from all ones
     - 24 of 24 pass
   * - Equivalence of the final netlist with the synthesized one, and with
       the RTL
     - both pass, 6 of 6 items each
   * - Scan shift simulation of the final netlist
     - all 24 chains, 4,942 flops, 229-bit pattern, no mismatch
   * - Four-state reset simulation and ``sram_read_check.sh`` on the
       patched RTL
     - both pass

Weaknesses
----------

* The gates that keep a held sub-band's same-word read off the bypass
  (``hit`` in the weight registers) sit on a merge that no run reaches (item
  W2). No simulation shows them working; the equivalence check proves the
  layout equal to the RTL there, and the RTL was read and simulated with a
  forced merge in the review of the change.
* The RTL takes a ``HOLD`` write that meets a first bin always the same way
  (a write at the accepting edge or one after is not taken), so the bench's
  branch for the other outcome runs only in the model.
* Of the runs from case files none offers a bin at the edge after ``rst_n``
  is sampled low, because the bench idles the stream before every command
  that is not a bin. Only parts one and six of ``reset_timing`` offer bins
  through a core reset, and part one does not at every seed.
* Part six covers three positions of the reset: within a symbol, with the
  port open for bin 0, and at bin 0. A reset at a closing bin, during dropped
  bins, with an indirect access pending or together with ``axil_rst_n`` is
  checked only by the continuous check in the other runs. Its references are
  zero, so a bin's position shows only through the first-bin flag,
  ``m_out_tlast``, ``FRAMING`` and ``SYMBOLS``.
* Every reset that the bench applies lasts at least 4 cycles, so the
  narrower window in which a bin counts as lost to a reset (edges t to t+10)
  is not seen failing by itself, and the check of ``s_bin_tready`` at the
  first edge of the power-up reset is met trivially from sign-off's start of
  zeros (it failed on release 1.2's RTL from random starts).

* The ``(reload & hit)`` term that sets ``first_ready`` in the weight
  registers looks unreachable when the RTL is read. A reload reads sub-band 0,
  group 0, so a bypass hit on it needs the sweep's write of that group, and
  ``update_hold`` is high during that write and blocks the reload. This was read, not simulated or proved. No drawn mutant
  touches it, and one that dropped it would likely survive. The design stays
  as it is.
* No run reaches the merge of a sweep write and a stream read of the same
  word (interface specification, Meeting points). The port opens only after
  the sweep has written sub-band 0, group 0, and the sweep then outruns the
  stream, so the case looks unreachable from the ports. This is argued from
  the RTL, not proved (design review, item W2). The collision run covers the
  sweep write that waits behind a stream read and the first group's load
  through the bypass.
* The prefetch exception at a closing bin is seen at the ports only through
  the length of a held sweep (see Prefetch at a closing bin). The fifth part
  of ``reset_timing`` pins that length to this design's own figure.
* Mutant 110 of sign-off's draw (``read_go`` stuck at 1 in the sweep enable
  of gradient store 1) survives on the RTL of release 1.1. It adds sweep
  reads of that store in cycles in which the sequencer does not use them,
  which no port shows, and it opens the store's clock gate for them, so
  sign-off does not set it aside as a change of an idle macro's pins. It
  changes power only. The testbench is fixed, and ``sram_read_check.sh``
  prints each store's access counts but holds them to no expected figure.
  The mutant figures still pass (30 of 30, and 19 of 20 in control logic).
* ``sram_read_check.sh`` sees a late read only where the random word reaches
  an output that the testbench compares, so a misuse on few bits can pass by
  chance, and the words are the same in every run. It runs in Verilator,
  which has two states, and does not run scan mode.
