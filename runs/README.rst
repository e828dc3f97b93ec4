Runs
====

One row a run that decided something. Slack is setup at SS and hold at FF, from
sign-off with extracted parasitics where the stage reached it, else from the
flow's placement estimate. Overflow is in global-route tracks before detailed
routing; DRC counts the markers in rules that stock blocks keep clean. Area is
standard-cell area without macros, taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Decided
   * - run-01
     - placement
     - +18.4
     - 0
     - not read
     - not routed
     - --
     - 4,155
     - ``BRANCHES`` = 4
   * - run-02
     - placement
     - -13.6
     - -22.3
     - not read
     - not routed
     - --
     - 5,325
     - RTL kept, repair closes E12
   * - run-03
     - GDS, whole sign-off
     - +43.7
     - 0
     - +5.2
     - 446 (319 M6)
     - 2
     - 5,463.5
     - listings, M2 routing
   * - run-04
     - GDS, whole sign-off
     - +28.8
     - 0
     - +9.0
     - not read
     - 0
     - 5,454.3
     - macro clock buffers
   * - run-05
     - GDS, whole sign-off
     - +43.9
     - 0
     - +4.1
     - 866 (730 M6)
     - 0
     - 5,456.5
     - thinner M6 straps
   * - run-06
     - GDS, whole sign-off
     - +39.3
     - 0
     - +10.3
     - 66 (66 M6)
     - 0
     - 5,447.5
     - M6 straps every 10.8 um
   * - run-07
     - GDS, whole sign-off
     - +45.2
     - 0
     - +9.6
     - 0
     - 0
     - 5,434.4
     - unit regions, macros from 10%
   * - run-08
     - GDS and ECO, whole sign-off
     - +46.2
     - 0
     - +12.0
     - 0
     - 0
     - 5,438.8
     - hold margin 13 ps, released layout
   * - release 1.0
     - clean-clone ``make signoff``, ``--release``
     - +46.2
     - 0
     - +12.0
     - 0
     - 0
     - 5,438.8
     - run-08 reproduced; reset arcs measured; DRC on 141 of 144 windows
   * - trial-trap-decay-loop
     - global route, patched RTL (not a deliverable)
     - +15.2 (trap loop +120.6)
     - 0
     - not read
     - 0
     - --
     - not read
     - select from a copy of *T*, cone from the patched synthesis
   * - run-09, round 1
     - ECO and timing round
     - -141 (flow)
     - not read
     - not read
     - not read
     - not read
     - not read
     - cone placed from its placed neighbours outwards
   * - run-09, round 2
     - ECO and timing round
     - -35 (flow, trap loop)
     - not read
     - not read
     - not read
     - not read
     - not read
     - new flops of more than eight loads as SDFHx4
   * - run-09
     - ECO, whole sign-off
     - +30.7 (trap loop +12.8)
     - 0
     - +10.8
     - 0 (fresh route)
     - 0
     - 5,477
     - release 1.1 layout
   * - run-10, 58 groups
     - spare stage, partial sign-off
     - +30.7
     - 0
     - +10.8
     - not read
     - not run
     - 5,581
     - datapath band at 60.2%, pitch per band
   * - run-10
     - spare stage, whole sign-off
     - +30.7 (trap loop +12.8)
     - 0
     - +10.8
     - 0 (fresh route)
     - 0
     - 5,552
     - release 1.2 layout
   * - run-11, 14 gates
     - metal-only round, whole sign-off
     - +30.7 (trap loop +12.8)
     - 0
     - +12.7
     - 0 (fresh route)
     - 0
     - 5,552
     - OAI22 arcs split the timers, simple gates only
   * - run-11
     - metal-only round, whole sign-off
     - +30.7 (trap loop +12.8)
     - 0
     - +12.7
     - 0 (fresh route)
     - 0
     - 5,552
     - release 1.2.1 layout
   * - releases 1.0 to 1.2.1, decd671
     - clean-clone ``make signoff``
     - as run-08 to run-11
     - 0
     - as run-08 to run-11
     - 0 (fresh routes)
     - 0
     - as run-08 to run-11
     - four SIGNOFF PASS in 14,665 s, models not yet corrected
   * - run-12
     - hand-off views of releases 1.0 to 1.2.1
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - APB input arcs of the models corrected to OpenSTA
   * - run-13
     - placement, 1.2 GHz grade
     - -75.1 / +17.5
     - -330.6 / 0
     - not read
     - not routed
     - --
     - placement only
     - SLVT on fraction times slope after global placement
   * - run-14
     - GDS, whole sign-off, 1.2 GHz grade
     - +26.9
     - 0
     - +11.8
     - 0 (fresh route)
     - 0
     - 5,727.9
     - density 0.59, pins at release 1.2.1's places; bench open at 0.833 ns
   * - run-15
     - whole sign-off, 1.2 GHz grade, on run-14's layout
     - +26.9
     - 0
     - +11.8
     - 0 (run-14's fresh route)
     - 0
     - 5,727.9
     - bench clock at exactly its period; grade SIGNOFF PASS
   * - run-16
     - clock tree, release 1.4 trial
     - +26.4
     - 0
     - +12.6
     - not routed
     - --
     - trial only
     - copy of the last address for the compare; gates tapped ahead by 108 ps
   * - run-17
     - GDS, whole sign-off, release 1.4
     - +45.4
     - 0
     - +3.7
     - 0 (fresh route)
     - 0
     - 5,592.8
     - gated table clocks signed off, ``power_mw`` 32.17 mW
   * - run-18
     - global route, release 1.5 trial
     - +15.4
     - 0
     - +13.0
     - 0
     - --
     - trial only
     - compact outline closes at the first floorplan; read gates ICGx4 SLVT, tapped beside them
   * - run-19
     - GDS, whole sign-off, release 1.5
     - +43.8
     - 0
     - +12.8
     - 0 (fresh route)
     - 0
     - 5,613.9
     - compact outline signed off, 12,128.2 um²; tie nets dont-touch; layout constraints with both modes' port budgets
   * - run-20
     - RTL mend, whole sign-off of all seven releases
     - +43.8 (release 1.5)
     - 0
     - +12.8
     - 0, layouts unchanged
     - not drawn again
     - 5,613.9
     - every assertion off in test mode, in every release's sources; bench's scan shift run; netlists and DEFs bit-identical

Each run has a short record in this folder, titled by its run name, with the
report lines, the diagnosis and the figures before and after. ``signoff.csv``
holds the main figures of run-08 and, under the names ``raffia_dpd_trap_decay``,
``raffia_dpd_spare_cells``, ``raffia_dpd_trap_readback``,
``raffia_dpd_1200mhz``, ``raffia_dpd_gated_tables`` and ``raffia_dpd_compact``,
those of run-09, run-10, run-11, run-15 (the grade's layout figures unchanged
from run-14), run-17 and run-19, written by the sign-off command with
``--record``.
``raffia_dpd_1200mhz_layout.png`` is the 1.2 GHz grade's final layout (run-14),
``raffia_dpd_gated_tables_layout.png`` release 1.4's (run-17) and
``raffia_dpd_compact_layout.png`` release 1.5's (run-19), drawn the same way.
Run-18's slack is the flow's own at global route, with the layout that run-19
signed off.
``raffia_dpd_layout.png`` is the run-08 block after the timing ECO, drawn by
``flow/layout_image.tcl`` from the ECO's DEF and scaled to 800 pixels, and
``raffia_dpd_trap_decay_layout.png`` and ``raffia_dpd_spare_cells_layout.png``
are the release 1.1 and 1.2 blocks (run-09, run-10), drawn the same way. The
spare groups are too small to show at that scale. ``drc_windows.py`` tallies
the DRC windows of several sign-off runs, and ``window_cover.py`` gives for
each window of a final DEF the share of its area under macros, under their
halos and in standard-cell rows, with its signal wire. The overflow of the ECO
layouts (run-09 to run-11) comes from a fresh global route of a copy of each
final database (``make overflow``), since their incremental routes print none.
``compare_bench_logs.py`` compares the bench run logs of two sign-off runs of
one configuration with the bench clock check's lines set aside, and
``gds_compare.py`` compares two GDS files record by record with the writers'
time stamps set aside (run-15).
``release-1.0.rst``, ``release-1.1.rst``, ``release-1.2.rst``,
``release-1.3.rst``, ``release-1.4.rst`` and ``release-1.5.rst`` record the
clean-clone runs of ``make signoff``, the last of them with all seven
releases, and run-20 holds the next one, after the assertion mend.
