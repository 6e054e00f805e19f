Gating trial
============

Run ``gating_trial`` tried the store clock gates and the port-register
clocks of release 1.1 as far as global routing before the full run, on a
copy of the working tree whose RTL is that of commit 92eaf52 and whose flow
had no spare cells yet. Synthesis, floorplan and placement ran from an empty
build folder on 8 threads, in 237, 122, 378 and 299 s.

Clock tree
----------

The first clock tree built the store gates as the RTL writes them,
``ICGx1``. It was stopped during its timing repair, once a review of the
change had found that an ``ICGx1`` into the macro's 25 fF clock pin takes
143 ps at SS with a 294 ps slew (design review, item G1). The tree was built
again with the gates swapped to ``ICGx3`` before the tree (``clock.tcl``),
in 425 s.

Timed from the placement's estimated wires, as after the tree of release 1.0
(run ``fifth_pass``, same script and settings):

.. list-table::
   :header-rows: 1

   * - After the tree, at SS
     - Release 1.0
     - Gating trial
   * - ``clk`` registers, earliest, mean and latest
     - 329.0, 354.0, 383.3 ps
     - 295.7, 357.9, 402.5 ps
   * - store macro clock pins
     - 339.4 to 347.0 ps
     - 344.3 to 351.2 ps
   * - worst setup and hold after repair
     - +10.7 and +8.4 ps
     - +18.3 and +8.8 ps
   * - hold buffers
     - 4,058
     - 3,817

The macros keep their place 7 to 14 ps ahead of the mean. The register range
is wider at both ends. The earliest register (``clear_address[6]`` of the
sequencer, 62 ps ahead of the mean) hangs on a level of the sequencer's gated
tree that the builder left driving registers directly, and the latest are
sample-bus registers of stage two, whose leaf buffer sits at the end of a
long branch (68.6 ps from the branch to the register pins). Neither comes
from the store gates.

Hold buffers by class after the tree (``scripts/hold_buffers.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Gating trial
   * - input ports
     - 1,884
     - 1,770
   * - SRAM inputs
     - 827
     - 846
   * - functional
     - 776
     - 640
   * - scan
     - 269
     - 273
   * - mixed
     - 302
     - 288

``port_clocks.tcl`` gave 6 of the 48 leaves of input registers a buffer of
their own, moving 37 registers 8 to 14 ps earlier, to 12 to 16 ps ahead of
the mean. The other leaves came out later with a buffer of their own, since
the level above the parent lies far from them, and were put back. An earlier
form of the script, tried on the tree of release 1.0, hung the input
registers straight on their parent nets instead. That loaded the parents
with up to a hundred pins, and the north band of ``dac_in`` registers came
out 30 to 45 ps after the mean, so that form was dropped.

Global route
------------

Global routing ended with no overflow in 974 s. Its repair left +3.8 ps of
setup, on the ``scan_en`` input to the register file's clock gate, which the
flow times at the functional clock and sign-off only in shift mode, and
added 144 hold buffers.

Routed trial and its sign-off
-----------------------------

The trial went on through detailed route (6,991 s on 6 threads beside the
full run), final (397 s) and the ECO of commit 92eaf52 (494 s), and was
then signed off with ``signoff run`` on its own output folder, without
hand-off views::

    SIGNOFF FAIL rutland_jdc (not signed off): 27 passed; failed: clocks, rebuilt, record
    fail slew/func/TT: 81.665 ps (at most 60), u_core.u_sequencer.clear_address[6]$_SDFFE_PP0P_/CLK; 1 of 4933 pins over

``rebuilt`` and ``record`` failed because the trial wrote no views and the
record held release 1.0's figures. The clock slew miss is the register that
the tree builder left on a branch net of the sequencer's gated tree; the
full run had the same register there, which led to ``eco_route.tcl``. The
trial's power was 44.96 mW (macros 1.66 mW from the view), setup +12.4 ps
at SS and hold +1.69 ps at FF. Its ECO found no cell to slow on a scan
input fed straight from a flop with less than 40 ps of setup, which led to
the lower 20 ps bound and to reading the parasitics again after each round
of swaps.
