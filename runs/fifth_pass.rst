Fifth pass
==========

Run ``fifth_pass`` takes the three open items of run ``closing`` back to
their causes in the flow and builds the block again from an empty build
folder. Its flow ran on a clone of commit 6e47e90 with 8 threads. Synthesis
had run in the same folder at commit f226734, whose synthesis inputs are the
same, before that run was stopped in global placement for a grid fault (see
below). The clone was then brought to commit 1c6b0c9, which adds the views
that the run wrote, and to 4bef3a3, which empties ``signoff/pending``.
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` found every stage from
synthesis to the ECO unchanged and ran the hand-off views, the four-leg
check, the sign-off run and the project's scripts.

Changes
-------

Scan enable
   Net ``net7263`` of run ``closing`` carried 136 enable pins on one
   ``BUFx24`` that the resizer had sized at placement from estimated wires.
   The routed net had 127 ps of wire delay and 388 ps of slew at its far
   pins at SS, while nets of the same tree with at most 36 pins stayed under
   200 ps. ``flow/lib/scan_enable.tcl`` now runs after the resizer and
   splits each net of the ``scan_en`` tree with more than 32 enable pins into
   groups of at most 32 by location, each behind a ``BUFx4``::

       scan_enable: 176 nets in the tree, 63 split, 142 buffers added

   ``check_floorplan.tcl`` holds every net of the tree to 32 enable pins. It
   failed on the placement of run ``closing`` and passes on this one.

Macro clock point
   The macros' own clock buffers are ``BUFx4`` instead of the leaf's
   ``BUFx8``. Timed on the wires of run ``closing``, that moved the macros'
   clock from 0.2 to 3.1 ps before the earliest register to 14 ps after it
   at SS.

Power grid
   The M8 straps are at 10.8 um instead of 21.6 um, 13 pairs, and M7 and M9
   are unchanged. In a model of the closing database with the grid's own
   vias, most of the drop at the worst bump position lay in carrying current
   along M9, and the denser M8 ties M7 to M9 every 10.8 um. A first form of
   the change (commit f226734) also doubled M9 and gave no strap count, so
   pdngen added a fourteenth VSS strap on M8 above the core and stretched
   the VSS M7 straps to reach it, which would have stopped
   ``bump_positions.py``. That run was stopped in global placement.

Flow
----

Stage times on 8 threads: synthesis 264 s, floorplan 146 s, global
placement 488 s, placement 264 s, clock tree 383 s, global route 830 s,
detailed route 6,176 s, final 377 s and ECO 466 s, 2 hours 37 minutes in
all. Global route ended with no overflow and +4.58 ps of setup at its
estimate, detailed route with 0 violations. The ECO swapped the Vt of two
cells::

    eco: before
    worst slack max -3.92
    worst slack min 7.03
    eco: after setup repair
    worst slack max 10.75
    eco_apply: 2 cells swapped

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 230 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 688 s
    PASS  ir           2 of 2 items passed, 906 s
    PASS  drc          3 of 3 items passed, 1301 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rutland_jdc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst slew is now 303.2 ps at SS on a functional pin (``_56846_/B``),
and the worst enable pin of the ``scan_en`` tree sees 193.1 ps, on a net of
26 pins that the split left as it was. The worst setup path is still the
sweep's write data into a weight macro (+10.75 ps). The worst hold path,
+5.86 ps at FF, runs from the ``axil_rst_n`` port into its capture register.
The worst path between registers holds +7.5 ps at FF.

Port skew passes sign-off's 50 ps at every corner, but the last flop of chain
1 (``u_core.u_sequencer.shifted_word[91]``, which drives ``scan_out[1]``)
arrives 30.0 ps after the mean at TT and 32.3 ps at FF, over the 30 ps that
the plan sets for port registers. The registers of the functional ports lie
within 16.1 ps of the mean at every corner. Read from the sign-off run's
clock sinks and port paths (``timing/func/*/sta.tsv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``closing``
     - ``fifth_pass``
   * - verdict
     - SIGNOFF FAIL, electrical
     - SIGNOFF PASS
   * - setup at SS
     - +10.6 ps
     - +10.75 ps
   * - hold at FF, worst path
     - +6.95 ps (port ``axil_rst_n``)
     - +5.86 ps (port ``axil_rst_n``)
   * - hold at FF between registers
     - +7.7 ps
     - +7.5 ps
   * - slew, worst pin at SS
     - 388.1 ps (``scan_en`` tree)
     - 303.2 ps (functional)
   * - bypass update data, select (``report_loops.tcl``)
     - +100.4 ps, +28.0 ps
     - +70.0 ps, +61.8 ps
   * - sweep write data (``report_loops.tcl``)
     - +11.4 ps
     - +10.8 ps
   * - port registers against the mean, worst corner
     - 28.8 ps (SS)
     - 32.3 ps (FF, ``scan_out[1]``); functional ports 16.1 ps
   * - macro clocks at SS
     - 304.1 to 307.0 ps, registers from 307.2 ps
     - 319.5 to 321.9 ps, registers from 305.9 ps
   * - macro clocks at FF
     - 184.1 to 186.5 ps, registers from 180.2 ps
     - 189.9 to 193.0 ps, registers from 179.2 ps
   * - IR drop, committed bump rows
     - 2.79% VSS, 2.10% VDD
     - 1.66% VSS, 1.51% VDD
   * - IR drop, worst bump position over the stack
     - 3.58% VSS, 2.74% VDD
     - 1.97% VSS, 2.03% VDD
   * - hold buffers
     - 4,109 (7.7%)
     - 4,238 (7.9%)
   * - placed cells, cell area
     - 53,167, 6,865 um2
     - 53,392, 6,878 um2
   * - power at TT
     - 60.6 mW
     - 60.6 mW

Hold buffers by the class of the endpoint that each serves
(``hold_buffers.tcl``): input ports' registers 1,938, functional 813, SRAM
inputs 863, scan inputs 291 and mixed 333. The SRAM inputs need 164 more
than in run ``closing``, since the macros are now clocked about 15 ps later.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``handoff.sh``
     - pass; the views equal the committed ones (sign-off's rebuilt check)
   * - ``four_leg.sh``
     - pass; hops +522.8 ps setup at SS and +91.1 ps hold at FF; M8 pitch
       10.8 um inside a copy and 25.92 um across the channel
   * - ``scan_shift.sh``
     - pass; 24 chains, 229-bit pattern, 0 bits wrong
   * - ``reset_xcheck.sh``
     - pass; 0 unknown control outputs
   * - ``check_floorplan.tcl``
     - pass; utilization 56.7%, SLVT 12.4%, chains 212 and 213 on ``clk``,
       320 ``scan_en`` nets with at most 32 enable pins
   * - ``report_loops.tcl``
     - pass; see the table above
   * - ``report_clocks.tcl``
     - pass; see the table above
   * - ``hold_buffers.tcl``
     - pass
   * - ``ir_worst.sh``
     - pass; the worst position is again 4 um north of the committed rows
       over the southmost copy, and VSS drops 1.97% (13.8 mV), VDD 2.03%
       (14.2 mV)

Release bars
------------

``signoff run signoff/rutland_jdc.toml --release -j 8`` ran on the same
database in the clone at commit 7fafebe, whose ``runs/signoff.csv`` is the
one that the recording run wrote. Sign-off refuses ``--record`` and
``--release`` in one run, so the two are separate::

    PASS  mutants      2 of 2 items passed, 1230 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rutland_jdc: 30 passed; not applicable: frozen, antenna, levels, faults

This database is release 1.0. The two misses of the plan's own figures
(port skew of the chain 1 end, hold on the ``axil_rst_n`` port path) were
then entered in ``signoff/pending`` as project rows, and the release run
was repeated at commit ca81726 with the same result, ``SIGNOFF PASS
rutland_jdc: 30 passed``.

What was not run
----------------

The flow did not run from an empty build folder at the final commit. Every
commit after 6e47e90 changes views, the pending list, the record, documents
or the ``signoff`` target of the Makefile, none of them an input of a flow
stage. Flat timing of the four copies was not run; the four-leg check times
only the sample-bus hops between copies from the Liberty views.
