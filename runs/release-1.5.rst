Releases 1.0 to 1.5: clean-clone sign-off
=========================================

``make signoff`` builds and signs off the four releases of the 1 GHz chain
(1.0, 1.1, 1.2, 1.2.1), the 1.2 GHz grade (release 1.3), release 1.4, the
gated table clocks, and release 1.5, the compact outline. Releases 1.0 to
1.2.1 build in turn, each on the layout of the one before, and each one's
command starts in the background once its build is done. Release 1.3 builds
and signs off beside them from the start, and releases 1.4 and 1.5 once
release 1.4's synthesis, which both read, is done. The two drop-in checks
compare the grade's and release 1.4's abstracts with release 1.2.1's, and the
abutment check release 1.5's with release 1.4's. This record holds the run of
it on a fresh clone of commit d59a02f, with ``build/`` and ``HOME`` empty, on
the project's 15-core machine. Later commits change documents and records,
the order in which CI makes the patched source copies, and the way a content
stamp is written (the same content, renamed into place), none of which a
layout or a sign-off reads.

Run of commit d59a02f
---------------------

Started 2026-12-25 15:49 UTC, beside other work: a CI run of another clean
clone for its first half hour, the release option's run of release 1.5 until
17:49, and two further DRC draws of release 1.5 at a lower priority after it.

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
     - 16:35 (46 min)
     - 17:29
   * - 1.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, ``equiv`` 2,410 s
     - 17:18
     - 18:13
   * - 1.2
     - SIGNOFF PASS, 31 checks passed, record 28 of 28
     - 17:38
     - 18:22
   * - 1.2.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, ``equiv`` 2,883 s
     - 18:12
     - 19:05
   * - 1.3
     - SIGNOFF PASS, 30 checks passed, record 28 of 28, faults 3 of 3
     - --
     - 17:14
   * - 1.4
     - SIGNOFF PASS, 30 checks passed, record 28 of 28, faults 3 of 3
     - --
     - 17:25
   * - 1.5
     - SIGNOFF PASS, 30 checks passed, record 28 of 28, ``equiv`` 1,215 s,
       faults 3 of 3
     - --
     - 17:23
   * - drop-in, abutment
     - ``drop_in: PASS`` for the grade's and release 1.4's abstracts against
       release 1.2.1's; ``abutment: PASS`` for release 1.5's against release
       1.4's, with its east edge at 208.926 um
     - --
     - 19:06

The run ended at 19:06 with exit 0 after 11,845 s, ``build/logs/summary.txt``
reading SIGNOFF PASS for every release and PASS for the three checks::

    release-1.5    exit 0    SIGNOFF PASS raffia_dpd_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    compact-abutment exit 0    abutment: PASS; build/compact/views/raffia_dpd.lef abuts as
                               build/gated_tables/views/raffia_dpd.lef does, with its east edge at 208.926 um

Every layout that this run built is the working build's, bit for bit in its
DEF. Release 1.5's final DEF has SHA-256 aa646254..., and release 1.0's
(1952878a...), release 1.3's (0670e8a4...) and release 1.4's (3f498abb...) are
those recorded before the clock tree hooks and the scan stitching changed for
release 1.5. Each release's build ran the column check after its overflow
measurement, release 1.0's for the first time, and every one passed with no
overflow:

.. list-table:: Busiest macro column of each release, column check on a fresh global route
   :header-rows: 1
   :widths: 25 25 50

   * - Release
     - Column
     - Share of its M6 tracks (694)
   * - 1.0
     - 5
     - 47.3%
   * - 1.1
     - 5
     - 47.4%
   * - 1.2
     - 5
     - 47.6%
   * - 1.2.1
     - 6
     - 46.5%
   * - 1.3
     - 4
     - 51.7%
   * - 1.4
     - 6
     - 48.1%
   * - 1.5
     - 7
     - 51.9%

Release 1.5's own build made its views, own checks, the edge counts on its
final netlist and the overflow, each passing.

DRC draws of release 1.5
------------------------

Besides the sign-off's own draw, seeds 1 and 2 (``signoff run
signoff/raffia_dpd_compact.toml --only drc --seed N``) passed, so the deck
has judged 77 of the die's 126 windows, all clean (``runs/drc_windows.py
--columns 21 --rows 6``). Seeds 3 and 4 were stopped unfinished to free the
machine, and 49 windows were not checked.
