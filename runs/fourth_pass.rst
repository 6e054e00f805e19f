Fourth full pass
================

Run ``fourth_pass`` was ``make final NUM_CORES=8`` on a clean clone of commit
056805a, followed by ``make handoff`` at commit fdc7b02 in the same clone. It
differs from ``third_pass`` only in the macro clocks, which each went through
two buffers from the level above their leaf, so that they would arrive inside
the range of the register arrivals. The tree builder's result was the same as
in ``third_pass``. It was stopped after the ECO stage, and its database is not
used.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - clock tree
     - 359 s
     - 1,941 hold endpoints before repair (1,829 in ``third_pass``)
   * - global route
     - 1,075 s
     - setup -30.0 ps after repair (+5.77 in ``third_pass``), 0 overflow
   * - detailed route
     - 5,483 s
     - 0 violations
   * - final, before the ECO (ECO's view)
     -
     - setup -40.5 ps, hold -44.1 ps

The misses come from one branch of the sequencer's gated clock. The net from
``clkbuf_2_1_0_u_core.u_sequencer.gated_clk``, 45 um west of its 13 leaf
buffers, was routed with 61.7 fF at global route, against 35.1 fF in the
final layout of ``third_pass``, and its leaves saw a slew of 500 ps. At FF the
leaf ``clkbuf_leaf_29`` then arrives 176.8 ps after its input, so the scan
inputs of the sweep registers behind it miss hold::

    u_core.u_sequencer.weight_word[48]$_DFFE_PP_/SI  331.6  287.2  -44.4 (VIOLATED)
    u_core.u_sequencer.shifted_word[7]$_DFFE_PP_/SI  331.9  289.5  -42.4 (VIOLATED)

The tree is the same as in ``third_pass``, so the longer route follows from
the routing of the six extra clock nets, but the exact cause was not traced.
A hold miss of 44 ps needs buffers, which the ECO stage cannot add to a routed
database (see ``third_pass``). The macro clocks therefore went back to one
buffer, whose layout is the one signed off, and their arrival 0.2 to 3 ps
before the earliest register stays an open item of ``report_clocks.tcl``.
