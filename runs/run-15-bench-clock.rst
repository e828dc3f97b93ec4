run-15: the bench's exact clock and the grade's sign-off
========================================================

The 1.2 GHz grade (release 1.3) was laid out and signed off in run-14 but for
the bench: ``+test=commit`` and ``+test=handshake_reset`` failed at
``+period_ns=0.833`` on the RTL and both netlists, and coverage and mutants
could not run. This run changes the bench's clock generation, and nothing else
in the bench, and signs the grade off on run-14's layout, which is not rebuilt.

Cause
-----

The bench toggled ``clk_dpd`` every ``period_ns / 2``. At 0.833 ns its 1 ps
precision rounds each half to 417 ps, so the clock ran at 834 ps, while the
bench computes the ``clk_dpd`` edge on which it puts a ``pclk`` edge (the
commit synchronizer's late landing) on an 833 ps grid. In the grade's commit
run of the clean-clone sign-off of commit e9f3074 the sign-off's own clock probe
read::

    SIGNOFF clock clk_dpd 0.834000 58511
    FIGURE commit_early_landings 12
    FIGURE commit_late_landings 0
    ERROR clk_dpd cycle 58512 pclk cycle 4880 (48799.01 ns): the commits did not land at both e3 and e4

and the handshake_reset run ended with ``commit_late_landings 0`` and
``presetn_pclk_late_clears 0``.

Change
------

Commit 8b9a6cb changes ``tb/raffia_dpd_tb.sv`` in two places against the bench
as locked at commit 60e0a2b (59 lines added, 2 removed): the clock generation
and its check, and one call of the check at the end of the run.

* ``clk_dpd`` is low for ``period_ps / 2`` and high for the rest: 416 and
  417 ps at 0.833 ns, 500 and 500 ps at 1 ns (as before). Its rising edges lie
  at ``period_ps / 2 + n * period_ps``, where ``to_clk_edge`` and the reset
  tasks put them.
* A period that the 1 ps grid cannot hold ends the run with an error at time 0.
* Every rising edge is checked against that grid; a miss ends the run.
* At the end of the run the bench prints the period measured from the first
  rising edge to the last against the period asked, and fails if they differ.

Both bench patches (releases 1.1 and 1.2.1) apply to the changed bench
unchanged, with line offsets of 52 and no fuzz; the vectors are unchanged.

The check on its bad inputs
---------------------------

``checks/bench_run.sh`` runs in the checks' self-test (commit 6c7de0a), on
release 1.0's RTL in the project's simulator. Each bad input fails as it
should:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - ``+test=workload +period_ns=0.8335``
     - ``ERROR ... (0.00 ns): bench: clk_dpd period 0.833500 ns is not a whole
       number of ps of at least 2``, BENCH FAIL
   * - the old generation (``tests/cases/bench/old_clock_generation.patch``),
       ``+test=commit +period_ns=0.833``
     - ``ERROR ... (0.42 ns): bench: clk_dpd rising edge 0 at 417 ps, 416 ps
       expected``, BENCH FAIL
   * - the old generation with the edge check off
       (``old_clock_without_edge_check.patch``), ``+test=workload
       +period_ns=0.833``
     - ``clk_dpd period 834 ps measured over 9011 cycles (7515174 ps from the
       first rising edge to the last), 833 ps asked`` and ``ERROR ... bench:
       clk_dpd ran 7515174 ps over 9011 cycles, 7506163 ps expected``, BENCH
       FAIL
   * - the changed bench, ``+test=commit +period_ns=0.833``
     - ``clk_dpd period 833 ps measured over 17858 cycles``, 5 early and 4 late
       landings, BENCH PASS

A first version of the edge check cast ``$realtime`` straight to an integer,
which the sign-off's simulator took in whole nanoseconds, so every run failed
at its first edge there ("rising edge 0 at 0 ps, 500 ps expected"); the time
now goes through a real variable. That version never landed.

The 1 GHz releases see no difference
------------------------------------

The bench items of releases 1.0, 1.1, 1.2 and 1.2.1 were run with the changed
bench (``signoff run ... --only bench``, 17 of 17 items each) and their run
logs compared with those of the clean-clone sign-off of commit e9f3074 by
``runs/compare_bench_logs.py``, which sets aside the check's two lines and the
simulator's path and wall-time lines:

.. code-block:: text

    raffia_dpd                 compare_bench_logs: PASS 12 runs the same apart from the clock check's lines
    raffia_dpd_trap_decay      compare_bench_logs: PASS 12 runs the same apart from the clock check's lines
    raffia_dpd_spare_cells     compare_bench_logs: PASS 12 runs the same apart from the clock check's lines
    raffia_dpd_trap_readback   compare_bench_logs: PASS 12 runs the same apart from the clock check's lines

The workload, commit and handshake_reset runs are among the 48. The same script
on the grade's logs before and after the change fails on all 12 runs (for
example ``commit_early_landings 12`` against ``7``), as it should. The record
checks of the 1 GHz releases are those of the clean-clone run below.

The grade at 0.833 ns
---------------------

Figures of the grade's bench at ``+period_ns=0.833`` (sign-off of commit
60b6b17's files on run-14's layout), beside release 1.2.1's at 1 ns (clean-clone
sign-off of commit e9f3074):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Grade, 0.833 ns
     - Release 1.2.1, 1 ns
   * - ``clk_dpd`` as the sign-off's probe reads it, commit run
     - 0.833000 ns over 58,581 cycles
     - 1.000000 ns over 49,126 cycles
   * - commit run: commit landings early / late
     - 7 / 6
     - 6 / 6
   * - commit run: trap landings early / late
     - 4 / 4
     - 4 / 4
   * - handshake_reset: commit landings early / late
     - 168 / 173
     - 169 / 173
   * - handshake_reset: ``presetn`` clears of the ``clk_dpd`` copy early / late
     - 57 / 57
     - 56 / 56
   * - handshake_reset: ``presetn`` first sampled by the first / second
       ``pclk`` edge
     - 282 / 6
     - 282 / 6
   * - handshake_reset: ``rst_dpd_n`` clears early / late
     - 144 / 144
     - 144 / 144
   * - netlist runs (synthesized and final, from three random starts and all
       ones)
     - 24 of 24
     - 24 of 24
   * - coverage: lines / branches
     - 180 of 180 / 58 of 58
     - 180 of 180 / 58 of 58
   * - mutants: all / control
     - 29 of 30 (1 proved equivalent) / 20 of 20
     - 30 of 30 (1 proved equivalent) / 20 of 20

Three counts differ by one between the periods. The runs place some of their
events in nanoseconds, so another period moves them across ``clk_dpd`` edges;
the cause of each difference was not traced further.

One mutant of the grade's draw survived: bit 4 of the constant in
``rounded > 22'sd32767`` of the round-and-saturate unit inverted, on lane 0's Q
output, which saturates rounded values of 32,752 to 32,767 too early. No run of
the bench gives that output such a value. The draw depends on the sources'
paths, so release 1.2.1's run drew other mutants, and this one was not run at
1 ns. The bench and vectors are locked, so the unit got a boundary test of its
own (commit f353be2, ``checks/round_saturate.sh``): every rounding edge of the
values 32,700 to 32,800 and their negations on both lanes, against the
rounding rule. It passes on the RTL and fails with either limit moved by 16
(90 errors each). The sign-off's count judges the bench alone and keeps the
mutant as a survivor, which the limits allow (at least 85% of all, 70% of
control).

Sign-off
--------

With ``signoff/pending`` empty (commit 4c4abfb):

* ``signoff run signoff/raffia_dpd_1200mhz.toml --record``: SIGNOFF PASS, 29
  checks passed (frozen, antenna, rebuilt and levels not applicable), 1,230 s
  on the working machine beside a CI run; bench 17 of 17, coverage 3 of 3,
  mutants 2 of 2, gatesim 24 of 24, faults 3 of 3, setup +26.9 ps at SS, hold
  +11.8 ps at FF. The record (commit 60b6b17) gains the bench's landing and
  clear figures; the workload power moves from 60.1868 to 60.2217 mW, its
  activity now taken over an 833 ps clock.
* ``signoff run signoff/raffia_dpd_1200mhz.toml --release``, after that: SIGNOFF
  PASS, 30 checks passed (the four above not applicable), the record check
  finding all 28 figures again, 1,424 s. As in run-14, the equivalence of the
  final netlist with the RTL rests at 92 of 15,228 compare points on 20,000
  random cycles rather than a proof (release 1.2.1: 86).

The layout is run-14's
----------------------

The grade's final database and DEF in the working build, which run-14 wrote,
have the SHA-256 sums ``10982516950bc33c...`` and ``0670e8a4ccaf5f78...``, the
same as in the clean-clone build of commit e9f3074. The GDS files differ in
892 bytes, all inside the time stamps that a GDS writer puts in its BGNLIB and
BGNSTR records: ``runs/gds_compare.py``, which compares the two files record by
record with those dates set aside, reads
``PASS 5733709 records the same; 223 BGNLIB/BGNSTR records differ in their
time stamps alone``. It fails on release 1.2.1's GDS (record 41, a structure
name) and cannot run on a cut copy.

The clean-clone run of commit 60b6b17 (``runs/release-1.3.rst``) built the
grade's layout afresh: its database and DEF have the same SHA-256 sums again,
and ``runs/gds_compare.py`` finds its GDS the same as run-14's in every record
but the 223 time stamps.

DRC windows
-----------

Run-14 left 28 of the die's 144 windows undrawn. The windows that each seed
draws were read from sign-off runs of ``--only drc --seed N`` stopped before
the deck, for seeds 1 to 38 (the draw of seed 1 read this way equals that of
its full run in run-14). Ten seeds together draw 25 of the 28: 4, 36, 13, 37,
26, 33, 21, 28, 25 and 24. Each ran in full and passed (3 of 3 items, 996 to
1,168 s at two threads), and ``runs/drc_windows.py`` over the sign-off's draw
and the 16 seeds reads::

    build/signoff/grade_drc_4/drc: 36 windows, 7 not seen before, 123 of 144 seen so far
    build/signoff/grade_drc_36/drc: 36 windows, 5 not seen before, 128 of 144 seen so far
    ...
    build/signoff/grade_drc_24/drc: 36 windows, 1 not seen before, 141 of 144 seen so far
    drc_windows: 141 of 144 windows checked; not checked: (3,1), (7,0), (9,0)

No draw read, the sign-off's own and those of seeds 1 to 38, reaches (3,1),
(7,0) or (9,0), the same three windows that no draw of the 1 GHz layouts
reached; they stay unchecked.
