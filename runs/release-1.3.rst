Releases 1.0 to 1.3: clean-clone sign-off
=========================================

``make signoff`` builds and signs off the four 1 GHz releases and the 1.2 GHz
grade (release 1.3). The 1 GHz releases build in turn, each on the layout of
the one before, and each one's command starts in the background once its build
is done; the grade builds and signs off beside them from the start. This record
holds the run of it on a fresh clone, with ``build/`` and ``HOME`` empty, on
the project's 15-core machine.

Run of commit e9f3074
---------------------

Started 2026-12-24 23:23 UTC, beside other work on the machine (the grade's
trial sign-off runs and two CI runs of clean clones). The grade's first
attempt in this run built its layout, views and own checks in 32 minutes and
then stopped at its model check, which compared the grade's standalone
constraints with the 1 GHz sign-off constraints (328 false faults of 167 ps).
Commit 805ad77 gave the check the layout's own constraints and commit 780cebd
named the grade's bench runs with their period in its planted faults. Both
were pulled into the clone at 00:09, and ``make signoff-release-1.3`` was run
again in it, beside the 1 GHz chain, reusing the layout and views already
built. The 1 GHz releases' later sub-makes read the updated files too, which
change nothing for them (the model check's constraints are the default ones).

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Release
     - Verdict
     - Build done
     - Command done
   * - 1.0
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels not
       applicable), record 26 of 26
     - 00:02 (39 min)
     - 00:56
   * - 1.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, ``equiv`` 3,506 s
     - 00:43
     - 01:42
   * - 1.2
     - SIGNOFF PASS, 31 checks passed, record 28 of 28
     - 01:05
     - 01:57
   * - 1.2.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, ``equiv`` 2,932 s
     - 01:42
     - 02:36
   * - 1.3
     - SIGNOFF OPEN, 26 checks passed, open only the bench items of
       ``signoff/pending`` (bench, coverage, mutants, gatesim), record 18 of
       18, faults 3 of 3
     - 23:55 first attempt, then 00:09 again
     - 01:00
   * - drop-in
     - ``drop_in: PASS``, the grade's abstract against release 1.2.1's
     - --
     - 02:37

The run ended at 02:37 after 11,643 s and exited 0. Every own check of every
release passed (60 summary lines, each with exit 0), release 1.0's second ECO
round changed nothing, release 1.1's netlist difference found only the scan
outputs changed, release 1.2.1's netlist bench and its self-test passed, and
the fresh global routes of the three ECO layouts and of the grade found 0
overflow on every layer. The commands of releases 1.0 to 1.2 overlapped the
builds of the releases after them, so the whole run took 59% of the 19,887 s
of commit 5924bfc's run, which built and signed off four releases one after
another, while it signed off five.

The grade's layout is bit-identical to the working build's (the final
database's SHA-256 begins 10982516950bc33c in both), and the record check found
all 18 of its recorded figures again. Its own checks all passed, with the
figures of run-14, and so did its overflow (0 on every layer) and the drop-in
check against release 1.2.1's abstract. The grade's verdict is SIGNOFF OPEN,
with only the bench items of ``signoff/pending`` open.

Run of commit 60b6b17
---------------------

Commit 60b6b17 carries the bench's exact clock and its check, the empty
``signoff/pending`` and the grade's record of run-15; ``make signoff`` fails
from this commit on unless every release reads SIGNOFF PASS and the drop-in
check passes. Started 2026-12-25 04:13 UTC on a fresh clone with ``build/`` and
``HOME`` empty. Beside it ran the grade's release run (04:13 to 04:37), the
last three minutes of one CI run of a clean clone and the whole of another
(04:40 to 05:00), probes of the grade's DRC draws from 05:56 and its DRC runs
(``--only drc``, two to four at a time of two threads each) from 06:12.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18 18

   * - Release
     - Verdict
     - Build done
     - Command done
   * - 1.0
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels not
       applicable), record 26 of 26, faults 10 of 10
     - 04:51
     - 05:38
   * - 1.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, ``equiv`` 2,480 s
     - 05:26
     - 06:20
   * - 1.2
     - SIGNOFF PASS, 31 checks passed, record 28 of 28
     - 05:47
     - 06:31
   * - 1.2.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, ``equiv`` 3,223 s
     - 06:21
     - 07:19
   * - 1.3
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels not
       applicable), record 28 of 28, bench 17 of 17, coverage 3 of 3, mutants
       2 of 2, gatesim 24 of 24, faults 3 of 3
     - --
     - 05:23
   * - drop-in
     - ``drop_in: PASS``, the grade's abstract against release 1.2.1's in
       outline, 252 pins and their places
     - --
     - 07:20

The run ended at 07:20 after 11,241 s and exited 0, with every verdict SIGNOFF
PASS. All 60 own-check lines of the five layouts exit 0, release 1.0's second
ECO round changed nothing, release 1.2.1's netlist bench and its self-test
passed, and the fresh global routes of the three ECO layouts and of the grade
found 0 overflow on every layer, each leaving its database unchanged.

The grade's final database and DEF have the SHA-256 sums that run-14 wrote in
the working build (``10982516950bc33c...`` and ``0670e8a4ccaf5f78...``), and
``runs/gds_compare.py`` finds its GDS the same as run-14's in all 5,733,709
records, 223 BGNLIB/BGNSTR records differing in their time stamps alone. Its
own checks gave run-14's figures: trap loop +69.3 ps in 833 ps, clock tree
281.6 ps insertion and 24.4 ps skew at worst, SLVT 13.73% of 40,978 cells,
hold buffers 0.80%, every model within 1.44 ps.

The bench logs of releases 1.0 to 1.2.1 in this run equal those of the run of
commit e9f3074 above, made with the bench's old clock, apart from the clock
check's two lines (``runs/compare_bench_logs.py``: 12 of 12 runs the same for
each of the four configurations).
