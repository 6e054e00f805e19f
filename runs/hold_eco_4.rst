Run hold_eco_4
==============

Release 1.2's layout: ``make eco1 NUM_CORES=8`` at commit 49ac4d2 in the
clone of run ``eighth_pass``, whose release 1.1 stages reported their inputs
unchanged. The patched RTL, whose ``snap_hold`` and ``sweep_hold`` now take
the core reset, was synthesized again, and the ECO stage took 4,031 s.

What it changed
---------------

``eco_hold.tcl`` rewired 72 spares in 12 clusters (integration notes,
section Release 1.2) and made 72 nets, and 127 nets had their pins changed.
Each ``HOLD`` flop takes the nearest buffered copy of the register reset and
makes its own copy of the ``CTRL`` write enable from a spare buffer's, and
the snapshots and the sweep copies take the core reset. In the placement
estimate the snapshots held +28.4, +33.7 and +34.1 ps from ``HOLD`` after
three, four and two delay cells, and the worst setup through the spares was
+76.4 ps. Detailed routing took 54 minutes (beside a sign-off run and CI)
and seven passes on the first try, with a peak of 24.6 GB:

.. code-block:: text

   Number of violations: 695, 99, 95, 7, 5, 5, 0
   eco_hold: 127 nets routed again, 0 violations

The ECO's own timing view
-------------------------

.. code-block:: text

   eco_timing: func SS worst setup 9.94 ps, worst hold 18.66 ps
   eco_timing: func FF worst setup 269.13 ps, worst hold 6.32 ps
   eco_timing: shift SS worst setup 5450.25 ps, worst hold 17.83 ps
   eco_timing: shift FF worst setup 5693.86 ps, worst hold 2.58 ps

Through the spares, the worst setup at SS is +38.7 ps (the bypass term of
sub-band 2) and the worst hold at FF +36.7 ps (``HOLD`` to
``snap_hold[2]``). The block's worst setup is on the bypass select from
``r1_group``, and the +2.58 ps of hold in shift mode on the ``axil_rst_n``
port path, neither of which the change touches (run ``hold_eco_3``).

Sign-off
--------

``make signoff-rutland_jdc_eco1 NUM_CORES=12 SIGNOFF_ARGS=--record`` at
commit 4d00514 in the same clone, with the views of this run committed:

.. code-block:: text

   SIGNOFF FAIL rutland_jdc_eco1 (not signed off): 29 passed; failed: electrical
   fail slew/func/SS: 4 pins over; worst spare_12_ao22_1/B1 0.326 ns (at most 0.32), spare_34_ao22_1/B1 0.3258 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``hold_eco_4``
   * - setup at SS
     - +10.26 ps
     - +9.94 ps
   * - hold at FF, every path
     - +6.90 ps
     - +6.32 ps
   * - power on the workload at TT
     - 45.141 mW
     - 45.137 mW
   * - IR drop at the committed bumps
     - 1.27%
     - 1.28%
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 215
   * - clock skew, port skew, clock slew
     - 72.9 ps, 33.7 ps, 43.6 ps
     - 73.9 ps, 33.4 ps, 44.0 ps

The equivalence check against the resynthesized patched RTL and the RTL
check both pass, the bench passes on both netlists (24 of 24), and the
frozen layout, DRC, LVS, IR, power, the goals (no cell added, removed,
moved or resized, 46.0 mW) and every timing item pass. The one failure is
the net from the spare inverter of ``start`` to the ``B1`` pins of the
three ``sweep_hold`` AO22s in clusters 12, 34 and 25, 25 to 40 um apart:
326.0 ps of slew at SS on four pins against 320 ps. The fix is the one made
for the ``CTRL`` write enable after run ``hold_eco_3``, a spare buffer next
to ``start`` and an inverter in each multiplexer's cluster, and it needs
another ECO route of about an hour. The item stands in ``signoff/pending``.

The recorded figures are in commit 97c010a. ``signoff run
signoff/rutland_jdc_eco1.toml --release -j 8`` on the same database at that
commit gave ``SIGNOFF FAIL rutland_jdc_eco1: 30 passed; failed:
electrical``, the record check passing all 17 figures, and every other step
of ``make signoff-rutland_jdc_eco1`` passed.
