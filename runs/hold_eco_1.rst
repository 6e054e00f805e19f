Run hold_eco_1
==============

The first routed form of the ``HOLD`` change, ``flow/rutland_jdc/eco_hold.tcl``
as in commit 96d0c87 with the gates of the bypass path and the weight
stores' write gates taken from the spares before the registers (the order
of commit 6ea5bdc), on a copy of release 1.1's final database from run
``eighth_pass``, 8 threads. It was judged on its own timing view
(``scripts/eco_timing.sh``, one session a mode and corner, parasitics
extracted from the routed database with the kit's rules) and not signed
off.

What it changed
---------------

58 spares were rewired: 9 flops, 16 inverters, 10 NAND2, 8 NOR2, 3 AOI21
and 12 AO22, with 58 new nets and 108 nets whose pins changed. Detailed
routing took 56 minutes and seven passes, from 545 violations after the
first to none.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 545.
   [INFO DRT-0199]   Number of violations = 102.
   [INFO DRT-0199]   Number of violations = 90.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   eco_hold: 108 nets routed again, 0 violations

Sign-off's ``frozen``, ``equiv`` and ``structure`` checks on the routed
database passed: no cell added, removed, moved or resized, 202 nets rerouted
(the router also moved neighbours of the touched nets), and the clock tree
changed only where the three ``HOLD`` flops moved to the register file's
tree.

Timing
------

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Cause
   * - ``first_accept`` to the three ``snap_hold`` flops, setup at SS
     - -46.3 to -53.8 ps
     - one ``INVx1`` made ``~first_accept`` for three AO22 multiplexers
       about 25 um apart and took 174 ps
   * - weight store 0 write to ``we_in``, setup at SS
     - -1.7 ps (release 1.1: +138.9 ps)
     - an inverter and an AOI21 in a cluster 27 um from the write's driver
   * - ``HOLD`` to ``snap_hold``, hold at FF
     - -38.3, -20.1 and -3.0 ps
     - the register file's leaves arrive 100 to 130 ps before the core's,
       with 28 ps of hold uncertainty between the clocks

Fix
---

Each snapshot flop now stands in a cluster next to the driver of
``first_accept``, which meets only a NAND2 and an OAI21 in that cluster
(next = (first_accept | snap) & (~first_accept | hold), stored inverted).
The write kill is one AO22 between the write's driver and its buffer, with
the kill term from registers. Spare buffers, XOR2s and AO22s wired as
buffers delay ``HOLD`` in front of each snapshot until the placement
estimate holds 20 ps at FF. In that estimate the new form's worst setup
through the spares is +65.2 ps and the snapshots hold +28.1 to +41.1 ps
(``ECO_LOGIC_ONLY=1`` run of commit 6ea5bdc), and the change alone, before
routing, passes sign-off's equivalence check.
