Rutland-JDC integration notes
=============================

The chip places four copies of ``rutland_jdc``, one for each RF leg, as the
same hard macro without changes. The copies are stacked north to south so that
the 256-bit sample bus passes from the ``dac_out`` pins of one copy straight
into the ``dac_in`` pins of the next. Each ``dac_out[i]`` pin lies at the x of
``dac_in[i]``, so abutted or stacked copies connect with vertical wires only.

Clocks
------

``clk`` and ``axil_clk`` are divided from one source by the chip, and
``axil_clk`` must rise on every second rising edge of ``clk``. The block has no
synchronizers between the two, because its paths between them are timed as
one synchronous family. The block's constraints allow 20 ps of skew between
the two clock ports, added to the uncertainty of every path between them.
The chip's timing must hold the skew between the ``clk`` and ``axil_clk`` pins
of each copy within 20 ps at every corner, because top-level timing with the
block's Liberty model does not see the block's internal paths between the
clocks.

Resets
------

``rst_n`` and ``axil_rst_n`` are synchronous to their clocks, and each is
captured by one port register inside the block. Their minimum lengths, and
what each reset does alone, are given in the interface specification, section
Resets. Both clocks must run while a reset is asserted, because the scan flops
have no reset pin.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Delay outside the block, from the mean clock arrival
   * - bin input ``s_bin_*`` (the FFT block abuts)
     - 400 ps
   * - result output ``m_out_*`` (the demapper is across a channel)
     - 450 ps
   * - sample bus ``dac_in`` and ``dac_out``
     - 500 ps each
   * - AXI4-Lite ``s_axil_*`` and ``axil_rst_n`` on ``axil_clk``
     - 1000 ps each way
   * - ``rst_n``
     - 500 ps
   * - scan ports in shift mode (100 MHz)
     - 4000 ps each way

Scan
----

The block has 24 scan chains. Chains 0 to 21 shift on ``clk`` and chains 22 and
23 on ``axil_clk``, each with at most 400 flops (205 to 217 on ``clk`` and 131
and 132 on ``axil_clk`` in the current layout). ``scan_in`` pins are on the west
edge and ``scan_out`` pins on the east. ``scan_en`` is also the test enable of
every clock gate, and must be held low in functional mode. The scan flops of
the library have only an inverting output, so each flop inverts the data that
it passes on along its chain.

Power
-----

VDD and VSS are the M8 and M9 straps of the block. The chip's bumps feed them
at a 50 um pitch, and the block's static IR drop is analysed with sources at
that pitch on its M9 straps. Each bump is taken as a 16 um pad on the nearest
strap of its net, touching it at three points 7 um apart, so the chip's pads
must be at least that large and sit on those straps. The 3% limit on each rail is the whole budget
from bump to cell, so the chip's own drop to the bumps must be counted apart.
