Closing run
===========

Run ``closing`` is the layout of ``third_pass`` taken through the ECO stage
and the whole of ``make signoff``. Its flow through the final stage ran on a
clone of commit 825e80d whose build folder started empty. The same clone was
then brought to commit 0eee7f4, which changed no input of those stages, so
``make`` found every stage from synthesis to detailed routing unchanged. The
final stage was run again, because an ECO of an earlier commit had written
over its database, and then ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
ran the ECO, the hand-off views, the four-leg check, the sign-off run and the
project's scripts. The flow from an empty build folder at the final commit
was not run.

ECO
---

The ECO finds Vt swaps with the resizer in one session and applies them to
the routed database in another, so that no wire changes::

    eco: before
    worst slack max -17.37
    worst slack min 3.60
    eco: after setup repair
    worst slack max 10.56
    eco: 8 cells to swap to another Vt
    eco_apply: 8 cells swapped

Three earlier forms of the stage failed on this database. The resizer's own
buffering stopped at RSZ-0074, even after a global route of every net. Buffers
added by ``insert_buffer`` and a detailed route of the changed nets ran for
55 minutes and stopped at DRT-0206, since the router could not reach the
``clk`` port pin again. Vt swaps made by the resizer on the database itself
left 30 nets open, which sign-off's routing check found.

Sign-off
--------

::

    FAIL  electrical   7 of 13 items passed, 227 s
            fail slew/func/SS: 61 pins over; worst u_core.u_datapath.u_output.word_r10[25]$_DFF_P_/SE
                 0.3881 ns (at most 0.32)
            fail slew/func/FF: 67 pins over; worst ... 0.4193 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 230 s
    figures: ... cell_area_um2=6865 wire_length_um=4.54e+05 power_mw=60.559 period_ns=1
             setup_slack_ns=0.010564 hold_slack_ns=0.006951
    SIGNOFF FAIL rutland_jdc (not signed off): 28 passed; failed: electrical;
             not applicable: frozen, antenna, levels, faults, record

Every slew miss is on ``net7263``, the scan enable of 136 datapath registers,
driven by one ``BUFx24`` (``place7265``) that placement added. The flow's
repair at global route saw the net within its margin. Splitting it needs new
wires, which the ECO cannot route, so the miss stands in ``signoff/pending``
and goes back to the flow: a buffer tree for ``scan_en`` built ahead of
routing. Sign-off was run again with that pending list as committed, on the
same database (see the end of this record).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``second_pass`` after its ECO
     - ``closing``
   * - setup at SS
     - -31.5 ps (23 endpoints)
     - +10.6 ps
   * - hold, worst corner
     - +7.1 ps
     - +6.95 ps (FF)
   * - bypass update data, select (``report_loops.tcl``)
     - -6.1 ps, +30.3 ps
     - +100.4 ps, +28.0 ps
   * - macro clocks against the registers at SS
     - 2 to 8 ps after the latest
     - 0.2 to 3.1 ps before the earliest
   * - chains on ``clk``
     - 205 to 217 flops
     - 212 and 213 flops
   * - hold buffers
     - 4,967 (9.2%)
     - 4,109 (7.7%)
   * - IR drop, worse rail
     - 2.78%
     - 2.79%
   * - placed cells, cell area
     - 53,862, 6,898 um2
     - 53,167, 6,865 um2
   * - slew
     - pass
     - 388 ps at SS on ``net7263`` (open)

Hold buffers by the class of the endpoint that each serves
(``hold_buffers.tcl``): input ports' registers 1,892, functional 916, SRAM
inputs 699, scan inputs 293 and mixed 309. Against ``second_pass``, the SRAM
inputs need 588 fewer, since the macros are now clocked ahead of their
registers, and the scan inputs about as many, since the chains follow the
clock leaves.

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``handoff.sh``
     - pass; the views equal the committed ones (sign-off's rebuilt check)
   * - ``four_leg.sh``
     - pass; hops +507.0 ps setup at SS and +97.4 ps hold at FF
   * - ``scan_shift.sh``
     - pass; 24 chains, 229-bit pattern, 0 bits wrong
   * - ``reset_xcheck.sh``
     - pass; 0 unknown control outputs
   * - ``check_floorplan.tcl``
     - pass; utilization 56.6%, SLVT 12.5%, chains 212 and 213 on ``clk``
   * - ``report_loops.tcl``
     - pass; see the table above
   * - ``report_clocks.tcl``
     - fail; macro clock pins at 304.1 to 307.0 ps against registers at
       307.2 to 367.4 ps (open, ``signoff/pending``)
   * - ``hold_buffers.tcl``
     - pass
   * - ``ir_worst.sh``
     - fail; with one 50 um bump grid at its worst position over the
       stack (4 um north of the committed rows, over the southmost copy),
       VSS drops 3.58% (25.0 mV) and VDD 2.74% (open, ``signoff/pending``)

IR drop at the worst bump position
----------------------------------

Sign-off's IR check takes the bumps at 24.5, 74.5 and 124.5 um of the copy,
where each row of 16 um pads touches the M9 straps at three points. One
50 um grid over copies 155.52 um apart falls 5.52 um further north on each
copy than on the one above it. ``bump_positions.py`` placed the grid at
every 1 um offset and found the worst at 4 um over the southmost copy, with
pad rows at -4.94, 45.06, 95.06 and 145.06 um, so that the first and last
rows touch the straps at fewer points (8 a column against 9) and a cell row
lies 35.9 um from the nearest contact. ``ir_worst.sh`` ran sign-off's power
and IR checks there::

    pass drop/VDD: 2.7414 % (at most 3), 19.2 mV at u_core.weight_store[0]... (77.062, 44.064)
    fail drop/VSS: 3.5759 % (at most 3), 25 mV at u_core.weight_store[1]... (60.342, 44.064)

The worst cells lie between the weight macros at the bottom of the core,
farthest from the pad rows at 45 um and at the copy's south edge. The miss
stands in ``signoff/pending`` under ``ir_worst``, and the integration notes
ask the chip to place each copy's bump rows as sign-off assumes them.

With the pending list as committed
----------------------------------

``signoff run signoff/rutland_jdc.toml -j 6`` on the same database, with the
pending list and ``runs/signoff.csv`` of commit 2d84816::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN rutland_jdc (not signed off): 29 passed; open: electrical;
             not applicable: frozen, antenna, levels, faults

``signoff run signoff/rutland_jdc.toml --release -j 8`` on the same database
at commit c9864f5 applies the release bars, under which an open item fails::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL rutland_jdc (not signed off): 29 passed; failed: electrical;
             not applicable: frozen, antenna, levels, faults
