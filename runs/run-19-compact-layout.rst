run-19: release 1.5, compact outline, layout and sign-off
==========================================================

The layout continues run-18's floorplan through detailed routing and release
1.0's timing round (``make compact-layout``), in ``build/compact`` with release
1.4's netlist. The spare groups are placed with the floorplan, so no spare
stage runs after routing. Releases 1.0 to 1.4 keep their flow: the hooks act
on a gate or a spare flop only where the floorplan placed it.

Cause and fix
-------------

The first routed layout showed two faults.

The placement's repair gave every spare group's tie cells ties of their own::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 588, moved 2, removed 0 buffers behind them.

That is 14 new tie cells in each of the 42 groups, and the spare list then
counted 168 spares as used. The groups' tie nets are now dont-touch, and the
same line reads ``added 0``. A fix that uses a spare must clear the flag
first (integration notes).

The timing round read +13.1 ps of hold at FF on release 1.4 where the sign-off
read +3.7 ps, and the two are different paths. The flow's constraints leave
``scan_en`` and ``test_mode`` free and give the scan ports a budget on
``scan_clk`` alone, so the round timed ``scan_in[15]`` into the ``pclk``
chain's first flop only from ``scan_clk``, against a reference register of the
mean over every tree (``sample_e0[3]`` at 146.0 ps, FF) and an end clock that
passes two more buffers (148.5 ps). The sign-off times the same path in the
functional mode on ``pclk``, from ``prdata[20]`` at 104.2 ps to an end clock of
124.7 ps. On release 1.4's final layout::

    round, flow constraints     +21.9 ps  scan_in[15] on scan_clk (worst of the round: +13.1 ps, cfr_q1[13])
    round, layout constraints    +3.0 ps  scan_in[15] on pclk
    sign-off                     +3.7 ps  scan_in[15] on pclk

``constraints/layout/raffia_dpd_layout.sdc`` adds each port's budget of the
other mode to the flow's constraints, and the tree's repair and the timing
round read it from release 1.5 on. The rest of the gap, 0.7 ps, comes from the
round's reference register, picked over both corners at once, and from its
own extraction. Releases 1.0 to 1.3 were not affected by the port budget: their
rounds read FF hold 0.5 to 2.4 ps above the sign-off, on other paths, and setup
8.9 to 27.9 ps below it. Their flow was left as it is, so their final DEFs keep
their SHA-256. On release 1.5 the round reads +13.4 ps at FF and the sign-off
+12.8 ps.

Layout
------

Global routing ended without overflow, detailed routing without violation, and
the timing round found nothing that missed its margins::

    eco: start slow setup WNS    33.9 ps, TNS     0.0 ps, 0 ends missing
    eco: start fast hold  WNS    12.3 ps, TNS     0.0 ps, 0 ends missing
    eco: 4 cells added, 0 removed, 0 resized, 0 moved, 8 nets rerouted
    eco: end   fast hold  WNS    13.4 ps, TNS     0.0 ps, 0 ends missing
    overflow: compact_eco total 0 (M2 0, M3 0, M4 0, M5 0, M6 0, M7 0; max H 0, max V 0), fresh global route of 6_final.odb
    column_demand: PASS; busiest column 7 at 51.9% of its M6 capacity
    floorplan_targets: PASS; utilization 65.5%, longest chain 304

Every read gate stands 2.3 um from its macro's ``rclk`` pin and every write
gate 2.4 um from its ``wclk`` pin. The read gates' taps hang on tree nets of
the middle level (branches 0 and 1, 33 to 57 um from the gate) and on leaf nets
(branches 2 and 3, 14 to 32 um), none on the root, as ``flow/report_bands.tcl``
measures them on the final database. The tree stage's log::

    Clock tree: ...g_branch\[1\].g_lane\[1\].u_table.u_macro/rclk through macro_clock_buffer_... on
      clknet_2_0__f__05230_, tap 34.4 um away, -44.7 ps from the mean register arrival
    Clock tree: ...g_branch\[2\].g_lane\[0\].u_table.u_macro/rclk through macro_clock_buffer_... on
      clknet_leaf_0__05230_, tap 14.9 um away, -10.4 ps from the mean register arrival

Branches 0 and 1 tap farther than the others because no nearer net is early
enough: with 48 ps in the gate and the window's 10 ps, a tap net must arrive
at least 58 ps and its buffer's delay before the register mean, and the leaf
nets by the west band arrive later.

.. list-table:: Macro read clock offsets from the balanced latency (ps), flow/clock_offsets_compact.csv and the clock tree check
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Macro (branch, lane)
     - SS, func
     - SS, shift
     - FF, func
     - FF, shift
   * - 0, 0
     - -43.5
     - -43.4
     - -25.1
     - -24.7
   * - 0, 1
     - -44.0
     - -43.9
     - -25.4
     - -25.0
   * - 1, 0
     - -48.9
     - -48.8
     - -28.6
     - -28.1
   * - 1, 1
     - -50.1
     - -50.0
     - -29.2
     - -28.7
   * - 2, 0
     - -14.7
     - -14.6
     - -7.7
     - -7.2
   * - 2, 1
     - -13.9
     - -13.8
     - -9.0
     - -8.5
   * - 3, 0
     - -16.6
     - -16.5
     - -12.0
     - -11.5
   * - 3, 1
     - -17.3
     - -17.2
     - -11.6
     - -11.1

Every offset is early and within 100 ps. At FF the gate's share of the tap
is smaller, so branch 2's macros are only 7 to 9 ps ahead there.

Sign-off
--------

``signoff run signoff/raffia_dpd_compact.toml --record`` gave SIGNOFF PASS
with 29 checks passed (frozen, antenna, rebuilt and levels not applicable,
record written) in 2,816 s, with ``equiv`` proving the layout equal to the
synthesis in 144 s. Its figures stand under ``raffia_dpd_compact`` in
``runs/signoff.csv`` (commit d59a02f)::

    PASS  equiv        6 of 6 items passed, 144 s
    PASS  drc          3 of 3 items passed, 2082 s
            note: the deck ran on 36 of the die's 126 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2431 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS raffia_dpd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

With the record committed, the command's release option
(``--release -j 2``, beside a clean-clone sign-off) gave SIGNOFF PASS with 30
checks passed, the record check finding all 28 figures again and
``signoff/pending`` empty::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS raffia_dpd_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table:: Release 1.5 against release 1.4
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4 (run-17)
     - Release 1.5
   * - Die (``die_area_um2``, limit 12,131.0 for release 1.5)
     - 232.2 x 58.05 um, 13,479.2 um²
     - 208.926 x 58.05 um, 12,128.2 um²
   * - Usable area of the core, and its utilization (halos occupied)
     - 9,887.7 um², 56.6%
     - 8,586.9 um², 65.4%
   * - Utilization of the usable area, west / macro / datapath / output band (halo edges)
     - 48.5% / 58.6% / 59.1% / 40.3%
     - 60.6% / 65.9% / 66.6% / 59.5%
   * - Floorplan check (its own band edges)
     - 58.6% of the core, bands to 59.4% (limit 60%)
     - 65.5% of the usable core, bands to 66.8% (limit 68%)
   * - Overflow, fresh global route of the final layout
     - 0
     - 0
   * - Busiest macro column (column check)
     - column 6, M6 334 of 694 tracks (48.1%)
     - column 7, M6 360 of 694 tracks (51.9%)
   * - Routed wire (``wire_length_um``)
     - 224,841 um
     - 225,792 um
   * - Setup, SS (func / shift)
     - +45.4 / +600.3 ps
     - +43.8 / +512.1 ps
   * - Hold, SS (func / shift)
     - +28.0 / +30.5 ps
     - +31.5 / +31.5 ps
   * - Hold, FF (func / shift)
     - +3.7 / +12.3 ps
     - +12.8 / +12.8 ps
   * - Setup, FF (func / shift)
     - not recorded
     - +378.4 / +730.6 ps
   * - ``power_mw``, TT, workload of 7,940 ns (limit 34.0)
     - 32.17
     - 32.15
   * - macro / clock / sequential / combinational / leakage (mW)
     - 21.65 / 1.97 / 4.43 / 4.13 / 1.07
     - 21.65 / 1.89 / 4.46 / 4.15 / 1.08
   * - Static drop, VDD / VSS
     - 0.87% / 0.79%
     - 0.75% / 0.78%
   * - Insertion, clk_dpd at SS; worst skew of every clock
     - 288.3 ps; 39.4 ps
     - 268.0 ps; 32.0 ps
   * - Read gates from their ``rclk`` pins; taps from their gates
     - 7.7 to 24.5 um; 45 to 110 um, on the root and its first net
     - 2.3 um; 14 to 57 um, on middle and leaf nets
   * - Placed cells, standard-cell area
     - 38,924, 5,592.8 um²
     - 38,973, 5,613.9 um²
   * - Spare groups
     - 38 (after routing)
     - 42 (at the floorplan)
   * - Hold buffers, SLVT share
     - 0.99%, 4.89%
     - 1.09%, 5.73%
   * - Trap loop slack, SS
     - +99.1 ps
     - +94.4 ps
   * - Timing models against the block
     - 1.18 ps or less
     - 1.23 ps or less

The band figures come from ``flow/report_bands.tcl`` on each final database.
The shorter core puts the same wire into 10% less area; its total grew by
0.4% and the busiest column by 26 M6 tracks. Setup lost 1.6 ps, and the
worst path stays in the interpolation-to-multiply stage (branch 2, lane 0).
Hold at FF gained 9.1 ps, since the timing round now sees the port budget
that the sign-off times. The SLVT share grew by the eight read gates and the
repairs of the denser bands. The own checks all pass on the layout
(``make release-1.5-build``): floorplan targets, clock offsets, clock tree,
hold buffers, SLVT share, trap loop, scan shift, four-state on the RTL and the
netlist, output flops, shift timing, timing models, the edge counts of the
final netlist (equal to the RTL's) and the spare list (42 groups, 714 cells,
none used).

What failed or went unchecked
-----------------------------

The bench's two control survivors of release 1.4, a read gate's
``read_last`` stuck at 0, survive here too, for the same reason; the edge
count catches them. DRC was judged on the sign-off's draw of 36 of the die's
126 windows, and later on two more draws, 77 windows in all
(``runs/release-1.5.rst``). The read gates' taps in branches 0 and 1 hang 33 to 57 um from
their gates. The west band keeps 2 spare groups, and the trap loop fills a
box of 11.1 x 22.1 um in it.
