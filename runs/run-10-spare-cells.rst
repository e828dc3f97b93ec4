run-10: release 1.2, spare cells in release 1.1's layout
========================================================

Release 1.2 puts groups of spare cells into release 1.1's routed database
(run-09), so that a later fix can be made in metal alone, and keeps release
1.1's function. ``make spare-cells`` runs ``eco/spare_cells.tcl`` on a copy of
release 1.1's final database and then release 1.0's timing round, which mends
only ends that miss. The grid and its margins are derived in the
specification (Sizes and margins).

First layout: 58 groups
-----------------------

The first grid had columns 7.67 um apart in the west band and 14.79 um apart
everywhere east of it, on four lines 13.97 um apart. Grid points on a macro or
its halo moved along their line into the channels between the staggered
macros, and the four on the trap loop's area were left out::

    spare_cells: 58 groups, 18 of them moved off a blocked grid point, 10 grid points left out
    spare_cells: 986 spares in 58 groups, every cell within 2.53 um of its group's centre
    spare_cells: 0 routing violations, 0 antenna violations, 0 wiring faults, 0 unrouted nets
    spare_cells: 986 cells added, 0 removed, 0 resized, 0 moved, 161 nets rerouted, 0 of 427 trap loop nets rerouted

Timing did not move (setup +30.7 ps at SS and hold +10.8 ps at FF in a partial
sign-off run), and ``frozen`` and ``equiv`` passed. The floorplan check failed:

    band 43-95%    60.2% of the area free of macros (at most 60%), 60.2% with macros   FAIL

The datapath band was at 59.4% in release 1.1, and its 32 groups added 0.86
points. The grid now takes each floorplan band's own pitch, 30 um in the
datapath band and 15 um in the macro and output bands, so that band gets 16
groups.

Second layout: 42 groups
------------------------

::

    spare_cells: band 0-10%, 3 columns 7.67 um apart
    spare_cells: band 10-43%, 5 columns 15.18 um apart
    spare_cells: band 43-95%, 4 columns 29.91 um apart
    spare_cells: band 95-100%, 1 columns 11.50 um apart
    spare_cells: trap loop of 362 cells in (9.94 13.23) (23.22 25.92) um, kept free with 3.0 um round it
    spare_cells: 42 groups, 16 of them moved off a blocked grid point, 10 grid points left out
    spare_cells: 714 spares in 42 groups, every cell within 2.96 um of its group's centre
    spare_cells: 0 spares moved by legalization
    spare_cells: 0 routing violations, 0 antenna violations, 0 wiring faults, 0 unrouted nets
    spare_cells: 714 cells added, 0 removed, 0 resized, 0 moved, 123 nets rerouted, 0 of 427 trap loop nets rerouted
    eco: 0 cells added, 0 removed, 0 resized, 0 moved, 0 nets rerouted

The spares take the fillers' free sites nearest their group's centre, so no
start cell moves and the legalizer had nothing to do. Of the 123 nets rerouted,
84 are the new tie nets and 39 are neighbours that the router wired anew. None
of the trap loop's nets was touched. The timing round found no end missing and
changed nothing. A fresh global route of a copy of the final database
(``make overflow OVERFLOW_VARIANT=spare_cells``) gives 0 overflow on every
layer, as for releases 1.0 and 1.1.

The goals of the configuration come from the group count: at most 714 cells
added (42 groups of 17), none removed or moved, and at most 168 nets rerouted
(the 84 tie nets and one neighbour for each).

Sign-off
--------

The whole sign-off of ``signoff/raffia_dpd_spare_cells.toml`` with
``--record``::

    PASS  frozen       8 of 8 items passed, 306 s
            note: clock_tree: frozen.except allows 42 changes
            note: logic: frozen.except allows 42 changes
    PASS  equiv        6 of 6 items passed, 226 s
    PASS  slack        36 of 36 items passed, 331 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  ir           2 of 2 items passed, 1383 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 186 s
    figures: ... cells_added=714 cells_removed=0 cells_moved=0 nets_rerouted=127 cell_area_um2=5552.4 setup_slack_ns=0.030724 hold_slack_ns=0.010804 ...
    SIGNOFF PASS raffia_dpd_spare_cells: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` kept ports, pins, pin order, outline, placement, clock tree and
logic. Its exceptions are ``spare_*`` alone, and the 42 changes that it allowed
in the clock tree and the logic are the spare flops, whose clock pins are tied.
``equiv`` compares the layout with release 1.1's final netlist, register by
register, and took 226 s, since the two share every gate. The faults are
release 1.1's three, whose function this release keeps. The sign-off counts
127 rerouted nets where the stage counted 123, within the goal of 168.

DRC windows
-----------

The sign-off's DRC judges 36 of the die's 144 windows a run, drawn by a seed
and weighted by each window's wire and via shapes. The spares and their new
fill stay in every later revision's base layers, so every window that holds a
spare had to be judged. The windows each seed draws were read from its
streamed windows in runs stopped before the deck (seeds 1 to 45), and eight
seeds were then run in full with ``--only drc --seed N``, each passing with no
marker in a judged rule (29,442 to 30,689 markers in the 13 or 14 rules that
stock blocks break too, not judged). ``runs/drc_windows.py`` tallies them
against the windows that the spare list's cells reach::

    build/signoff/raffia_dpd_spare_cells/drc: 36 windows, 36 not seen before, 36 of 144 seen so far
    build/signoff/spare_cells_drc_15/drc: 36 windows, 28 not seen before, 64 of 144 seen so far
    build/signoff/spare_cells_drc_10/drc: 36 windows, 20 not seen before, 84 of 144 seen so far
    build/signoff/spare_cells_drc_45/drc: 36 windows, 14 not seen before, 98 of 144 seen so far
    build/signoff/spare_cells_drc_44/drc: 36 windows, 12 not seen before, 110 of 144 seen so far
    build/signoff/spare_cells_drc_14/drc: 36 windows, 7 not seen before, 117 of 144 seen so far
    build/signoff/spare_cells_drc_41/drc: 36 windows, 6 not seen before, 123 of 144 seen so far
    build/signoff/spare_cells_drc_20/drc: 36 windows, 3 not seen before, 126 of 144 seen so far
    build/signoff/spare_cells_drc_24/drc: 36 windows, 3 not seen before, 129 of 144 seen so far
    drc_windows: 64 of 64 needed windows checked; not checked: none

With the whole run's draw alone the tally fails, with 9 of 64 needed windows
checked.

The stage also rerouted 39 neighbouring nets and placed the fill anew, so
``eco/changed_layers.py`` was run on release 1.1's and release 1.2's DEFs to
find every window whose wires changed, and the changed cells and fillers were
placed in windows from the two DEFs' components. Of those windows, (6,3) and
(8,5) were still unjudged, and seeds 26 and 1 judged them (31,191 and 29,011
markers in the stock blocks' rules)::

    build/signoff/spare_cells_drc_26/drc: 36 windows, 1 not seen before, 130 of 144 seen so far
    build/signoff/spare_cells_drc_1/drc: 36 windows, 1 not seen before, 131 of 144 seen so far
    drc_windows: 131 of 144 windows checked; not checked: (3,0), (3,1), (3,2), (4,4), (5,1), (6,5), (7,0), (8,3), (8,4), (9,0), (9,1), (9,2), (10,4)

One changed window stays unjudged: (7,0), where a rerouted neighbouring net
runs and no spare stands. It is one of the three windows, with (3,1) and
(9,0), that none of the 46 seeds read draws. ``runs/window_cover.py`` shows
that each of the three holds standard-cell rows beside a lane-1 macro (24.8%,
10.3% and 4.7% of its area) and signal wire over the macro, so each has
something to judge. The command weights its draw by wire and via shapes, and
these windows, mostly over macros, hold the fewest. The other twelve unjudged
windows hold release 1.1's shapes unchanged.

Own checks
----------

The own checks on the layout (``make spare-cells-checks``) leave the 42 unused
spare flops out of the scan targets by name and print their count::

    floorplan_targets  floorplan_targets: PASS; utilization 58.3%, longest chain 314
                       scan flops     4701 flops, 4701 SDFH, 4659 in chains, 42 unused spares left out (spare_*, clock tied, in no chain)
    clock_tree         clock_tree: PASS in 4 mode and corner sessions; worst insertion 280.3 ps, worst skew 24.5 ps
    hold_buffers       hold_buffers: PASS; hold buffers are 0.92% of standard-cell area (below 8%)
    vt_share           vt_share: PASS; SLVT is 4.30% of 38648 cells (at most 28%)
    trap_loop          trap_loop func SS: PASS slack 12.8 ps in one cycle of 1000.0 ps
    scan_shift         scan_shift: PASS, 16 chains of 157 to 314 flops shift and read back over 410 cycles
    four_state         four_state: PASS, no control output unknown over 260 clk_dpd and 26 pclk cycles after reset (netlist)
    timing_models      timing_models: FAIL, 1 faults at a tolerance of 2 ps; ... shift_ss 3.72 ps

The model check's one miss is release 1.1's: ``apb_penable`` in the shift
model at SS, 3.72 ps on the unsafe side. It stands in ``signoff/pending`` as
``spare_cells_timing_models_apb_penable``, after which the check reads OPEN.

============================  ============  ============
Figure                        release 1.1   release 1.2
============================  ============  ============
setup WNS at SS, sign-off     +30.7 ps      +30.7 ps
TNS at SS                     0             0
hold at FF, sign-off          +10.8 ps      +10.8 ps
trap loop at SS               +12.8 ps      +12.8 ps
standard-cell area            5,477 um2     5,552.4 um2
placed cells                  37,934        38,648
cells added / removed         --            714 / 0
cells moved / resized         --            0 / 0
nets rerouted                 --            127
overflow, fresh route         0             0
DRC markers judged            0             0
============================  ============  ============
