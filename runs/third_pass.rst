Third full pass
===============

Run ``third_pass`` was ``make signoff NUM_CORES=8`` on a clean clone of
commit 825e80d, whose build folder started empty. It is the first layout of
the sweep with the shift in CAPTURE, the macro clocks hung one level above
their leaf and the chains cut to equal length. It stopped in the ECO stage,
so the whole sign-off run and the scripts after it did not run. The final
database before the ECO was judged by ``signoff run --only
corners,parasitics,slack`` (run ``slack_pre``), by ``scripts/routed_reports.sh``
and by the ECO of the next commit on a copy of it. An earlier attempt at the
same flow inputs was cut off in detailed routing with the same figures up to
global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis to detailed placement
     - 1,077 s
     -
   * - clock tree
     - 348 s
     - chains of 213 and 212 flops on ``clk`` and of 132 and 131 on
       ``axil_clk``; the hook's repair left -20.3 ps of setup at a clock
       gate's SE (1) and -19.9 ps of hold at a scan input (RSZ-0064)
   * - global route
     - 993 s
     - 0 overflow, 23.4% of the resources used, setup +5.77 ps, TNS 0, hold
       met with 185 more buffers
   * - detailed route
     - 6,142 s
     - 8 passes (19,908; 3,181; 2,623; 65; 10; 6; 6; 0 violations)
   * - final
     - 309 s
     -

(1) ``scan_en`` to the clock gates' test enables, which the flow times at
1 ns because it leaves ``scan_en`` free.

Results before the ECO
----------------------

The shift in CAPTURE cleared the update data. Sign-off's slack check on the
final database found six setup misses at SS, all on the bypass select::

    fail setup/func/SS: -0.017373 ns (at least 0),
      u_core.u_weight_regs.read_pending$_SDFF_PP0_/QN to
      u_core.u_weight_regs.next_word[110]$_SDFF_PP0_/D;
      6 of 10712 endpoints miss, by 0.04031 ns in all
    hold/func/FF pass 0.006951 ns (at least 0), axil_rst_n to axil_reset$_DFF_P_/D

The worst path runs from the sequencer's ``due`` and the weight registers'
``read_pending`` through 16 cells. Its last two stages are the cause. An
``AND2x4`` drives 42.4 fF (87.6 ps), and an ``OAI21x1`` drives the 19.3 fF
wire to ``next_word[110]`` with a slew of 306 ps (137.2 ps), since that
register stands far from the mux that feeds it.

.. list-table::
   :header-rows: 1

   * - Path at SS (``report_loops.tcl``, flow parasitics)
     - ``second_pass``
     - ``third_pass``
   * - bypass update data
     - -6.1 ps
     - +85.4 ps
   * - bypass update select
     - +30.3 ps
     - -5.1 ps
   * - sweep write data into the weight macros
     - -31.5 ps (sign-off)
     - -2.8 ps (met at sign-off)
   * - sweep capture from the gradient macros
     -
     - +190.1 ps
   * - accumulators
     - +209.5 ps or more
     - +240.3 ps or more

``report_clocks.tcl`` failed. The macro clocks arrived at 304.1 to 307.0 ps at
SS, just ahead of the registers' 307.2 to 367.4 ps, where the plan had them
inside that range. One buffer from the level above the leaf was one buffer
too early.

The ECO stage stopped at its first setup move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place5825/Y' and net 'net5823' at grid (104595, 70395): found route to
    1 pins, expected 48

The global route of every net that the ECO ran first did not give the
resizer the routes it needs to rebuffer on a routed database.

Fixes
-----

* Each macro clock was given two buffers of its own from the level above its
  leaf. That layout missed hold by 44 ps (run ``fourth_pass``), so the macro
  clocks went back to one buffer, and their arrival stays open.
* The ECO first left buffering to ``insert_buffer``: on each path within
  10 ps of failing, a gate other than a buffer whose own delay exceeds 70 ps
  got a ``BUFx4`` beside it. On a copy of this database it added 7 such
  buffers and reported +10.6 ps, but its detailed route of the 52 changed
  nets stopped after 55 minutes at DRT-0206 on the ``clk`` port pin. The ECO
  that closed setup on this layout swaps Vt only (run ``closing``).
* The loops report also gives the sweep's capture and write-data paths.
