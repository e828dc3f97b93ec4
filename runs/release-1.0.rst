release 1.0: clean-clone reproduction, measured reset arcs, closed-layout ECO
==========================================================================

The layout is run-08's; nothing of the RTL, the constraints or the layout
scripts changed. What changed is in the hand-off views and the ECO target.
Release 1.0 is commit 5c180df. Its build inputs equal those of 651265b, the
commit that the clean clones below were made from, since the two later commits
change only records and documents.

Clean-clone sign-off
--------------------

``make signoff`` ran on fresh clones with an empty ``build/`` and an empty
``HOME``, each from synthesis on:

==============  ===========  ====================================  ==========
Commit          Time         Sign-off                              ``record``
==============  ===========  ====================================  ==========
1313b47         2,403 s      SIGNOFF PASS, 29 passed (a clone      26 of 26
                             with no lock to compare)
651265b         2,925 s      SIGNOFF PASS, 30 passed               26 of 26
==============  ===========  ====================================  ==========

The second ran beside two or three DRC sign-off runs (below), so its time is
longer. Both reproduced every figure of ``runs/signoff.csv``: setup +46.2 ps at
SS, hold +12.0 ps at FF, cell area 5,438.8 um², power 51.17 mW. The flow and
the ECO round gave the same slack as run-08 (fast hold 11.0 ps before the
round, 13.1 ps after, 8 hold buffers, 1 resize, 18 nets rerouted).
``.ci/run`` passed on fresh clones of 1313b47 (702 s) and 651265b (898 s).

Then, on the 651265b clone, ``signoff run signoff/raffia_dpd.toml --release``::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS raffia_dpd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars of the command are met. The project's own model check stays
open on six APB ports (``signoff/pending``), so the block is not signed off in
full.

Own checks of that clone (``build/checks_run/summary.txt``)::

    clock_tree         exit 0    clock_tree: PASS in 4 mode and corner sessions; worst insertion 280.1 ps, worst skew 22.2 ps
    hold_buffers       exit 0    hold_buffers: PASS; hold buffers are 0.93% of standard-cell area (below 8%)
    trap_loop          exit 0    trap_loop func SS: PASS slack 71.4 ps in one cycle of 1000.0 ps
    four_state_netlist exit 0    four_state: PASS, no control output unknown over 260 clk_dpd and 26 pclk cycles after reset (netlist)
    timing_models      exit 0    timing_models: OPEN (16 checks on ports listed in pending); largest difference outside listed ports func_ss 1.65 ps (7.52 ps with listed ports), ...

Every other own check passed.

ECO round on the closed layout
------------------------------

``make eco-closed`` runs the ECO round again on the ECO's own database. It must
change nothing and give back the same DEF, netlist, SPEF and GDS. The first
try failed on the SPEF: the round had renumbered the first round's 8 hold
buffers in the name map (``*126570 hold5016`` became ``*85594 hold5016``) and
changed nothing else. The ECO check now compares SPEF files by name, with self-
test cases for a renumbered map (passes) and a changed capacitance (fails). On
the 651265b clone::

    eco: 0 cells added, 0 removed, 0 resized, 0 moved, 0 nets rerouted
    eco_unchanged: PASS; the ECO changed nothing, and its 4 outputs equal the start in content

Reset arcs of the Liberty models
--------------------------------

The block bounds ``rst_dpd_n`` and ``presetn`` by
``set_max_delay -ignore_clock_latency``. The router's model took the clock
tree's latency off their setup arcs (``rst_dpd_n`` at SS: -157.8 ps at the
least transitions, against +52.1 ps measured), so under that bound the models
read the reset pins up to 222 ps optimistic. Three ways were tried on run-08's
layout, each judged by the model check:

=====================================  ================  ================
Reset arcs                             ``rst_dpd_n`` SS  ``presetn`` SS
                                       (func / shift)    (func / shift)
=====================================  ================  ================
model from propagated clocks           +214.8 / +214.7   +154.6 / +221.8
model from ideal clocks, no slew       -12.3 / --        -4.8 / --
ideal, each clock's stage slew         +2.9 / +2.9       under 2 / +10.1
measured (``flow/reset_arcs.tcl``)     -1.1 / -1.1       -0.7 / -0.7
=====================================  ================  ================

Model minus flat block, slack in ps; at FF the measured arcs give -1.2 and
-0.7 ps. With ideal clocks the setup time of the first synchronizer stage is
read at a clock slew of zero (39.9 ps against 28.1 ps at the 39.2 ps slew that
the tree gives it); one ideal slew a clock cannot serve ``scan_clk``, whose
stages see 18.0 and 39.2 ps. The measured arcs are the bound less the worst
slack from each reset pin, for each data edge at eight input transitions, with
the clocks propagated. ``make timing-models-selftest`` now also shows the check
failing on the model before those arcs were written.

OpenROAD's own ``write_timing_model``, run on the DEF and SPEF of the same
layout, missed the flat block by up to 48.6 ps on other ports (1,824 checks
over 2 ps), so the router keeps writing the models.

The six APB rows were traced on the same layout. At ``apb_pwrite`` (hold, func
SS) the router's timer gives the flat block 71.6 ps, the model 71.8 ps and
OpenSTA 79.4 ps: OpenSTA times the AO332x1 of the APB decode at 29.8 ps, the
router at 22.2 ps, with the same slew and load. At ``apb_penable`` (setup,
shift SS) OpenSTA carries a 46.0 ps slew out of a NAND2x1, the router 24.5 ps,
and the next gate is 4.1 ps slower. ``apb_paddr[2]`` and ``apb_pwdata[4]`` run
through the same decode; ``apb_pwdata[11]`` and ``apb_pwdata[12]`` were not
traced.

DRC windows
-----------

The sign-off's DRC check runs the kit's flow deck on 36 of the die's 144
windows (a grid of 24 x 6 over the outline), drawn by a seed. To see the rest,
``signoff run signoff/raffia_dpd.toml --only drc --seed N`` ran on the 1313b47
clone's layout (the same GDS as release 1.0) for seeds 1 to 30 and 33 to 38,
each with its own ``--out``; the runs of seeds 31, 32, 39 and 40 were stopped
unfinished. Every run passed, with no marker in a judged rule (28,592 to
31,288 markers in the 13 or 14 rules that stock blocks break too, not judged).

``runs/drc_windows.py`` reads where each window lies from its streamed GDS
(the centre of the extent of the cell layer 25/0, since a window keeps every
shape that touches it) and tallies them. With the whole sign-off's own draw and
these 36::

    drc_windows: 141 of 144 windows checked; not checked: (3,1), (7,0), (9,0)

Windows are (column, row) from the south-west corner, 9.675 um square. The
draw is not uniform: after 21 draws 14 windows were still unseen, most of them
in the macro band, where a window holds fewer cells. The three windows left
lie in the macro band too: (3,1) at x 29 to 39 um, y 10 to 19 um, and (7,0) and
(9,0) on the south edge at x 68 to 77 and 87 to 97 um. They were not checked.
