run-12: the Liberty models' APB input arcs corrected to OpenSTA
================================================================

Run-12 changes the hand-off Liberty models of all four releases and nothing
else: no layout, netlist, SPEF, GDS or constraint file changes, and the
sign-off command's figures stay those of runs/signoff.csv. Its aim was the one
own check left open, the model check, which compares each model with the flat
block in OpenSTA and allows 2 ps.

Before
------

The models are written by the router's timer. With the reset arcs measured
(run-08) the check stood open on these rows of ``signoff/pending``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Release
     - Rows over 2 ps (model slack less the flat block's)
   * - 1.0 (run-08)
     - ``apb_pwrite`` hold -7.5 ps (func SS, shift SS), -3.7 ps (FF);
       ``apb_paddr[2]`` setup -2.7 to -4.3 ps; ``apb_pwdata[4]`` setup -3.0 ps
       (FF); ``apb_pwdata[11]`` setup -2.0 to -2.1 ps; ``apb_pwdata[12]`` setup
       -2.7 to -2.8 ps (FF); ``apb_penable`` setup +4.1 ps (shift SS)
   * - 1.1 (run-09)
     - ``apb_penable`` setup +3.72 ps (shift SS)
   * - 1.2 (run-10)
     - ``apb_penable`` setup +3.72 ps (shift SS)
   * - 1.2.1 (run-11)
     - ``apb_penable`` setup +3.32 ps (shift SS)

Lines of release 1.0's model check from the clean-clone run of decd671
(2026-12-24), before the correction::

    timing_models func_ss: apb_pwrite hold slack 79.35 ps flat, 71.83 ps in the model, -7.52 ps OPEN (listed in pending)
    timing_models shift_ss: apb_penable setup slack 5515.61 ps flat, 5519.71 ps in the model, +4.09 ps OPEN (listed in pending)

Cause
-----

Traced on run-08 (recorded there): the router's timer gives the flat block the
model's figure within 0.2 ps at these ports, so the models are faithful to the
timer that wrote them. OpenSTA differs in two cells of the APB decode. At
``apb_pwrite`` it takes another state-dependent arc of an AO332x1 (29.8 ps
against 22.2 ps at the same slew and load), and at ``apb_penable`` it carries
the worst slew of all arcs into a NAND2x1 output (46.0 ps against 24.5 ps) on
to the next gate. OpenROAD's own model writer, tried on run-08's layout,
missed the flat block by up to 48.6 ps on other ports (release 1.0 record), so
the rows had stood in ``signoff/pending`` with their figures since run-08.

OpenROAD's own model writer, again
----------------------------------

OpenSTA's own writer (``write_timing_model``) was tried again, on release
1.2.1's layout in the ``shift`` mode at SS, with the same constraints. The
model check on it::

    timing_models shift_ss: apb_penable setup slack 5489.22 ps flat, 5525.14 ps in the model, +35.92 ps FAIL
    timing_models shift_ss: apb_penable hold slack 69.88 ps flat, 82.38 ps in the model, +12.50 ps FAIL
    timing_models: FAIL, 470 faults at a tolerance of 2 ps; largest difference outside listed ports shift_ss 244.46 ps (244.46 ps with listed ports)

(the 244.46 ps is ``presetn`` setup, whose arcs that writer does not measure).
It is worse at every APB port, so the router's models stay.

Correcting the APB input arcs
-----------------------------

``flow/port_arcs.tcl`` runs in OpenSTA (OpenROAD with the corner's kit Liberty
and the mode's standalone constraints of that corner, without
``set_driving_cell``, as the model was written). For every input port that
``MODEL_CORRECTED_PORTS`` matches (``apb_*``, 47 inputs) it sets the input
transition to 0, 5, 10, 20, 40, 80, 160 and 320 ps in turn, for each data edge,
and records the worst setup and hold slack to each clock. It runs once on the
flat block (final DEF and SPEF) and once on a one-cell wrapper around the
model with the block's abstract. ``flow/port_arcs.py`` then moves each
setup and hold table of those ports by the model's slack less the flat block's,
interpolated at the table's data transition index, the same for every clock
transition. It stops, and writes no model, when the two sessions name
different clocks, ports or transitions; a splice of two mismatched sessions was
seen to stop with exit 2. ``tools/views.mk`` runs it after the reset arcs for
each model, so each release's views take eight more OpenROAD sessions.

The splice logs, from the working build's views of 2026-12-24::

    port_arcs: apb_paddr[10] setup_rising pclk rise: moved by -5.06 ps at the least transition, -5.08 ps at the largest
    port_arcs: wrote build/views/raffia_dpd_func_ss.lib, 148 tables of 37 ports

37 of the 47 inputs have constraint arcs (the others end at no register), 148
tables in each model. The moves, over all four models of a release:

=========  =================
Release    Moves (ps)
=========  =================
1.0        -15.55 to +4.41
1.1        -6.41 to +3.80
1.2        -6.41 to +3.80
1.2.1      -6.41 to +3.40
=========  =================

A negative move loosens a table that the writer had made tighter than
OpenSTA's flat block; a positive one tightens a table that was optimistic.

After
-----

The model check on each release's corrected views, largest difference over
all ports of each model, from runs of ``checks/timing_models.py`` on the
working build on 2026-12-24 (the pending rows still listed, so those runs
ended in FAIL on rows listed but met; the rows were then taken out):

=========  ========  ========  ========  ========
Release    func SS   func FF   shift SS  shift FF
=========  ========  ========  ========  ========
1.0        1.50 ps   1.63 ps   1.61 ps   1.67 ps
1.1        1.70 ps   1.63 ps   1.86 ps   1.67 ps
1.2        1.70 ps   1.63 ps   1.85 ps   1.67 ps
1.2.1      1.70 ps   1.63 ps   1.86 ps   1.67 ps
=========  ========  ========  ========  ========

The largest difference at an APB input is -0.71 ps (``apb_pwdata[19]`` setup,
func SS) in releases 1.0 to 1.2 and -0.70 ps in release 1.2.1, and at an APB
output +0.82 ps (``apb_pready`` setup, func SS, release 1.0). The largest of
all is at ``scan_in[14]``, which the correction does not touch. All nine rows
of ``signoff/pending`` were taken out, and the file is empty.

``make timing-models-selftest`` gains a case: the check run on release 1.0's
model as it stood before the correction fails on ``apb_pwrite``::

    timing_models func_ss: apb_pwrite hold slack 79.35 ps flat, 71.83 ps in the model, -7.52 ps FAIL

Weaknesses
----------

* At the corrected ports the check's agreement is partly by construction: the
  correction and the check read the same timer on the same layout, with the
  check's SDC files differing from the correction's only by the driving cells.
  What the check shows there is that the splice and interpolation keep the
  measured slack, not that the model is independently right.
* The correction is one offset for each port, data edge and clock edge, read
  at the constraints' loads. The tables' dependence on clock transition, and
  the output arcs, stay as the router's timer wrote them.
* Only ports matched by ``MODEL_CORRECTED_PORTS`` are corrected. A later fix
  that changes the cells on another port's path can open rows again.

Confirmation from a clean clone
-------------------------------

The runs above were on the working build. The clean-clone ``make signoff`` of
commit 5924bfc, which carries the correction and the empty pending list, is
recorded in ``runs/release-1.2.rst``.
