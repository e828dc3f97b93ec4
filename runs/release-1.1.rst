Release 1.1: clean-clone sign-off
=================================

``make signoff`` ran on a fresh clone of commit 304c11d, with ``build/`` and
``HOME`` empty, on the project's 15-core machine beside other work (the
release 1.2 and 1.2.1 layouts, their sign-off runs and DRC draws). That commit
builds releases 1.0 and 1.1, each with its own verdict. It ran from synthesis
to the end in 9,847 s and exited 0.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Release
     - Verdict
     - Time from the start
   * - 1.0
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels not
       applicable)
     - about 4,000 s
   * - 1.1
     - SIGNOFF PASS, 31 checks passed (antenna, rebuilt and levels not
       applicable), record 28 of 28
     - 9,847 s

The lines of release 1.1's part::

    trap-decay-netlist-difference: PASS, only the scan outputs differ
    [eqcheck] Verdict: EQUIVALENT (exit 0)
    timing_models      exit 0    timing_models: OPEN (1 checks on ports listed in pending)
    PASS  equiv        6 of 6 items passed, 2958 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS raffia_dpd_trap_decay: 31 passed; not applicable: antenna, rebuilt, levels

The run before it, on a clone of f16335a, had stopped at the netlist difference
of the patched synthesis and the ECO netlist, which could not read the scan
output ports (fixed in 304c11d). The ECO layout of this run is bit-identical
to the working build's, as before.

Most of release 1.1's time is the sign-off command's ``equiv`` (2,958 s), which
proves the interpolators' multipliers, rebuilt by the patched synthesis in
another structure, against release 1.0's. Release 1.2.1's configuration has the
same proof to make (3,319 s in run-11), while release 1.2's compares with
release 1.1's final netlist and takes 226 s. From the times of this run and of
run-10 and run-11, a clean-clone ``make signoff`` of the four releases needs
about 5.5 hours at this load (about 4,000 s for release 1.0, 5,850 s for 1.1,
3,600 s for 1.2 and 6,000 s for 1.2.1), over an hour and a half of it in the
two proofs. It has not been run. A patched synthesis that keeps the untouched
units' structure from release 1.0's netlist would shorten both proofs; it was
not tried.
