Rutland-JDC design review
=========================

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Every finding below was fixed in the plan before the
RTL was written, and each names the testbench run or flow run that covers it.
The runs are described in the verification plan, section Runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - At update interval 1 the stream prefetched sub-band 0, group 0 during
       the last group of a symbol, before the sweep rewrote it, so the first
       16 bins of the next symbol used weights from before the update.
     - high
     - Sub-band 0, group 0 is loaded for the next symbol through the bypass
       when the sweep writes it, and the port stays closed until then.
     - runs collision and workload
   * - O2
     - Gates that closed between sweeps and between accesses lost the
       end-of-symbol events and the completion of an indirect access, so no
       second sweep ran at interval 4 and a polling host hung.
     - high
     - Each gate's enable contains every event that its registers take.
     - run interval4
   * - O3
     - A truncating step shift turned +1.5 LSB into 0 and -2 LSB into -1, so
       weights could only fall.
     - medium
     - The shift rounds half up.
     - run steps, model self-checks
   * - O4
     - An accumulator fed one sign-selected part cannot move a weight whose
       reference is purely imaginary.
     - medium
     - Each accumulator takes both parts of csgn(e) x conj(R), formed one rank
       ahead of the loop.
     - run review
   * - O5
     - Bin 0 took its k-1 tap from the last bin of the previous symbol.
     - low
     - Taps before a symbol's first bin are zero in the canceller and in the
       gradient.
     - run review
   * - L1
     - With the register file's gate closed, ``axil_rst_n`` left registers at
       random values, and a channel count of 0 or 7 reached the core.
     - high
     - Every gate's enable contains its domain's reset, and the channel count
       is clamped in the core.
     - runs resets and channels, gate-level simulation from random starts
   * - L2
     - A core reset at bin 5,000 left group 56's weights in the canceller for
       the next symbol, and ``m_out_tlast`` was unknown after reset.
     - high
     - A core reset clears the weight registers and taps, the clear ends by
       loading sub-band 0, group 0, and ``m_out_tlast`` is gated with
       ``m_out_tvalid``.
     - run resets, four-state reset simulation
   * - L3
     - A sweep write landed in a cycle whose read data belonged to the stream,
       so word 5 received W6 plus the update of group 5.
     - high
     - The sweep registers both read words and writes in a later cycle. An
       early symbol waits at the port until sub-band 0, group 0 is written.
     - run collision
   * - L4
     - A host write 20 cycles after a core reset was acknowledged and then
       zeroed by the clear.
     - medium
     - The clear goes first and host accesses wait for it.
     - runs resets and reset_timing
   * - L5
     - A last-bin flag at the wrong count, a missing one, or a channel count
       of 7 shifted groups, lost the partial group or gave sub-band 3.
     - medium
     - ``s_bin_tlast`` closes the symbol and flushes the partial group, bins
       past the count are dropped, both set the framing error, and the count
       is clamped.
     - runs framing and channels
   * - B1
     - A combinational path from ``axil_rst_n`` to the AXI4-Lite READY
       outputs had -30 ps, and ``rst_n`` to ``s_bin_tready`` 70 ps.
     - high
     - Each reset is captured by one port register, and every READY comes
       from a register.
     - port timing in ``func`` at SS, run reset_timing
   * - B2
     - The cell and area figures did not add up, and at three taps the six
       wide macros no longer fit in one row.
     - medium
     - Area counts scan flops, the tap count is set at the first synthesis,
       and the three-tap floorplan splits the macros between the south and
       north edges.
     - first synthesis and placement record
   * - B3
     - Feeding the grid along every M9 strap hid the drop from bump to cell.
     - medium
     - The IR analysis takes its sources at a 50 um bump pitch on the M9
       straps.
     - sign-off IR run
   * - B4
     - SRAM read data to SRAM write data in one cycle left about 40 ps.
     - medium
     - The sweep and the gradient store register the read word and write a
       cycle later.
     - accumulator and bypass path report at SS
   * - B5
     - About 500 register-file flops on one chain broke the 400-flop limit.
     - low
     - The chain count follows the flop count, with two chains on
       ``axil_clk``.
     - scan shift simulation through every chain

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At update interval 1 with the next symbol waiting, a reload of sub-band
       0, group 0 at the end of the sweep, about 2,300 cycles later, would
       overwrite the next-group register while the stream is near group 143.
     - high
     - There is no reload at the end of the sweep. Sub-band 0, group 0 enters
       the next-group register through the bypass when the sweep writes it.
     - run collision, which checks every group of back-to-back symbols
   * - S2
     - The two clock ports are fed separately by the chip, and skew between
       them was neither limited nor budgeted, so a crossing with 5 ps of hold
       slack fails with 40 ps of skew.
     - high
     - At most 20 ps of skew between the ports, added to the setup and hold
       uncertainty of every path between the clocks, and a check at the top.
     - functional-mode constraints, integration notes
   * - S3
     - E and H had no binary point, and E in Q1.15 cannot exceed one, so a
       channel with H = 0.5 could not be equalized. The constellation levels
       were not given.
     - high
     - E is Q4.12, H is Q2.14, and the levels on each axis are the odd
       multiples of 2^-c.
     - model self-checks, run saturation
   * - S4
     - After a reset followed by host writes, or after an early symbol end,
       the next-group register held zero or a later group for the first 16
       bins of the next symbol.
     - high
     - Sub-band 0, group 0 is reloaded at every symbol close and after every
       host write, with the port closed until it is held.
     - run review
   * - S5
     - A step change written during symbol n took effect on most groups of
       the sweep after symbol n when symbol n+1 arrived early.
     - medium
     - The sweep copies the steps of the symbol that made it due and holds
       them until it ends.
     - run review
   * - S6
     - A register reset while an indirect write waited in the core could let
       the write complete with default values or answer a later read.
     - medium
     - A register reset cancels an access that has not reached its SRAM and
       discards the completion of one that has. Its minimum length covers
       that completion.
     - runs host and reset_timing

Review of the sweep phases
--------------------------

The sweep's phases changed after the layout of run ``second_pass`` missed
setup on the write data into the weight macros: CAPTURE now registers the
gradient word already shifted by its step, with its rounding bits, so that
WRITE holds only the add and the saturation. The change was reviewed once
against the requirements, the plan and the interface specification, looking
only for failing cases. The cases worked through were a step or
configuration write between CAPTURE and WRITE, a core reset with CAPTURE done
and WRITE pending, the bypass into the next-group register on back-to-back
symbols, saturation and rounding at the end codes with shifts 0 and 15,
update interval 0 with an update due while a sweep runs, and one and three
taps. None failed. Besides the runs of the testbench, the review used a proof
of equal outputs between the sequencer before and after the change at one
and two taps (three taps did not converge and rests on simulation), a random
co-simulation of the two, and directed cases at one, two and three taps.
Those are not kept in the repository, since the testbench runs below cover
the same rules at the ports. The review found no failing case and left the
two items below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The change moves the barrel shift and the rounding select behind the
       gradient macros' read data, and the macro clocks now arrive a buffer
       level ahead of their leaf registers, which takes setup from every
       path into a macro. Neither had been measured in a layout.
     - medium
     - No change. The routed layout is timed at SS and FF by sign-off, and
       the loops report gives the bypass paths.
     - run ``third_pass``
   * - W2
     - The merge of a sweep write and a stream read of the same word
       (Meeting points) is never reached. A count bound into a copy of the testbench found
       none in the twelve runs. The port opens only after the sweep has written sub-band 0,
       group 0, and the sweep then moves at three cycles a group against the
       stream's sixteen, so the stream never asks for a word that the sweep
       is writing. This is an argument from the RTL, not a proof.
     - low
     - No change to the design. The verification plan lists the merge as
       unreached. The collision run covers the sweep write that waits behind
       a stream read and the load of sub-band 0, group 0 through the bypass.
     - run collision

Review of the store clock gates
-------------------------------

Release 1.1 clocks each store macro through a clock gate of its own, whose
enable is the macro's access and whose test enable is ``scan_en``, because
the macro's timing view charges its clock pin at every edge (16.1 mW of the
60.6 mW of release 1.0, run ``power_1_0``). The change to the clocking was
reviewed once against the requirements, the plan and the interface
specification, looking only for failing cases. The cases worked through were
every use of read data (stream prefetch and reload, the same-word bypass
with a sweep write, back-to-back updates, the sweep's read and capture,
indirect reads and the clear), a core reset during an access, the enable's
setup and hold at the gate, glitches on the enable, scan shift and capture,
the sign-off modes and equivalence. None of those failed. The review found
the three items below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An ``ICGx1`` driving the macro's 25 fF clock pin takes 143 ps at SS
       with a 294 ps slew, against 62 ps for the ``BUFx4`` it replaces. The
       macros would be clocked about 85 ps later at SS, 40 ps after the
       latest register, and 455 of the 828 macro input pins would miss hold
       at FF. The slew at the pin, 220 ps, is also near the macro's own
       227 ps limit, which sign-off does not read.
     - high
     - The store gates are ``ICGx3`` in the layout (``clock.tcl``), within
       2 ps of the ``BUFx4`` at both corners with a 102 ps slew.
     - run ``gating_trial`` (clock tree), runs ``sixth_pass`` and
       ``eighth_pass``
   * - G2
     - The plan still said that a ``BUFx4`` drives each macro and that every
       clock gate's enable contains its domain's reset, while the store
       gates' enable is the access alone.
     - low
     - The plan describes the store gates, and states that their enable
       holds no reset because a macro has no state to clear and a reset in
       the enable would clock the macros with ``ce_in`` low.
     - plan, section Clocks and resets
   * - G3
     - The testbench's store model makes the read data unknown after an edge
       without ``ce_in``, and behind the gate no such edge reaches the
       macro. A consumer that took read data one cycle late (for example
       the indirect read capturing in DONE instead of READ) would pass.
     - medium
     - ``scripts/sram_read_check.sh`` runs every testbench test on the RTL
       with a store model whose read word is valid for one ``clk`` period
       after a read and unknown at all other times. All twelve pass; with
       the window cut to half a period all twelve fail, and a copy of the
       RTL that takes the weight word one cycle late fails ten of twelve.
     - ``make ci`` and ``make signoff``

Findings of the release 1.0 review
----------------------------------

Release 1.0 was reviewed against the plan's own figures once it had been
signed off. Each finding below was carried into release 1.1, and R6 into
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The last flop of scan chain 1 (``scan_out[1]``) arrived 32.3 ps
       after the ``clk`` mean at FF, over the plan's 30 ps for port
       registers.
     - low
     - After the tree, the last flop of a chain that lies more than 15 ps
       from the mean moves to a nearer leaf of its own tree within 20 um
       (``flow/lib/port_clocks.tcl``); the first form of the script (run
       ``sixth_pass``) moved two gated chain ends to the ungated tree and is
       corrected. Chain 0 ends on the sample bus's south leaves, which the
       tree puts about 34 ps after the mean with no nearer leaf within
       20 um. Buffers of their own for groups of late port leaves brought
       the latest to 27.5 ps in the placement estimate (trial
       ``port_leaves_trial``), but in run ``ninth_pass`` their long routed
       clock wires left 159 paths under the hold target with no cell to slow
       (worst -9.7 ps at FF in the ECO's view), and that form was taken
       back. Run ``eighth_pass`` reads 33.7 ps of port skew at sign-off
       (whose 50 ps limit passes), so the item stays open.
     - trial ``port_leaves_trial``, runs ``ninth_pass`` and
       ``eighth_pass`` (sign-off clocks, ``port_skew_ns``)
   * - R2
     - The plan's 6 ps hold margin had been read at release 1.0 to leave out
       port paths, and the ``axil_rst_n`` port path held +5.86 ps at FF.
     - medium
     - The timing ECO slows cells by Vt swaps on every path, ports included,
       that holds less than 8 ps at FF on its own parasitics. Run
       ``eighth_pass`` holds +6.90 ps at sign-off on every path.
     - runs ``sixth_pass`` and ``eighth_pass`` (ECO log, sign-off slack)
   * - R3
     - The plan said that flat timing of the four copies reads a block's
       own hold 4 to 6 ps worse than the block alone, and no run supported
       it.
     - medium
     - ``scripts/flat_four.sh`` times the four copies flat at SS and FF.
       Every path inside a copy and at its ports reads within 0.02 ps of
       the block alone, and the plan and integration notes give its figures.
     - ``make signoff``, runs ``sixth_pass`` and ``eighth_pass``
   * - R4
     - The block had no spare cells, so any fix after release needed a full
       re-implementation.
     - medium
     - 480 spare cells in 40 clusters after global placement
       (``flow/lib/spares.tcl``), listed in the integration notes and held
       by ``check_floorplan.tcl``.
     - ``check_floorplan.tcl``, runs ``sixth_pass`` and ``eighth_pass``
   * - R5
     - 1,938 hold buffers stood before input-port registers, which the
       integration notes called unavoidable, while the plan allows port
       registers 30 ps either side of the mean and the input paths have 470
       to 570 ps of setup room.
     - low
     - After the tree, a leaf of mostly input registers gets a buffer of
       its own from the level above its parent where that moves it at least
       5 ps earlier, within 27 ps of the mean (``port_clocks.tcl``), and the
       ECO swaps a port register's leaf buffer to SLVT where its hold needs
       it. Tried all at once, such buffers loaded the net above and only 8
       of 51 leaves stayed moved. Grouped buffers moved 14 west input
       leaves ahead of the mean and cut the tree's hold buffers from 3,747
       to 3,622 in the estimate (trial ``port_leaves_trial``), but failed
       hold once routed (run ``ninth_pass``, see R1) and were taken back.
       Run ``eighth_pass`` keeps 1,980 buffers before input-port registers,
       so the item stays open.
     - trial ``port_leaves_trial``, runs ``ninth_pass`` and
       ``eighth_pass`` (``hold_buffers.tcl``)
   * - R6
     - The ECO stage could only swap Vt on the routed block, so a change of
       function after release, even one that the spare cells could carry,
       needed a new layout.
     - medium
     - ``eco/release_1_2/eco_hold.tcl`` (run by ``make eco1`` at commit
       55eed53) finds the spares and the points of a change by query,
       rewires them, and routes only the nets that changed (incremental
       global route, detailed route with the DRT-1231 rerun), with its own
       sign-off configuration. Release 1.2's ``HOLD`` was made so; release
       1.3 carries it in a layout of its own. ``eco_slew.tcl`` places new
       buffers in the fill of the routed block the same way.
     - runs ``hold_eco_1`` to ``hold_eco_4`` (release 1.2, not signed off,
       one net over the slew limit), ``tenth_pass``

Review of the HOLD change
-------------------------

Release 1.2 adds ``HOLD`` (``CTRL`` bits 4:2) as a metal-only change from
spare cells. The RTL change was reviewed once against its requirement text
and the interface specification, looking only for failing cases, while the
ECO script was drafted; the script was run on the layout after the review.
The cases worked, in simulation of the patched RTL unless noted, were
``HOLD`` written in every ``axil_clk`` cycle from three ``clk`` edges before
a first bin to three after (every field takes the old or the new value
together), a held sub-band's sweep write forced onto a stream read of the
same word (the array keeps its word, the next-group register takes it a
cycle later, and the sweep goes on), the sweep's first write with sub-band 0
held and with only sub-band 1 or 2 held, the register reset and the core
reset at every offset of a held sweep, unknown ``snap_hold`` and
``sweep_hold`` before the first sweep in four-state simulation, ``HOLD`` with
``ADAPT_EN`` off, an update interval of four with ``HOLD`` changed at every
symbol, a sweep that becomes due while another runs, 200 random cases
against a copy of the model with ``HOLD``, and, by reading, the spare
flops' clocks, reset, scan and clock domains. None of those failed. The
review found the two items below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The patch changed the RTL alone. Run on it, the testbench's
       ``registers`` case expected ``ID`` 0x4A444302 and ``CTRL`` 0x3 after
       a write of all ones, ``reset_timing`` checked the old revision, no
       ``hold`` case existed, and the interface specification still gave
       ``CTRL`` bits 1:0 and the merge of a sweep write with a stream read
       for every sub-band.
     - low
     - The specification, the model, the case generator and the testbench
       carry the change in their own patch, with a directed case ``hold``.
     - bench of ``rutland_jdc_13`` (``+test=hold``)
   * - H2
     - At SS the register file's tree arrives about 100 ps ahead of the core
       registers, so the new path from ``HOLD`` to ``snap_hold`` crosses
       from ``axil_clk`` to ``clk`` with little delay of its own and may
       miss hold at FF.
     - medium
     - Sign-off times it at FF in both modes. In release 1.2's ECO the
       repair used spare buffers; release 1.3's flow repairs it as any path.
     - sign-off of ``rutland_jdc_13``

Review of the port's reset timing
---------------------------------

Release 1.3 clears ``s_bin_tready`` also from the ``rst_n`` pin, at the edge
at which the core reset is sampled, because the core's registers take their
reset values at the next edge and a bin accepted there was lost. The change
was reviewed against the interface specification and the plan, failing
cases only, before its layout was finished. A testbench of the review's own
ran release 1.3's RTL in lockstep with release 1.2's for 83,361 edges with
177 core resets, and held every output, every register read and every
write to the six macros equal, with ``s_bin_tready`` differing only in the
cycle after ``rst_n`` was first sampled low (release 1.2's RTL took a bin
there 70 times). The cases worked were the reset at every position of a
symbol (before bin 0 with the port open or with ``s_bin_tvalid`` low, at
bin 0, within a symbol, at a closing bin, at bin N-1 without
``s_bin_tlast`` and in each dropped bin after it, in the closing wait, during
a sweep and during the clear), the release, both resets together and the
register reset alone at twelve offsets over a symbol, indirect accesses
started 0 to 15 ``clk`` edges from the fall of ``rst_n`` (``core_idle``
already holds the captured reset, so no access starts at the edge that the
port no longer takes), power-up with ``rst_n`` unknown in four-state
simulation and ``scripts/reset_xcheck.sh``, shift mode (the new load is on
``D`` only), and the new path's timing in run ``tenth_pass``: +235.9 ps of
setup at SS and +46.6 ps of hold at FF from the pin on the routed database
before the timing ECO, and +213.2 and +52.0 ps on the clock-tree database,
where the path from the pin to the core reset's own register holds +250.8
and +33.7 ps. No other READY of the
block falls only with a captured reset while its source can offer a
transfer. The review found the two items below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With the change taken back, the testbench's runs ``resets``,
       ``reset_timing``, ``framing``, ``collision`` and ``hold`` still
       passed: the continuous check counted a bin accepted at the edge after
       ``rst_n`` was sampled low as lost to the reset.
     - medium
     - The continuous check fails on ``s_bin_tready`` high at that edge and
       on a bin accepted while the core is in reset, and a directed part of
       ``reset_timing`` offers a bin there.
     - bench of ``rutland_jdc_13`` (``+test=reset_timing`` and every run
       with a core reset)
   * - P2
     - The interface specification (sections Clocks and resets, Resets), the
       plan and the integration notes still gave one capture register for
       each reset and the same edge for every output of the stream.
     - low
     - Each names ``s_bin_tready`` as the one output that falls at the
       sampling edge, and why.
     - reading

