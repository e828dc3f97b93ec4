run-07: the sample history east of the macros, no global-route overflow
=======================================================================

Run-06 started detailed routing with 66 tracks of global-route overflow, all on
M6 and all at the west end of the macro band (x = 35 to 75 um). Over the macros
M6 is the only horizontal signal layer, so the nets that cross the
band were counted by unit on the run-06 placement (``make crossings``, a cut
through the middle of each macro column)::

    Nets across the macro columns: 634.1 a column on average, 700 at most (scan 25.1 a column)
        114.4  g_branch.g_lane.u_interpolate -> g_branch.g_lane.u_interpolate
        102.1  g_branch.g_lane.u_complex_multiply -> g_branch.g_lane.u_complex_multiply
         63.0  g_branch.g_lane.u_interpolate -> g_branch.g_lane.u_complex_multiply
         58.9  u_sample_history -> u_sample_history

The placer had spread the sample history from 15 to 73% of the width and the
multipliers of lane 0 from 29 to 69%, right through the macro band, although
the samples never touch a table. The fix keeps the west units (APB, resets,
input registers, magnitude, index history and trap state) west of the macros
and the sample history in a 10 um strip just east of them, each with the
combinational cells whose loads all lie in it. The regions guide global
placement and are released after it (``flow/regions.tcl``). The west units
take about 560 um² after placement, so the macro band moved from 15% to 10%
of the width, which gives the multipliers 16 um more.

Two trials were judged at global route, both from the same netlist with four
threads. Trial A is the above. Trial B adds a region per lane (lane 0's
multipliers and output stages in the north half east of the history, lane 1's
in the south half), the split that the plan first asked for. Trial B ran with
the macro clock hook that tried the 10 nearest tree nets, and trial A with the
30 nearest, since with 10 it found no early net for one macro.

===================================  ===========  ===========  ===========
Figure at global route               run-06       trial B      trial A
                                                  (lanes)      (run-07)
===================================  ===========  ===========  ===========
nets across a column, mean / most    634 / 700    555 / 940    428 / 466
overflow, tracks (M2 to M7)          66 (M6)      3 (M3, M4)   0
first-pass overflow, tracks          2,241        7,273        2,242
wirelength, um                       324,711      364,414      313,263
setup WNS at SS, flow's estimate     +15.4 ps     +10.5 ps     +23.8 ps
hold WNS at FF, flow's estimate      +10.5 ps     +10.0 ps     +10.0 ps
standard-cell area, um²              5,447.5      5,539.0      5,434.4
===================================  ===========  ===========  ===========

The lane regions crowd each lane's multipliers into a quarter of the core, and
the interpolation of the lane's far tables then has to reach them, so trial B
routed longer and slower. Trial A was taken, and detailed routing started with
no overflow and ended with no violation. In the busiest column the M4 guides
used 56.7% of the tracks beside the macro and M6 40% of its tracks.

The whole sign-off of run-07 passed every check but the record, because the
figures moved from those of run-06 that ``runs/signoff.csv`` held::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       17 of 18 items passed
            fail wire_length_um: 2.3727e+05, recorded as 2.4656e+05 (within 4.93e+03)
    figures: ... cell_area_um2=5434.4 power_mw=51.166 setup_slack_ns=0.045227 hold_slack_ns=0.009617 ...

Setup at SS rose from +39.3 to +45.2 ps, but hold at FF fell from +10.3 to
+9.6 ps on a scan path between two reset synchronizers, with the flow's hold margin at
10 ps. Run-08 raises that margin. The own checks were not run on run-07.
