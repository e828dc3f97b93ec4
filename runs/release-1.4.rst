Releases 1.0 to 1.4: clean-clone sign-off
=========================================

``make signoff`` builds and signs off the four releases of the 1 GHz chain
(1.0, 1.1, 1.2, 1.2.1), the 1.2 GHz grade (release 1.3) and release 1.4, the
gated table clocks. Releases 1.0 to 1.2.1 build in turn, each on the layout of
the one before, and each one's command starts in the background once its build
is done; releases 1.3 and 1.4 build and sign off beside them from the start.
The two drop-in checks compare the grade's and release 1.4's abstracts with
release 1.2.1's. This record holds the run of it on a fresh clone of commit
4d3da04, with ``build/`` and ``HOME`` empty, on the project's 15-core machine.
Later commits change only documents and records, the phase power rule and the
records' tables.

Run of commit 4d3da04
---------------------

Started 2026-12-25 10:05 UTC, beside other work: a CI run of another clean
clone for its first half hour, the working build's phase power runs and the
release option's run of release 1.4, and release 1.4's further DRC draws at a
lower priority.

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
     - 10:51 (46 min)
     - 11:45
   * - 1.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, ``equiv`` 2,852 s
     - 11:32
     - 12:30
   * - 1.2
     - SIGNOFF PASS, 31 checks passed, record 28 of 28
     - 11:55
     - 12:42
   * - 1.2.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, ``equiv`` 2,846 s
     - 12:30
     - 13:24
   * - 1.3
     - SIGNOFF PASS, 30 checks passed, record 28 of 28, faults 3 of 3
     - --
     - 11:29
   * - 1.4
     - SIGNOFF PASS, 30 checks passed, record 28 of 28, ``equiv`` 559 s,
       faults 3 of 3
     - --
     - 11:39
   * - drop-in
     - ``drop_in: PASS`` for the grade's and for release 1.4's abstract against
       release 1.2.1's: outline, 252 pins and their places
     - --
     - 13:24

The run ended at 13:24 with exit 0 after 11,946 s, ``build/logs/summary.txt``
reading SIGNOFF PASS for every release and PASS for both drop-in checks::

    release-1.2.1  exit 0    SIGNOFF PASS raffia_dpd_trap_readback: 31 passed; not applicable: antenna, rebuilt, levels
    release-1.4    exit 0    SIGNOFF PASS raffia_dpd_gated_tables: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    gated-drop-in  exit 0    drop_in: PASS; build/gated_tables/views/raffia_dpd.lef matches
                             build/trap_readback/views/raffia_dpd.lef in outline, 252 pins and their places

Every layout that this run built is the working build's, bit for bit in its
DEF: release 1.4's final DEF has SHA-256 3f498abb..., and release 1.0's
(1952878a...) and release 1.3's (0670e8a4...) are those recorded before the
clock tree hooks changed for release 1.4. Release 1.4's own build in this run
made its views, own checks, the lockstep run's long form, the edge counts on
its final netlist and the overflow, each passing.
