run-17: release 1.4, gated table clocks, layout and sign-off
=============================================================

The layout continues run-16's trial through routing, the spare groups of
release 1.2 and release 1.0's timing round (``make gated-layout``), all in
``build/gated_tables`` with release 1.0's settings and release 1.2.1's pin
places. Nothing in the flow or the constraints was changed for it beyond the
clock tree hooks of run-16 and the pin list. Release 1.0's final DEF
(1952878a...) and release 1.3's (0670e8a4...) were rebuilt from the clock tree
stage with the changed hooks and kept their SHA-256.

Layout
------

Global routing ended with 1 track of overflow on one gcell edge (release 1.0's
flow ended with 3), and detailed routing with no violation. The spare stage
placed 38 groups (646 cells), four fewer than release 1.2's 42, because 14 of
the grid's 52 points found no free place near them in this placement. The timing round found
nothing to mend at SS and resized or added 13 cells for FF hold::

    eco: start slow setup WNS    36.4 ps, TNS     0.0 ps, 0 ends missing
    eco: start fast hold  WNS    11.4 ps, TNS     0.0 ps, 0 ends missing
    eco: 5 cells added, 0 removed, 8 resized, 0 moved, 23 nets rerouted
    eco: end   fast hold  WNS    13.1 ps, TNS     0.0 ps, 0 ends missing

A fresh global route of a copy of the final database (``make gated-overflow``)
gives 0 tracks of overflow on every layer::

    overflow: timing_eco total 0 (M2 0, M3 0, M4 0, M5 0, M6 0, M7 0; max H 0, max V 0)

The legalizer left each read gate in the channel west of its macro, 7.7 to
11.4 um from the macro's ``rclk`` pin, except branch 0, lane 0, whose gate
went 24.5 um away into the west band, since the west band ends at that
macro's halo. Each gate's BUFx6f stands at the root of ``clk_dpd`` by the west
edge and taps the root net or its first buffer's net (run-16), so the long
wire runs from there to the gate. Offsets at the
macro pins at SS, from ``flow/clock_offsets_gated_tables.csv``:

.. list-table:: Macro read clock offsets from the balanced latency (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Macro (branch, lane)
     - SS, func
     - SS, shift
     - FF, func
     - FF, shift
   * - 0, 0
     - -33.9
     - -33.1
     - -47.7
     - -46.8
   * - 0, 1
     - -55.5
     - -54.7
     - -60.5
     - -59.5
   * - 1, 0
     - -33.1
     - -32.3
     - -46.8
     - -45.9
   * - 1, 1
     - -52.1
     - -51.3
     - -58.5
     - -57.5
   * - 2, 0
     - -27.2
     - -26.4
     - -43.8
     - -42.9
   * - 2, 1
     - -46.7
     - -45.9
     - -55.2
     - -54.3
   * - 3, 0
     - -42.4
     - -41.6
     - -52.1
     - -51.2
   * - 3, 1
     - -39.9
     - -39.1
     - -49.8
     - -48.9

Every offset is early and within 100 ps, at FF 5 to 17 ps earlier than at SS.

Sign-off
--------

``signoff run signoff/raffia_dpd_gated_tables.toml --record`` gave SIGNOFF PASS
with 29 checks passed (frozen, antenna, rebuilt and levels not applicable,
record written), ``equiv`` proving the layout equal to the synthesis in 245 s.
Its figures stand under ``raffia_dpd_gated_tables`` in ``runs/signoff.csv``
(commit 4d3da04). With the record committed, the command's release option gave
SIGNOFF PASS with 30 checks passed, the record check finding all 28 figures
again and ``signoff/pending`` empty::

    PASS  equiv        6 of 6 items passed, 245 s
    PASS  power        5 of 5 items passed, 1475 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS raffia_dpd_gated_tables: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS raffia_dpd_gated_tables: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Release 1.4 against release 1.2.1, whole sign-off
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2.1 (run-11)
     - Release 1.4
   * - ``power_mw``, TT, workload of 7,940 ns (limit 34.0)
     - 51.22
     - 32.17
   * - ``macro_power_mw``
     - 40.72
     - 21.65
   * - ``clock_power_mw``
     - 1.98
     - 1.97
   * - ``sequential_power_mw``
     - 4.39
     - 4.43
   * - ``combinational_power_mw``
     - 4.13
     - 4.13
   * - ``leakage_power_mw``
     - 1.07
     - 1.07
   * - Setup, SS (func / shift)
     - +30.7 / +896.7 ps
     - +45.4 / +600.3 ps
   * - Hold, SS (func / shift)
     - +32.6 / +32.6 ps
     - +28.0 / +30.5 ps
   * - Hold, FF (func / shift)
     - +12.7 / +12.7 ps
     - +3.7 / +12.3 ps
   * - Static drop, VDD / VSS
     - 1.31% / 1.27%
     - 0.87% / 0.79%
   * - Placed cells, standard-cell area
     - 38,648, 5,552.4 um²
     - 38,924, 5,592.8 um²

The power split is the sign-off's own (``macro_``, ``clock_``,
``sequential_``, ``combinational_`` and ``leakage_power_mw``). The release
saves 19.05 mW, all of it in the macros (19.07 mW), against the plan's estimate
of about 19 mW (14.7 mW without traffic, 2.3 mW by the compare, 2.0 mW on
``wclk``). The 56 flops and 16 gates add 0.04 mW of sequential power. The drop
falls with the macros' workload power. Power and drop rest on the macro's
Liberty and assumed power and are estimates.

The saving depends on how much of the run has no traffic, so the power check
was also run alone over each phase of the workload (``make gated-phase-power``:
0 to 5,403 ns, the table load up to the first edge that takes a valid pair,
and 5,403 to 7,940 ns, the traffic):

.. list-table:: Power at TT by phase of the workload (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Phase
     - 1.2.1 total
     - 1.4 total
     - 1.2.1 macros
     - 1.4 macros
   * - Table load, 5,403 ns
     - 43.89
     - 20.55
     - 40.71
     - 17.29
   * - Traffic, 2,537 ns
     - 66.69
     - 56.77
     - 40.76
     - 30.94

Without traffic the read clocks stop and the macros keep only the 2.0 mW each
that the sign-off adds, their leakage and the writes. In traffic the macros
save 9.8 mW, from the stopped read clocks of the trap macros, the compare in
the magnitude macros and the write gates.

Setup gained 14.7 ps: the worst path is now fraction times slope (E9 to E10)
in branch 0, lane 0, where release 1.2.1's was the magnitude into the trap
state, a path of the trap decay ECO. ``shift`` setup lost 296 ps and ends now
at the write gates' test enable pins, fed by ``scan_en``; it keeps 600 ps. Hold
at FF lost 9.0 ps, more than 5 ps, so here is its path::

    Startpoint: scan_in[15] (input port clocked by pclk)
    Endpoint: u_apb_regs.committed_mag_lag[4]$_DFF_P_ (clocked by pclk)
      0.1042 ^ u_apb_regs.prdata[20]$_DFF_P_/CLK     reference register of the port budget
      0.1462 v u_apb_regs.committed_mag_lag[4]$_DFF_P_/SI   input buffer and one hold buffer
      0.1247 ^ u_apb_regs.committed_mag_lag[4]$_DFF_P_/CLK  behind the commit clock gate
      0.0037   slack (MET)

The port's budget counts from its reference register, here ``prdata[20]`` at
104.2 ps, while the first flop of the ``pclk`` scan chain sits behind the
commit gate at 124.7 ps, so 20.5 ps of the 32.1 ps data path go to the clock.
In release 1.2.1 the reference register was ``shadow_decay_shift[1]``, and the
worst hold path at FF was inside a multiplier's scan chain (+12.7 ps). The
timing round, which reads the flow's constraints, saw +13.1 ps as the worst
hold at FF and left the path alone; we did not trace how its view of this port
differs from the sign-off's. The path meets hold in both modes at both
corners.

Own checks
----------

``make gated-checks`` passed every check:

.. list-table:: Own checks on the final layout
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - clock tree
     - ``clk_dpd`` insertion 288.3 ps and skew 20.6 ps at SS, worst of every
       clock 288.4 ps and 39.4 ps (``scan_clk`` over both domains' flops);
       8 offsets as listed
   * - trap loop
     - +99.1 ps in one cycle at SS
   * - hold buffers
     - 0.99% of standard-cell area
   * - SLVT share
     - 4.89% of 38,924 cells
   * - scan shift
     - 16 chains of 157 to 304 flops shift and read back
   * - four-state
     - no control output unknown after reset, RTL and final netlist
   * - floorplan targets
     - 58.6% of the core, datapath band 59.4%, free column height 27.9 um
   * - timing models
     - every model within 1.18 ps of the flat block
   * - output flops, shift timing, offsets list
     - pass

The edge count on the final netlist (``make gated-edges``) equals the RTL's
for every macro (run-16's table), and the drop-in check passed: the abstract
matches release 1.2.1's in outline, 252 pins and their places and the M9
supply pins. The lockstep run's long form passed over 1,002,579 ``clk_dpd``
cycles and 5,761 APB reads.

DRC
---

The sign-off's DRC draws 36 of the die's 144 windows, weighted by their wire
and via shapes. The windows of seeds 1 to 30 were listed first by streaming
them and stopping each run before its deck, and ten seeds were then chosen to
add the most windows: 30, 14, 12, 16, 26, 21, 11, 22, 2 and 1, each a whole
``signoff run signoff/raffia_dpd_gated_tables.toml --only drc --seed N``. With
the sign-off's own draw, 11 draws judged 136 of the 144 windows, every one
clean (0 violations; the markers in rules that stock blocks break too are not
judged)::

    PASS  drc          3 of 3 items passed, 963 s
    windows never judged: (3,1) (6,5) (7,0) (8,3) (9,0) (9,2) (16,5) (23,5)

(3,1), (7,0), (8,3), (9,0) and (16,5) are reached by no draw of the sign-off
or of seeds 1 to 30. (6,5), (9,2) and (23,5) are reached by seeds 13, 20 and
25, whose runs were stopped unfinished to keep the machine for the clean-clone
sign-off and CI.

What failed or went unchecked
-----------------------------

The control mutant run left two survivors, both ``read_last`` stuck at 0,
which makes the gate read on every valid edge and leaves the function as it
was. The bench cannot see them, and the edge count is their test: the
self-test shows it failing on that fault (branch 2, lane 1 reads 2,517 times
against 2,184). Equivalence with the RTL rests on 20,000 random cycles at 93 of
15,412 compare points, as for the other new syntheses. The lockstep run is RTL
against RTL and does not cover the netlists or the shift mode.
