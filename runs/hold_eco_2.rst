Run hold_eco_2
==============

The second form of the ``HOLD`` change, ``make eco1 NUM_CORES=8`` at commit
6ea5bdc in the clone of run ``eighth_pass``, whose release 1.1 stages
reported their inputs unchanged. It was judged on its own timing view
(``scripts/eco_timing.sh``) and not signed off.

What it changed
---------------

72 spares in 12 clusters, 121 nets whose pins changed, and the same
allocation as the unrouted run of the same commit. The snapshot registers
stood next to ``first_accept`` with the OAI21 form, the store write kill was
one AO22, and 13 spare buffers and XOR2s delayed ``HOLD`` for the
snapshots' hold. Detailed routing took seven passes (539 violations after
the first, none after the last); the ECO stage took 3,979 s.

Timing
------

Every path through the spares met setup at SS with at least +43.3 ps (the
bypass term of sub-band 2) and hold at FF with at least +37.1 ps (the
snapshots, whose paths from ``HOLD`` now carry the delay cells). The block
as a whole did not:

.. code-block:: text

   eco_timing: func SS worst setup -9.82 ps, worst hold 18.34 ps
   eco_timing: func FF worst setup 269.10 ps, worst hold 6.34 ps
   eco_timing: shift SS worst setup 5381.52 ps, worst hold 17.83 ps
   eco_timing: shift FF worst setup 5660.82 ps, worst hold 2.58 ps

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.1
     - ``hold_eco_2``
   * - ``first_accept`` (``_56351_/Y``): loads, capacitance, slew, delay
     - 15, 13.1 fF, 77.5 ps, 79.6 ps
     - 21, 31.2 fF, 178.6 ps, 120.8 ps
   * - ``s_bin_tvalid`` to ``last_channel[0]``, setup at SS
     - +69.8 ps
     - -9.8 ps

The six new loads of the snapshots sat directly on ``first_accept``, in
clusters up to 30 um from its driver, and the slower edge also slowed the
next gate of the stream's own first-bin registers. The hold figures of
+2.58 ps (``axil_rst_n`` into its synchronizer in shift mode) and +6.34 ps
are on port paths that the change does not touch; this view reads them
with the final report's extraction, and release 1.1's sign-off read +6.90 ps
on every path.

Fix
---

A spare buffer next to the driver carries ``first_accept`` to the
snapshots, so that its own net gains one pin (commit 3df81a6). That costs
the snapshots about one buffer of the +122 to +131 ps that they had.
