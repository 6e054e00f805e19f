Run hold_eco_3
==============

Release 1.2's layout: ``make eco1 NUM_CORES=8`` at commit 3df81a6 in the
clone of run ``eighth_pass``, whose release 1.1 stages, from synthesis to the
timing ECO, reported their inputs unchanged. The patched RTL's synthesis
also reported its inputs unchanged from run ``hold_eco_2``, and the ECO stage
took 3,815 s.

What it changed
---------------

``eco_hold.tcl`` rewired 73 spares in 12 clusters (integration notes,
section Release 1.2) and made 73 nets, and 122 nets had their pins
changed. Detailed routing took 47 minutes and four passes, on the first try
(no DRT-1231), with a peak of 23.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 548.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 0.
   eco_hold: 122 nets routed again, 0 violations

In the placement estimate of the same session the snapshots held +41.1,
+36.4 and +28.1 ps from ``HOLD`` after five, four and four delay cells, and
the worst setup through the spares was +65.2 ps.

The ECO's own timing view
-------------------------

``scripts/eco_timing.sh`` on the final database and the final report's
parasitics, one session a mode and corner:

.. code-block:: text

   eco_timing: func SS worst setup 9.63 ps, worst hold 18.33 ps
   eco_timing: func FF worst setup 269.14 ps, worst hold 6.84 ps
   eco_timing: shift SS worst setup 5449.91 ps, worst hold 17.75 ps
   eco_timing: shift FF worst setup 5693.52 ps, worst hold 2.54 ps

.. list-table::
   :header-rows: 1

   * - Path
     - ``hold_eco_2``
     - ``hold_eco_3``
   * - ``s_bin_tvalid`` to ``last_channel[0]``, setup at SS (+69.8 ps in
       release 1.1)
     - -9.8 ps
     - above the block's worst, +9.63 ps
   * - worst setup through a spare at SS (bypass term of sub-band 2)
     - +43.3 ps
     - +35.3 ps
   * - worst hold through a spare at FF (``HOLD`` to ``snap_hold[1]``)
     - +37.1 ps
     - +36.7 ps

The worst setup of the block, +9.6 ps, is on the bypass select from
``r1_group`` through the address compare into the next-group register, whose
cells the change does not touch. The +2.54 ps
of hold in shift mode is ``axil_rst_n`` into its synchronizer, a port path
that the change does not touch either; this view reads it with the final
report's extraction, where sign-off reads its own.

Sign-off
--------

``make signoff-rutland_jdc_eco1 NUM_CORES=8 SIGNOFF_ARGS=--record`` at
commit e0253bd in the same clone (release 1.1's half, ``make
signoff-rutland_jdc NUM_CORES=6 SIGNOFF_ARGS=--record`` at commit 3df81a6,
had given ``SIGNOFF PASS rutland_jdc: 29 passed`` with every project step
passing and its recorded figures unchanged):

.. code-block:: text

   SIGNOFF FAIL rutland_jdc_eco1 (not signed off): 28 passed; failed: rtl, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``hold_eco_3``
   * - setup at SS
     - +10.26 ps
     - +9.63 ps
   * - hold at FF, every path
     - +6.90 ps
     - +6.84 ps
   * - power on the workload at TT
     - 45.141 mW
     - 45.139 mW
   * - IR drop at the committed bumps
     - 1.27%
     - 1.28%
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 218
   * - clock skew, port skew
     - 72.9 ps, 33.7 ps
     - 73.5 ps, 33.8 ps

Equivalence with the resynthesized patched RTL, the gate-level bench on
both netlists (24 of 24), the frozen layout, DRC, LVS, IR, power and every
timing item passed. Two checks failed:

* ``rtl``: the RTL check found no partner for the six spare flops of
  ``snap_hold`` and ``sweep_hold``, which keep their spare names, so 130
  registers and three ``we_in`` pins that read them differed. The
  equivalence check pairs them through their output nets, which bear the
  resynthesized netlist's register names, but the RTL check pairs by the
  RTL's own names or, for registers that a reset sets, by behaviour from
  reset; the ``HOLD`` flops, which have a reset, paired so.
* ``electrical``: 13 pins over the 320 ps slew limit at SS, worst 340.7 ps,
  all on two nets: the register reset's synchronizer output, which now
  reached the three ``HOLD`` flops from the west edge, and the ``CTRL``
  write enable, whose NAND2x1 now also drove three AO22 and an inverter
  25 to 40 um away.

Fix (commit 49ac4d2): ``snap_hold`` and ``sweep_hold`` take the core reset
in the RTL patch and in the layout (an AOI21 in the snapshot's enable term
and a NAND2 in place of the sweep copy's inverter), and each ``HOLD`` flop
takes the nearest buffered copy of the register reset and a spare buffer's
copy of the write enable, inverted in its own cluster.
