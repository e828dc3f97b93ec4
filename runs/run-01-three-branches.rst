run-01: three branches, first placement
=======================================

The first full-size netlist, with ``BRANCHES`` = 3, was synthesized at SS and
placed on the designed floorplan to count cells and read placed timing before
the branch count was fixed.

============================  ===========================
Figure                        Value
============================  ===========================
cells after synthesis         26,323 (3,872 flops, 60 clock gates, 6 macros)
cells after placement         28,386 without taps (+7.8%), 1,735 taps
utilization after placement   56.8% of 9,869.8 um2
setup WNS at SS, placed       +18.4 ps (flow constraints, placement parasitics)
============================  ===========================

Lines from the placement summary::

    Cells after placement: 28386 without taps, 26323 in the synthesized netlist (+7.8%)
    Setup at slow: WNS 18.4 ps, TNS 0.0 ps

Decision: the count is far under the planned 48,000 placed cells, and a
fourth branch (33,537 cells in synthesis) comes nearer, so ``BRANCHES`` was set
to 4. The die of this run was also too low for the macros: at 52% the core was
about 49 um high, which left about 21 um beside each 28 um macro.

Not checked in this run: routing, hold, sign-off.
