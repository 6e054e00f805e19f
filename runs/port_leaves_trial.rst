Port leaves trial
=================

Trial ``port_leaves_trial`` reran the clock tree stage on the placement of
run ``sixth_pass`` (clone of commit 6d5c995, its placement unchanged) with
the clock scripts of later commits, 6 threads, to bring the port registers'
leaves within the plan's 30 ps of the ``clk`` mean (review finding R1) and
the input registers' leaves to or ahead of it (R5). Every figure below is
from the log of ``flow/lib/port_clocks.tcl`` in the clock tree stage, read
at the slow corner with placement parasitics and the clock wires on M5, the
same estimate that the script uses; none is from extracted parasitics.

Starting point
--------------

With the scripts of commit b918a5b (the same clock tree as run
``eighth_pass``), the mean was 353.8 ps and the tree put input-register
leaves up to 40.6 ps after it. The earlier rule gave a leaf of mostly input
registers a ``BUFx4`` of its own from the net above its parent, tried every
such leaf at once and put back those that did not gain 5 ps. Up to 15 such
buffers then hung on one net high in the tree, with long wires, and most
leaves came out later: 43 of 51 were put back, and only 8 leaves (56
registers) stayed moved. The last flop of chain 0 (``stage_two[254]``,
which also drives ``dac_out``) stayed 34.1 ps after the mean, no leaf within
20 um being nearer. The tree's repair then added 3,747 hold buffers.

Versions tried
--------------

Each version ran the clock tree stage once from the same placement.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Version
     - Latest port leaf
     - What it showed
   * - groups, all at once, buffer among the leaves
     - 43.4 ps
     - Counted only 176 input registers: leaves that also carried the tree
       builder's dummy loads were taken for branch nets. Each group's
       choice, measured with all the others in place, did not hold once
       mixed.
   * - groups one at a time, buffer among the leaves
     - 35.0 ps
     - With dummy loads ignored, 448 input and 261 output registers on 89
       leaves, 7 groups of late leaves. A group buffer at its leaves loaded
       the net above with a long wire, which made other port leaves of the
       same branch up to 25 ps later; the sample bus's south leaves stayed
       at 34 ps.
   * - groups one at a time, buffer beside the source's buffer
     - 35.2 ps
     - No other leaf harmed, but the south group's first source left it at
       26 ps (over the 15 ps asked of it) and the second put another of its
       leaves 31 ps ahead of the mean, so it stayed.
   * - as above, the first source kept where the second fails (commit
       b53cac8)
     - 27.5 ps
     - Six of seven groups moved: 4 south leaves from 34.3 to at most
       26.0 ps, 14 west input leaves from 23.9 to -5.0 ps (two levels up),
       the other four groups to within 8 ps of the mean. Chain 0's end lies
       at 27.3 ps. 27 leaves of input registers remain after the mean, most
       within 15 ps. The repair after the tree added 3,622 hold buffers
       (125 fewer).

The last version adds about five minutes to the clock tree stage (one
parasitic estimate and timing update per group and source). Its global
route was stopped unread, since run ``ninth_pass`` built the whole block
from an empty folder with it. There the group buffers' long clock wires,
routed, came out slower than the estimate on M5: after the ECO's hold pass
159 endpoints stayed under the 8 ps target, most of them ``dac_in``
registers of the sample bus with no cell left to slow, worst -9.7 ps at FF
in the ECO's view (run ``eighth_pass``, with the earlier rule: 2 endpoints,
worst +0.3 ps). The grouped form was taken back, and ``port_clocks.tcl`` is
again the one of commit b918a5b.
