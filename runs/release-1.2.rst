Releases 1.0 to 1.2.1: clean-clone sign-off
===========================================

``make signoff`` builds and signs off releases 1.0, 1.1, 1.2 and 1.2.1 in
turn, each with its own verdict. This record holds the runs of it on a fresh
clone, with ``build/`` and ``HOME`` empty, on the project's 15-core machine.

Run of commit decd671
---------------------

Started 2026-12-24 08:46 UTC, beside other work on the machine (the views of
run-12 and their trial model checks). It ran from synthesis to the end in
14,665 s and exited 0. Commit decd671 precedes run-12: its models are the
router's uncorrected ones and its ``signoff/pending`` held the model check's
nine APB rows, which its own checks therefore report as OPEN.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Release
     - Verdict
     - Its part
     - From the start
   * - 1.0
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels not
       applicable), record 26 of 26
     - 3,003 s
     - 3,003 s
   * - 1.1
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and levels not
       applicable), record 28 of 28
     - 4,896 s
     - 7,899 s
   * - 1.2
     - SIGNOFF PASS, 31 checks passed, record 28 of 28
     - 2,580 s
     - 10,479 s
   * - 1.2.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28
     - 4,177 s
     - 14,656 s

The times of each part are read from the end times of the sign-off reports.
The longest checks of the command::

    release 1.0    PASS  drc          3 of 3 items passed, 824 s
    release 1.1    PASS  equiv        6 of 6 items passed, 2448 s
    release 1.2    PASS  drc          3 of 3 items passed, 810 s
    release 1.2.1  PASS  equiv        6 of 6 items passed, 2081 s

The fresh global routes of the ECO layouts gave 0 overflow on every layer, and
each left its database unchanged::

    overflow: trap_readback total 0 (M2 0, M3 0, M4 0, M5 0, M6 0, M7 0; max H 0, max V 0), fresh global route of 6_final.odb

Every own check of every release exited 0. The model check reported OPEN on
the rows then listed (release 1.0: 16 checks on six ports, 7.52 ps at most;
releases 1.1 and 1.2: ``apb_penable`` +3.72 ps; release 1.2.1: +3.32 ps), which
run-12 then removed. The earlier estimate of about 5.5 hours (release 1.1
record) was high: the two multiplier proofs took 2,448 and 2,081 s.

Run of commit 5924bfc
---------------------

Started 2026-12-24 14:40 UTC. Commit 5924bfc carries run-12's correction of
the models' APB input arcs, the empty ``signoff/pending`` and release 1.1's
bench on both routed netlists among release 1.2.1's own checks. ``.ci/run`` ran
beside it for its first 21 minutes. Later commits change only documents and
records.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Release
     - Verdict
     - Its part
     - From the start
   * - 1.0
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels not
       applicable), record 26 of 26
     - 4,176 s
     - 4,176 s
   * - 1.1
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and levels not
       applicable), record 28 of 28
     - 5,585 s
     - 9,761 s
   * - 1.2
     - SIGNOFF PASS, 31 checks passed, record 28 of 28
     - 3,440 s
     - 13,201 s
   * - 1.2.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28
     - 6,686 s
     - 19,887 s (exit 0)

Every own check of every release exited 0, the model check with no row
listed::

    release 1.0    timing_models: PASS every model within 2 ps; largest difference outside listed ports func_ss 1.50 ps, func_ff 1.63 ps, shift_ss 1.61 ps, shift_ff 1.67 ps
    release 1.2.1  timing_models: PASS every model within 2 ps; largest difference outside listed ports func_ss 1.70 ps, func_ff 1.63 ps, shift_ss 1.86 ps, shift_ff 1.67 ps

(the "with listed ports" figures, equal to these, are left out). Release 1.1's
bench on the routed netlists::

    bench_netlist: 12 passed, 0 failed, 0 could not run (trap_decay)
    bench_netlist: TRAP ONLY apb (trap_readback, 5 s): every one of 58 errors is a TRAP read that differs in [11:8] alone
    bench_netlist: TRAP ONLY both_resets (trap_readback, 3 s): every one of 6 errors is a TRAP read that differs in [11:8] alone
    bench_netlist: TRAP ONLY random:7 (trap_readback, 7 s): every one of 7 errors is a TRAP read that differs in [11:8] alone

The fresh global routes of the three ECO layouts gave 0 overflow on every
layer. The multiplier proofs of ``equiv`` took 2,300 s for release 1.1 and
3,248 s for release 1.2.1. The whole run took 19,887 s (5.5 hours) and exited
0; against decd671's 14,665 s, the model correction's sessions, the netlist
bench and the CI run beside it account for part of the difference, which was
not split further. It is one clean-clone ``make signoff`` with SIGNOFF PASS
for all four releases and every own check passing.
