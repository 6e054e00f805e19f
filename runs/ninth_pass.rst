Ninth pass
==========

Run ``ninth_pass`` built the block from an empty build folder with the
grouped port leaves of ``flow/lib/port_clocks.tcl`` (trial
``port_leaves_trial``): a clone of commit bac9ba2 through placement, pulled
to commit b53cac8 before the clock tree, 7 threads, beside run
``eighth_pass`` on 8. It was stopped in its ECO stage and not signed off.

Flow
----

Synthesis 284 s, floorplan 131 s, global placement 464 s, placement 342 s,
clock tree 511 s, global route 990 s, detailed route 6,947 s, final 398 s.
The placement and the tree up to ``port_clocks.tcl`` equal those of the
trial, and so did the script's log: six of seven groups of late port
leaves moved, the latest port leaf 27.5 ps after the mean in the placement
estimate. The repair after the tree added 3,622 hold buffers. Global route
ended with no overflow and detailed route with no violation.

ECO
---

The ECO's view of the routed block (final report's parasitics) read
-22.52 ps of setup and -12.23 ps of hold at FF (run ``eighth_pass``: -21.45
and -2.27). Setup repair reached +13.07 ps in the functional mode. The hold
pass then slowed 336 cells in four rounds and stopped with 159 endpoints
under its 8 ps target and the worst at -9.72 ps, most of them ``dac_in``
registers of the sample bus (``stage_one``, ``D`` pins) whose port paths had
no cell left to slow and whose leaves could not take an SLVT buffer. Those
leaves hang on the group buffers, whose long clock wires, once routed, were
slower than the estimate with clock wires on M5 that the script had used,
so the registers are clocked later than the tree's repair allowed for.

The run was stopped during the ECO route (the sequencer's
``clear_address[6]`` again). The grouped form was taken back (commit
1ca272b), and run ``eighth_pass``, with the earlier rule, is the release
candidate.
