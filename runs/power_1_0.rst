Power of release 1.0
====================

Run ``power_1_0`` measures where the workload's power goes in release 1.0,
before any change for release 1.1. It is ``signoff run
signoff/rutland_jdc.toml --only power`` on the routed database of run
``fifth_pass``, in a clone of commit ca81726 (the release 1.0 sources),
with its own output folder. The power check simulates the bench's workload
on the final netlist, reads its activity and the extracted parasitics, and
adds 4 mW for each store macro; it passed in 322 s with
``power_mw=60.588``. The table below is ``scripts/power_breakdown.py`` on
that run's ``power/instances.tsv`` (typical corner, whole workload), with
the 24 mW of the six macros' stated power not in it.

::

    class            count  internal switching  leakage  total mW
    macros               6    16.149     0.101    0.773    17.023
    logic            43007     4.287     5.391    0.085     9.763
    flops             4933     4.582     0.799    0.014     5.394
    clock tree        1192     2.090     1.625    0.004     3.718
    hold buffers      4238     0.475     0.196    0.000     0.671
    clock gates         18     0.015     0.004    0.000     0.019
    physical         83415     0.000     0.000    0.000     0.000
    total           136809    27.596     8.115    0.877    36.588
    
    cell             count  total mW
    fakeram_256x128       6    17.023
    SDFHx1            4933     5.394
    BUFx8              732     2.913
    BUFx2             6578     2.256
    XNOR2x2           5166     2.072
    MAJx2             3009     1.076
    AO21x1            5526     0.845
    XOR2x2            1869     0.654
    INVx1             4532     0.583
    BUFx12             110     0.583
    BUFx3              436     0.308
    AND2x2            1736     0.279

The six macros take 17.0 mW from their view, 16.1 mW of it internal power,
almost all on the clock pin. The view charges 1.345 pJ for each edge of
``clk`` at every macro, whatever ``ce_in`` is, so each macro costs 2.69 mW
while it sits idle. The stores are read and written in only a small share
of the cycles: two accesses for each group of 16 bins in the sub-band that
is streaming, and three cycles a group during a sweep. Clocking each macro
only in cycles with an access is therefore worth about 16 mW, a quarter of
the block.

Of the logic, the flops (5.4 mW) and the clock tree (3.7 mW, nearly all
``BUFx8`` leaves) come next. The 4,238 hold buffers take only 0.67 mW,
since most of them sit on port and scan paths with little activity, and the
``BUFx2`` cells as a whole take 2.26 mW because the other 2,340 sit on busy
data nets. Leakage is 0.88 mW.
