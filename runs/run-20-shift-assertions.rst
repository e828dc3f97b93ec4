run-20: the design's assertions in the shift mode
=================================================

An RTL simulation of a scan shift stopped at the second rising edge of
``scan_clk`` with a failed assertion in ``u_apb_regs``, in every release. This
run turns every assertion of the design off in test mode, in the sources of all
seven releases, adds a scan shift run to the bench, and shows that no netlist
or layout changed.

Cause
-----

``scan_en`` drives the test enable of every clock gate. The chains are stitched
in layout, so in the RTL a shift runs every gated register on ``scan_clk`` with
its functional input. The commit gate then opens at every edge, the request
toggles, the pending flag rises and the committed word changes under it.
``test_mode`` holds the internal resets inactive, and ``!rst_n`` was the only
condition that turned the assertions off. On release 1.4's sources, with random
``scan_in``, APB and sample inputs from the first ``scan_clk`` edge, the
project's simulator reported 637 failures of each of two assertions, the first
at the third rising edge (181.7 ns, ``dpd_apb_regs.sv`` line 286 in
``u_apb_regs``) and the other 10 ns later (``dpd_config_sync.sv`` line 99 in
``u_config_sync``), and Verilator, as sign-off builds the bench, stopped at the
first::

    [182000] %Error: dpd_apb_regs.sv:286: Assertion failed in raffia_dpd_tb.dut.u_apb_regs: 'assert' failed.

These are ``word_held_while_pending`` and ``word_stable_at_load``. The other
assertions (``write_enable_one_cycle``, ``decay_select_one_hot``,
``copy_equals_state``, ``select_one_hot``, ``committed_select_one_hot``) had no
qualifier for test mode either.

Change
------

Every assertion has ``test_mode`` in its disable condition. The one-hot checks
of the decay select, which wait until the synchronized reset has been high for
three edges, count an edge in test mode as one in reset, because the
synchronizer holds whatever the shift left in it for two edges after
``test_mode`` falls. ``dpd_apb_regs`` and ``dpd_trap_state`` take ``test_mode``
as an input, the latter through ``dpd_datapath``. The interface and the
integration notes now ask for both reset pins to be low before ``test_mode``
returns to 0, so that no functional edge meets the shifted state outside a
reset.

Release 1.0's RTL and the bench are frozen, so the change is a patch for each
source set, applied last to each release's copy:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Patch
     - Copies
   * - ``eco/shift_assertions_rtl.patch``
     - release 1.0, in ``build/base/src``, which ``design.json`` now names
   * - ``eco/shift_assertions_trap_decay_rtl.patch``
     - releases 1.1 and 1.2
   * - ``eco/shift_assertions_trap_readback_rtl.patch``
     - releases 1.2.1, 1.3, 1.4 and 1.5
   * - ``eco/shift_bench.patch``
     - every copy's bench

Every patch applies without fuzz, and each planted fault of the sign-off
configurations still applies ahead of the mend.

The scan shift run
------------------

``+test=scan_shift`` powers up as every run does, stops ``clk_dpd`` and
``pclk`` low, sets ``test_mode`` and then ``scan_en``, and shifts for 640
``scan_clk`` cycles: 320 with random ``scan_in``, APB and sample inputs, then
320 with ``scan_in`` held while the other inputs stay random. It checks
``apb_pready`` = 1 at both edges of every cycle, and in the last 20 cycles that
``scan_out`` is known and constant, which holds on the RTL, where it is tied
low, and on a stitched netlist, whose chains are at most 299 flops long. It
then stops ``scan_clk``, clears ``scan_en``, pulls both reset pins low, clears
``test_mode``, restarts the functional clocks and holds both resets for their
minimum lengths, reads ID and STATUS, loads the tables and lags and commits
twice under random traffic checked by the bench's model. It takes about 18 us
of simulated time, 0.1 to 0.3 s in Verilator and 0.8 to 1.6 s in the
project's simulator.

The bench holds twelve runs, the most that sign-off takes, so every sign-off
configuration names the run with seeds 1 and 2 as an extra bench, which its
coverage and mutant checks run. ``make shift-runs`` runs it with the
assertions in the project's simulator, in four states, with seeds 1 and 2 on
the sources of releases 1.0, 1.1, 1.2.1, 1.3 (at 0.833 ns) and 1.4. It is part
of ``make ci`` and gives its own verdict line in ``make signoff``.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Sources before the mend
     - Sources after the mend
   * - project's simulator, seeds 1 to 3, releases 1.0, 1.1, 1.2.1, 1.4
     - fails, 1,274 assertion failures each
     - passes, also at 0.833 ns
   * - Verilator as sign-off builds it, with and without ``--assert``
     - fails at 182 ns
     - passes, also at 0.833 ns
   * - the checks' self-test, ``checks/bench_run.sh --unpatch``, releases
       1.0, 1.1, 1.2.1, 1.4
     - exit 1, ``bench_run: FAIL +test=scan_shift +seed=1``
     - (``make shift-runs``) 10 of 10 runs pass
   * - sign-off ``--only design,bench,coverage``, release 1.0
     - ``coverage`` fails: ``run test=scan_shift,seed=1 of raffia_dpd_tb
       does not pass: %Error: dpd_apb_regs.sv:239: Assertion failed``
     - ``coverage`` passes, 100% of lines and branches

The twelve existing runs give the same logs with the patched bench in the
project's simulator, on every mended copy. ``checks/bench_run.sh`` now runs the
design's bench, so the two bad inputs of the bench's clock check were written
again against release 1.0's patched bench; they fail with the same lines as
before.

Netlists and layouts
--------------------

Assertions are not synthesized, and the added inputs drive nothing once the
hierarchy is flattened. Synthesis of the mended sources gives netlists
bit-identical to those of the sources before the mend:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Synthesis
     - SHA-256 of the netlist, before and after
   * - release 1.0
     - ``5b0e7c80a83bb2fe...``
   * - release 1.1
     - ``125c7f07b9032370...``
   * - release 1.2.1
     - ``7653bce63c348cd0...``
   * - release 1.3
     - ``b2a9c1abf4a16d43...``
   * - releases 1.4 and 1.5
     - ``0b1160e5697efb65...``

The layout stages read the netlist by content, so no layout was rebuilt.

Whole sign-off
--------------

``make signoff`` ran on a fresh clone of commit a0b93ef, with ``build/`` and
``HOME`` empty, from 03:52 to 06:06 UTC on 2026-12-26 (8,025 s, exit 0),
beside a CI run of another clean clone of the same commit for its first 26
minutes. Later commits change documents and records only.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Release
     - Verdict
     - ``equiv``
   * - 1.0
     - SIGNOFF PASS, 30 checks passed, record 26 of 26, faults 10 of 10
     - 422 s
   * - 1.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, faults 3 of 3
     - 1,846 s
   * - 1.2
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, faults 3 of 3
     - 92 s
   * - 1.2.1
     - SIGNOFF PASS, 31 checks passed, record 28 of 28, faults 3 of 3
     - 1,653 s
   * - 1.3
     - SIGNOFF PASS, 30 checks passed, record 28 of 28, faults 3 of 3
     - 490 s
   * - 1.4
     - SIGNOFF PASS, 30 checks passed, record 28 of 28, faults 3 of 3
     - 335 s
   * - 1.5
     - SIGNOFF PASS, 30 checks passed, record 28 of 28, faults 3 of 3
     - 170 s

Both drop-in checks, the abutment check and the scan shift runs (10 of 10)
passed, and the record check found every figure of ``runs/signoff.csv`` again:
setup, hold and power are those of run-08 to run-19 to the last digit. The
sign-off's ``rtl`` check compared the mended sources with each synthesized
netlist, with ``scan_en`` and ``test_mode`` at 0, and as before left 85 to 94
of its 15,108 to 15,412 compare points to 20,000 random cycles, so it is not a
full proof. ``equiv`` compared each layout's netlist with its synthesis. The
project's own equivalence check proved the mended sources equal to release
1.1's final netlist in the whole sign-off, and to the placed netlists of
releases 1.0, 1.3, 1.4 and 1.5 in the CI run of a0b93ef. The bit-identical
netlists above are the stronger evidence.

Every final DEF is bit-identical to the working build's of this session, which
was made from commit f980e96 before the mend (releases 1.0, 1.3, 1.4 and 1.5)
or from the mended sources before the bench patch (releases 1.1 to 1.2.1), and
those of releases 1.0, 1.3, 1.4 and 1.5 equal the SHA-256 sums recorded at
their release:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Release
     - SHA-256 of the final DEF begins
   * - 1.0
     - ``1952878abbd7d6fd``
   * - 1.1
     - ``f3c29002885dcf5c``
   * - 1.2
     - ``9f489f8c850d9d51``
   * - 1.2.1
     - ``b6c7b921b500df32``
   * - 1.3
     - ``0670e8a4ccaf5f78``
   * - 1.4
     - ``3f498abb2c8e4684``
   * - 1.5
     - ``aa646254e0e4e136``

With the extra bench the mutant checks caught 30 of 30 and 20 of 20 (releases
1.0 and 1.3) and 30 of 30 and 18 of 20 (releases 1.4 and 1.5, the two
``read_last`` survivors of run-17), and coverage reached 100% of lines and
branches in every release. The grade's survivor of run-15, lane 0's Q
saturation limit moved to 32,751, is now caught, by
``test=scan_shift,seed=1``, whose full-scale traffic after the shift reaches
the rounded values 32,752 to 32,767. A release judges the design's own twelve
runs alone, which give the grade 96.7% of its draw as before. ``.ci/run``
passed on the clean clone of a0b93ef in 1,533 s. On the same clone,
``signoff run signoff/raffia_dpd_compact.toml --release`` then gave SIGNOFF
PASS for the delivered release 1.5, with 30 checks passed and the record check
finding all 28 figures again.

What was not checked
--------------------

* The trap-state assertions and ``committed_select_one_hot`` never fired on
  the sources before the mend in these runs, so the scan shift run shows only
  that the mend leaves them quiet, not that they fired before it.
* The run shifts only. A capture (``test_mode`` = 1, ``scan_en`` = 0) is not
  simulated, although the assertions are off there too.
* On the RTL the ``scan_out`` check shows only a known, constant value, since
  the chains are stitched in layout, and the ``apb_pready`` check cannot tell
  the ``test_mode`` term of the reset from the synchronizer, since
  ``presetn`` stays high through the shift. Chain lengths and data through the
  chains remain the scan shift simulation's (``checks/scan_shift.py``).
* In a trial of ``make mutants`` beside other runs the sign-off's mutant check
  once failed to start a bench run (``Text file busy`` from ``prlimit`` on the
  run's script). A repeat passed, and neither the CI run nor the whole
  sign-off met it again.
* DRC was not drawn again: the layouts are bit-identical to the signed-off ones.
