run-08: hold margin and timing ECO, the released layout
=======================================================

Run-07 gave up 0.7 ps of hold at FF against run-06 (+9.6 ps against +10.3 ps).
Sign-off reads hold 0.5 to 0.8 ps below the flow's own figure on input and
synchronizer paths, so the flow's hold margin went from 10 ps to 11, 12 and then
13 ps, each judged with ``signoff run --only slack`` on the routed block. The
placement and global route stay those of run-07 (0 overflow on every layer).

============================  ==========  ==========  ==========  ==========
Flow hold margin              10 ps       11 ps       12 ps       13 ps
                              (run-07)                            (run-08)
============================  ==========  ==========  ==========  ==========
setup at SS, sign-off         +45.2 ps    +45.9 ps    +46.5 ps    +46.2 ps
hold at FF, sign-off          +9.6 ps     +9.5 ps     +10.1 ps    +10.9 ps
worst hold end at FF          reset sync  APB input   APB input   scan path
============================  ==========  ==========  ==========  ==========

The timing ECO round (``make eco``) then ran on the routed database. After
extraction the flow's fast hold stood at 11.0 ps against its 13 ps margin, so
the round added 8 hold buffers and resized 1 cell, rerouted 18 nets and left 0
routing violations::

    eco: start fast hold  WNS    11.0 ps, TNS     0.0 ps, 0 ends missing
    eco: 8 cells added, 0 removed, 1 resized, 0 moved, 18 nets rerouted
    eco: end   fast hold  WNS    13.1 ps, TNS     0.0 ps, 0 ends missing

A second round on the ECO's own layout changed nothing
(``eco: 0 cells added, 0 removed, 0 resized, 0 moved, 0 nets rerouted``).
On a copy with a planted violation (``make eco-planted``: a critical path moved
to RVT and the earliest paths to SLVT), one round brought setup from -347.6 ps
only to -177.6 ps: the log shows the setup repair itself ending there, with 5
ends still missing. The round now repeats setup repair while ends miss, and on
the planted copy the second setup round reaches +0.7 ps, ending at +13.1 ps
hold with 0 routing violations.

The whole sign-off of the ECO layout, with ``--record``::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       10 of 10 items passed
    figures: ... cell_area_um2=5438.8 wire_length_um=2.3752e+05 power_mw=51.168 setup_slack_ns=0.046221 hold_slack_ns=0.01204 ...
    SIGNOFF PASS raffia_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks on the same layout (``make checks``)::

    floorplan_targets  floorplan_targets: PASS; utilization 57.4%, longest chain 299
    clock_tree         clock_tree: PASS in 4 mode and corner sessions; worst insertion 280.1 ps, worst skew 22.2 ps
    hold_buffers       hold_buffers: PASS; hold buffers are 0.93% of standard-cell area (below 8%)
    vt_share           vt_share: PASS; SLVT is 4.33% of 37672 cells (at most 28%)
    trap_loop          trap_loop func SS: PASS slack 71.4 ps in one cycle of 1000.0 ps
    timing_models      timing_models: OPEN (24 checks on ports listed in pending)

===================================  ==========  ==========
Figure                               run-06      run-08
===================================  ==========  ==========
nets across a macro column           634 / 700   428 / 466
(mean / most, at placement)
global-route overflow, tracks        66 (M6)     0
global-route wirelength, um          324,711     313,408
setup WNS at SS / TNS, sign-off      +39.3 / 0   +46.2 / 0 ps
hold at FF / at SS, sign-off         +10.3/+28.1 +12.0/+32.1 ps
DRC markers                          0           0
standard-cell area, um²              5,447.5     5,438.8
clk_dpd insertion / skew at SS       293.9/26.3  275.9/15.4 ps
static drop VDD / VSS                1.32/1.26%  1.31/1.27%
===================================  ==========  ==========

The Liberty model check passes on every port but eight, which stand open in
``signoff/pending``: the two reset pins, whose bound the model cannot carry,
and six APB ports where OpenSTA and the router's timer differ by 2 to 7.5 ps.
Not checked: DRC ran on the windows that the sign-off command samples, and
every figure through a macro rests on its typical-only view.
