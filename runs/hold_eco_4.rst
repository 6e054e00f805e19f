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
