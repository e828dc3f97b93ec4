Raffia-DPD design review
========================

The architecture was reviewed before any design work, by working concrete cases
through it and recomputing its budgets. Each finding below has the case that
failed, the fix now in the Raffia-DPD specification, and the test or run that
covers it. DR-17 to DR-19 come from the review of the later changes to the
tables, the scan modes and the output stage. DR-20 to DR-25 were found while
the layout was built. E-1 to E-5 come from the review of the plan for release
1.1, the programmable trap decay made as an ECO, and E-6 to E-12 from the review
of its RTL patch against the requirements and the specification. S-1 to S-5
come from the review of the plan for release 1.2 (spare cells) and release
1.2.1 (the first metal-only revision), and M-1 and M-2 from the review of
release 1.2.1's RTL patch against the requirements and the specification,
made before its ECO ran. G-1 to G-4 come from the review of the plan for
release 1.3, the 1.2 GHz grade. G-5 to G-9 come from one reviewer who was given
only the requirements and the specification with the grade's section, after
the trial layouts at placement densities of 0.65 to 0.58 (run-13, run-14) and
before the grade's final layout and its sign-off. G-10 was found by the grade's
sign-off. H-1 to H-3 come from the review of the plan for release 1.4, the
gated table clocks, before its RTL was written. I-1 to I-4 come from the
review of the plan for release 1.5, the compact outline, and stand in a
section of their own at the end. No requirement was relaxed.

Bench runs are named by their plusarg (``+test=lags`` and so on). A planted
fault is a patch in ``tests/faults/`` that re-creates a finding. The sign-off
faults check applies each one to a copy of the project and fails unless the
named bench run or check catches it. The layout and timing findings (DR-5 to
DR-8, DR-21 and DR-23) have no planted fault, because each shows only in a
placed or routed layout, which takes minutes for every fault. They are covered
by the floorplan check (DR-5), the clock-tree check (DR-7, DR-23), whose bad
input in the checks' self-test breaks the insertion and skew limits, and the
sign-off timing (DR-6, DR-8) and DRC (DR-21). The floorplan check's band test
is seen to fail in the checks' self-test on a compact layout whose datapath
band is packed to 74.1% against its 68% limit.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A magnitude lag of +8 on lane 0 needs pair *n* - 4 at the E7 select, but
       the index history ended at E6, so 8 of the 17 select inputs had no
       source.
     - Serious
     - The index history runs from E2 to E10, pairs *n* - 4 to *n* + 4 as seen
       from E7.
     - ``+test=lags`` (every lag on both lanes), ``+test=vectors``, planted
       fault ``index_history_short``
   * - DR-2
     - After a datapath reset in full-scale traffic, E2 still held 45,056, so
       *T* jumped to index 22 and took about 3,200 cycles to decay. A held E2
       pinned *T* in a gap, and an unknown E2 kept *T* unknown for ever.
     - Serious
     - Invalid and reset pairs enter as zero, the input, magnitude and history
       registers shift every clock, and *T* decays every clock.
     - ``+test=dpd_reset``, ``+test=trap``, four-state simulation after reset
       on the RTL and the final netlist, planted faults ``trap_valid_gated``
       and ``magnitude_held``
   * - DR-3
     - ``presetn`` released just after a ``pclk`` edge, and a write in the next
       two cycles completed while the synchronizer still held the registers
       clear. The write was lost, and a lost COMMIT leaves software polling.
     - Serious
     - ``apb_pready`` stays low until the ``pclk`` reset synchronizer releases,
       and a waiting transfer is decided at the release edge.
     - ``+test=apb_reset``, ``+test=both_resets``, ``+test=handshake_reset``
       (a transfer set up in the first cycle after ``presetn`` in every cycle
       of a commit handshake, with ``presetn`` first sampled at both the first
       and the second ``pclk`` edge), planted faults ``pready_in_reset`` and
       ``wait_decision_stale``
   * - DR-4
     - An asynchronous clear of the ``clk_dpd`` configuration copy lands inside
       the setup window of the E7 address flops, so branches and lanes take
       different configurations and a metastable address reaches a macro.
     - Serious
     - The copy is cleared synchronously by its own two-flop synchronizer of
       ``presetn``. The sample-lag pipeline follows it without a reset, and
       ``clk_dpd`` must run during ``presetn``.
     - ``+test=apb_reset`` with bank 1 and non-zero lags active,
       ``+test=handshake_reset`` (``presetn`` alone and with ``rst_dpd_n``, in
       every ``clk_dpd`` cycle of a commit handshake, with the commit landing
       at both the 13th and the 14th edge and the copy cleared at both the
       third and the fourth edge), planted fault ``config_async_clear``
   * - DR-5
     - About 5,100 of 6,500 um² of cells fell in a band with 6,413 um² free, 63
       to 80% at the start, while the other bands sat at 12 to 30%.
     - Serious
     - Bands are sized from each unit's synthesized area (first cut 0 to 15,
       15 to 40, 32 to 95 and 95 to 100%, since DR-25 0 to 10, 10 to 43, 43
       to 95 and 95 to 100%).
     - Utilization figure per band after placement, in the floorplan check
       (run-08: 41.8, 31.7, 59.4 and 39.0% from the west)
   * - DR-6
     - History flop, 17-to-1 sample select, 40 to 150 um of wire and the
       13 × 16 multiply in one stage came to 1,105 to 1,170 ps at SS with LVT.
     - Serious
     - The sample select and its wire take the whole E10 to E11 stage, and the
       multiply may take a third stage from the spare clocks.
     - Placed timing at SS (run-02: only E11 to E12 failed, by 13.6 ps, and
       it closed after the clock tree without a third stage), SLVT share
   * - DR-7
     - An RVT tree from the west pin along 245 um came to 390 to 445 ps of
       insertion, and a late macro offset of 100 ps added to it.
     - Serious
     - An LVT or SLVT trunk on M6 and M7 to a budget of about 305 ps, and macro
       offsets early only (0 to -100 ps).
     - Clock-tree check and offset list (run-06 layout: insertion 293.9 ps at
       SS, offsets -16 to -66 ps)
   * - DR-8
     - The budget per stage was overstated. After uncertainty, clock-to-output,
       setup, derates and skew, a stage across bands has 670 ps, and the E13 to
       E14 product gather (about 700 ps) fails it.
     - Serious
     - Stages are budgeted at 670 ps across bands and 746 ps inside one, with
       LVT or a transport stage from the spare clocks where needed.
     - Placed timing at SS, stage by stage
   * - DR-9
     - max + 3/8 min reaches 45,056, so the old index bits [15:11] never
       passed 22 and entries 23 to 31 were unreachable.
     - Minor
     - The magnitude clips at 32767, with index [14:10] and fraction [9:2],
       and *T* is split the same way.
     - Model self-test, ``+test=saturation``, ``+test=vectors``
   * - DR-10
     - Fraction 200 times slope +10 read as signed gives -560 in place of
       +2000.
     - Minor
     - Unsigned 8 × signed 8 multiply.
     - Model self-test, ``+test=saturation``, ``+test=vectors``
   * - DR-11
     - A datapath reset just after an edge left the last sample on the data
       outputs with ``dac_valid`` low.
     - Minor
     - Data is zero whenever ``dac_valid`` is 0. DR-19 moved the zeroing
       ahead of the output flops.
     - Every bench run checks the outputs in every cycle
   * - DR-12
     - With only the synchronizer's own clear held off in scan, a zero shifted
       through its second stage resets the domain in the middle of a shift.
     - Minor
     - Each reset synchronizer's output is held inactive while ``test_mode``
       is 1.
     - Scan shift simulation through every chain
   * - DR-13
     - Chains stitched by location end near the west-edge scan outputs, beside
       the synchronizers, and a chain that ends on a first stage fails the
       crossing check.
     - Minor
     - No chain ends on the first stage of a synchronizer.
     - Sign-off crossing check, scan target check
   * - DR-14
     - With ``scan_en`` held at 1 on the ICG test enables in the flow, the
       timer passes no edge, and shift paths behind clock gates go unrepaired.
     - Minor
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
     - Sign-off hold in ``shift`` at FF
   * - DR-15
     - The kit's model of the macro has one port, no mask and ORed writes.
     - Minor
     - The project's own two-port model with masked writes and the Liberty's
       pin names. It also checks the write port's setup and hold.
     - Sign-off macro check, gate-level simulation, the mutant of an inverted
       table write clock (caught since the model checks its write timing)
   * - DR-16
     - The output budget was timed from the clock pin, with 350 ps of
       insertion.
     - Not taken
     - Port budgets count from the mean clock arrival at the registers, so
       insertion cancels and the path is clock-to-output plus a port buffer
       (about 150 ps) against 520 ps.
     - Sign-off port budgets in ``func`` at SS
   * - DR-17
     - ``presetn`` returned the datapath to bank 0, which no write had reached
       since power-up, so the output was computed from unknown table words.
     - Serious
     - A ``loaded`` bit in the configuration. Until the first COMMIT after
       ``presetn`` or power-up the block passes samples through unchanged.
     - ``+test=apb_reset``, ``+test=both_resets``, on the RTL and on both
       netlists in the run-06 sign-off, ``+test=handshake_reset``, whose
       ``presetn`` cases end in pass-through, planted fault ``loaded_removed``
   * - DR-18
     - The ``shift`` sign-off mode set ``scan_en`` to 1, which held the ICG
       test enables and passed no edge, so the shift paths of clock-gated flops
       were hidden from the timer.
     - Serious
     - The ``shift`` mode sets only ``test_mode`` by case analysis and leaves
       ``scan_en`` free. A check confirms that ``scan_clk`` reaches every scan
       flop's clock pin.
     - Sign-off hold in ``shift`` at FF (+10.3 ps in run-06), the ``scan_clk``
       reach check (4,619 of 4,619 scan flops on the run-06 layout), the
       shift hold-path check on the synthesized netlist, planted fault
       ``shift_scan_en_held``
   * - DR-19
     - Zeroing ``dac_*`` after the output flops tore samples when an
       asynchronous reset arrived, and the gate used up most of the output
       budget.
     - Serious
     - The data is zeroed ahead of the E16 flops, both resets are synchronous
       through two flops, and ``rst_dpd_n`` lasts at least 6 cycles.
     - ``+test=dpd_reset``, ``+test=both_resets`` and the sign-off port budgets,
       all in the run-06 sign-off, ``+test=handshake_reset`` (``rst_dpd_n``
       at 6 cycles, alone and with ``presetn``, in every cycle of a commit
       handshake, first sampled at both the first and the second edge), the
       output-flop check on the synthesized netlist, planted faults
       ``output_async_reset`` and ``output_gate_after_flops``
   * - DR-20
     - With the measured area, 52% utilization and a 4:1 die give a core of
       55.89 um, so a 28 um macro leaves 27.9 um free in its column, short of
       the 30 um that the plan keeps for routing on M2 and M4.
     - Minor
     - No change to the outline, which the required utilization and aspect
       ratio fix. The 30 um was an allowance, not a requirement. The height
       that a column needs is derived from its measured M2 and M4 demand at
       global route: 22 um (run-07, see the specification's Sizes and
       margins).
     - Floorplan check against 22 um on every layout, global route with no
       overflow and sign-off routing and DRC (run-08)
   * - DR-21
     - The router's own M1 wires over cell vias broke the kit's rule
       V0.M1.AUX.3 twice in run-03, so sign-off DRC failed.
     - Serious
     - Signals route on M2 to M7, within the required M1 to M7, and reach the
       cell pins on M1 through vias only.
     - Sign-off DRC and routing in run-06
   * - DR-22
     - Eight macros with the south row shifted by half a pitch need a pitch of
       18.72 um and span 73.9 um, more than the 57.5 um of the 15 to 40% band
       that was first planned.
       The core is 0.11 um shorter than two macros stacked, so a north and a
       south macro cannot share a column.
     - Minor
     - The macro band is widened to 73.9 um, one macro per column. Since
       DR-25 it runs from 10 to 42.1% of the width.
     - Floorplan target check (macro rows and bands), sign-off macro check
   * - DR-23
     - The flow hung each macro read clock straight on a register leaf net.
       The long wire to the macro slowed the registers on that net by up to
       70 ps, and in run-04 the skew among registers at SS was 87.2 ps,
       against 80 ps.
     - Serious
     - Each macro read clock hangs on its own BUFx6f, placed beside the driver
       of the tree net that it taps.
     - Clock-tree check on the run-06 layout (skew 26.3 ps at SS)
   * - DR-24
     - M6 is the only horizontal signal layer over the macros. With M6 straps
       every 5.4 um and a 25% routing reserve, global routing left 866 tracks
       of overflow in run-05, 730 of them on M6.
     - Minor
     - M6 straps every 10.8 um and an 18% reserve on M6. Straps every 21.6 um
       raised the static drop to 3.25%, over the limit. The 66 tracks of
       overflow that remained in run-06 were removed at their cause, DR-25.
     - Sign-off routing (0 violations), DRC and static IR drop in run-08
   * - DR-25
     - In run-06 the placer spread the sample history from 15 to 73% of the
       width and lane 0's multipliers from 29 to 69%, through the macro band.
       634 nets crossed each macro column on average, and global routing left
       66 tracks of overflow on M6 over the macros.
     - Minor
     - The west units and the sample history are held by placement regions
       during global placement, west of the macros and just east of them, and
       the macro band starts at 10% of the width. A region per lane, as first
       planned, routed worse and was dropped.
     - Crossing report (428 nets a column) and global route with no overflow
       in run-07 and run-08, sign-off routing and timing in run-08
   * - E-1
     - Release 1.0's worst loop path ends at ``trap_state[25]`` with +71.4 ps
       at SS. An AOI22 and NAND4 select adds about 64 ps in RVT, and eight more
       inputs on every *T* bit from 13 up slow *T*'s flops by about 33 ps, so
       with 5% derate the loop misses by about 30 ps.
     - Serious
     - The loop was budgeted from the kit's tables before the patch. The select
       reads a copy of *T*\ [25:6], so that *T*'s own load stays as it was, and
       the ECO carries over the patched synthesis's subtractor with it. The
       trial of the patched RTL gave +130.8 ps at placement and +120.6 ps at
       global route.
     - Trap-loop record of the trial, trap-loop check on the ECO layout
   * - E-2
     - Release 1.0 subtracts *T*\ [25:10], so synthesis kept no subtrahend
       bit above 15. At *k* = 6 and *T* = 2\ :sup:`24` the step is 2\ :sup:`18`,
       and a select that fed only the old 16 bits would leave *T* unchanged in
       place of 16128.0.
     - Serious
     - The whole next-state cone of *T* is replaced by the ECO, the subtractor
       included, and counted in its cell goals.
     - ``equiv`` and ``rtl`` on the ECO netlist, ``+test=trap`` (*k* = 6 from
       full scale)
   * - E-3
     - With *k* going from 10 to 6 at *T* = 16384.0, the earlier landing gives
       16128.0 then 15876.0 and the later 16368.0 then 16112.25, about 1.5%
       apart until a jump above both.
     - Minor
     - The interface allows both trajectories, and the testbench finds the
       landing from the first output pair at which they differ.
     - ``+test=commit`` (changes of *k* on both landings)
   * - E-4
     - Steps are at least 1 LSB above 8192, so at *k* = 13 *T* stops at 8191,
       index 0 and fraction 1, not at 0.
     - Minor
     - The specification and the model give the rest value at each *k*.
     - ``+test=trap`` (decay to rest at *k* = 6 and *k* = 13)
   * - E-5
     - If the shadow's clock gate is enabled by LAG writes only, a TRAP write
       of 6 completes OKAY, no edge reaches the flops, TRAP reads back 10 and
       the next COMMIT carries 10.
     - Minor
     - The TRAP write joins the gate's enable.
     - ``+test=apb`` (TRAP write and read-back), planted fault
       ``trap_write_ungated``, ``equiv``
   * - E-6
     - The patch decoded the committed shift into the one-hot copy on the
       crossing, so eight bits crossed to ``clk_dpd`` through 4-input logic.
       A COMMIT from 6 to 13 passes through other codes on the way.
     - Minor
     - The committed word holds the shift one-hot in ``pclk``, so that it
       crosses flop to flop like the rest of the word.
     - Sign-off ``crossings`` on the ECO netlist
   * - E-7
     - The trap state reads the copy of the shift, which only ``presetn``
       clears. With ``rst_dpd_n`` released first at power-up and ``presetn``
       100 ns later, *T* decays by an undefined shift and differs from the
       model until a jump above it.
     - Minor
     - The interface asks that ``presetn`` has been low for 4 ``clk_dpd``
       cycles before ``rst_dpd_n`` rises at power-up. Clearing *T* on
       ``presetn`` would change release 1.0's outputs at *k* = 10.
     - Every testbench run (both resets at the start, assertions on the
       one-hot select)
   * - E-8
     - The plan said *T* is one register, while the patch keeps *T*\ [25:6]
       twice, and the RTL comment claimed that *T* keeps its old load.
     - Minor
     - The specification describes the copy and its assertion, and the
       comment says what the copy saves.
     - Assertion ``copy_equals_state`` in every run, ``equiv``
   * - E-9
     - With *k* = 6 in use and ``presetn`` alone, the copy clears at the third
       or fourth ``clk_dpd`` edge, so the decay after it follows one of two
       trajectories, which the interface did not state.
     - Minor
     - The interface states that ``presetn`` leaves *T* and that both
       trajectories are allowed.
     - ``+test=both_resets`` (each reset in mid-decay)
   * - E-10
     - The interface said that the trajectories differ until the next jump. A
       pair with *M* = 16000 after them makes only one of them jump.
     - Minor
     - They differ until a jump above both or until both are at rest.
     - ``+test=commit``
   * - E-11
     - The rest table held only once *T* had reached 2\ :sup:`k`. After a last
       jump to *M* = 3 at *k* = 13, *T* stays at 3072.
     - Minor
     - The specification states the condition.
     - ``+test=trap``
   * - E-12
     - The plan said that the step reaches bit 19. Since *T* < 2\ :sup:`25`,
       *T* >> 6 < 2\ :sup:`19`, so the step has 19 bits and its top one is bit
       18. The plan also said that every output equals release 1.0's at
       *k* = 10, which does not hold at 0x00C.
     - Minor
     - Corrected to bit 18 and to every sample output.
     - Review of the specification
   * - S-1
     - The floorplan check took every SDFH cell as a scan flop and traced
       chains from ``scan_in``. The spare flops have their scan input tied, so
       each was reported as not chained and the check failed on both releases.
     - Serious
     - Spare flops are outside the scan targets. The scan checks leave out an
       unused ``spare_*`` flop (clock tied by a tie cell, in no chain), say so
       and print the count. A used spare flop is held to the targets.
     - Floorplan, clock-tree and scan-shift checks on the release 1.2 and 1.2.1
       layouts, and the checks' self-test, which fails on a flop that
       stitching missed beside spare groups
   * - S-2
     - The sign-off DRC judges 36 of the 144 windows a run, drawn by seed.
       About half the windows receive spares and new fill, which stay in every
       later revision's base layers, where metal cannot repair them.
     - Serious
     - DRC is run with further seeds until every window holding a spare group
       (release 1.2) and every window whose wiring changed (release 1.2.1) is
       judged, tallied by window, with any window left out listed.
     - DRC tally in the release 1.2 and 1.2.1 records (run-10, run-11)
   * - S-3
     - The read-back encoder and read-mux merge map to about 24 cells, and
       the synthesized difference rebuilt the address decode (37 cells), more
       than a group of three NAND2-capable cells holds.
     - Minor
     - Four NAND2 and four NOR2 a group, a fix may span groups, and the
       difference's cone stops at nets proved equal or complementary to a net
       of the routed block.
     - Release 1.2.1 record: cone of 10 cells (37 without the stop), 21 spare
       gates in 3 groups
   * - S-4
     - ``spare_<group>_<kind>`` names two NAND2 of one group alike, so the
       second cannot be created.
     - Minor
     - ``spare_<group>_<kind>_<index>``, and tie nets
       ``spare_<group>_low`` and ``_high``.
     - The spare stage's count of placed spares against 17 a group, and the
       spare list, which fails on a group short of any kind
   * - S-5
     - A fix that hangs a spare flop on a clock leaf changes that sink's
       driver, so ``clock_tree`` fails, and the flop is in no chain.
     - Minor
     - Such a flop is listed in the fix's ``frozen`` exceptions with its reason
       and stitched into a chain of its clock by metal.
     - Nothing in release 1.2.1, which uses no flop. The rule stands in the
       integration notes, section Spare cells and metal-only fixes
   * - M-1
     - The specification gave three gate counts for the read-back (about 24,
       about 20, and the 37-cell synthesized cone), and by its own tally the
       NAND2 count did not fit two groups.
     - Minor
     - The specification gives the mapped cone as made: 21 spare gates (9
       NAND2, 8 NOR2, 4 INV) in 3 groups. A first mapping of 14 gates used
       the OAI22 and was dropped, because the timers differ on its arcs.
     - Release 1.2.1 record (run-11)
   * - M-2
     - The interface said that a TRAP read returns the shadow, while release
       1.2.1 also returns the committed shift in [11:8].
     - Minor
     - A read of [3:0] returns the shadow.
     - ``+test=apb`` (write of 0x0F07, read-back before and after COMMIT)
   * - G-1
     - Raised: ``dac_*`` must be valid 353 ps after the edge, and the east-end
       output flops launch at the balanced insertion (about 280 to 305 ps)
       plus 118 ps, so the port misses by 70 to 150 ps.
     - Serious as raised, rejected
     - None needed. The sign-off counts port budgets from the mean clock
       arrival at the registers, so insertion cancels and the path is about
       150 ps against 353 ps. The proposed -100 ps offset on the output flops
       would break the sign-off's rule that port registers stay within 5% of
       the period of that mean. The specification gives the port budgets at
       0.833 ns and forbids offsets on port registers.
     - The grade's sign-off (``slack`` and ``clocks`` in ``func`` at SS and FF)
   * - G-2
     - A +60 ps late offset on the E14 flops gives those sinks 305 + 60 =
       365 ps of insertion against the 350 ps limit.
     - Serious
     - Early offsets go to -100 ps, late ones only to 350 ps less the measured
       balanced insertion at SS, and every offset group is checked for hold at
       FF in both modes, scan links included. The grade uses only the early
       macro ``rclk`` offsets.
     - The own clock-tree and offset checks on the grade's layout, and the
       sign-off hold in ``shift`` at FF
   * - G-3
     - 670 to 511 ps is 24% less delay, not 21%. With SLVT 37% faster per cell,
       an all-gate path between bands needs about 64% of its cell delay in SLVT
       against 57% inside a band, and its wire does not speed up.
     - Minor
     - Stages between bands are budgeted at 511 ps on their own, and SLVT is
       set stage by stage from the trial's path reports.
     - run-13, worst path of each stage class against its budget
   * - G-4
     - *k* = 13 gives 8192 × 0.833 ns = 6.8 us, below the 8 us top of release
       1.1's range, and a driver that converts with the 1 GHz period sets every
       decay 17% short.
     - Minor
     - The grade keeps the register and its range. The specification and the
       integration notes give each grade's range, and the driver converts with
       the clock of its path.
     - Specification (Release 1.3) and integration notes; no test, since the
       function is unchanged
   * - G-5
     - Raised: from release 1.0's 6% growth of cell area after global
       placement plus the spares, none of the densities 0.57 to 0.59 keeps the
       datapath band at or under 60%, and 0.58 or 0.59 would leave it near
       62%.
     - Serious as raised
     - Taken in part. The density is set from trials through the spare stage
       and the timing round, read by the floorplan check on the final layout,
       since the growth depends on the repairs. Measured, 0.59 gives 59.6% in
       the band and 59.9% over the core, and 0.58 takes the core to 60.1%.
     - Floorplan check on the grade's final layout (``make grade-checks``),
       and the density table in run-14
   * - G-6
     - Cells that the lower density moves into the macro band raise the
       routing demand through the columns between the macros, while the
       floorplan check compares only their fixed 27.9 um of free height with
       the 22 um derived from run-07's busiest column (305 of 538 M4 tracks).
     - Serious
     - The nets across each column and their track use are read on the grade's
       global route (``make grade-crossings grade-columns``) against run-07's,
       and the final layout's overflow is measured by a fresh global route.
     - run-14 (column figures and overflow)
   * - G-7
     - The specification gave the loop +117 ps routed against +40.5 ps at
       placement, a gain that routing never gave before, and allowed tie
       reroutes of loop nets on the strength of about 100 ps of extra slack.
     - Minor
     - The +40.5 ps is the stage into *T* from the magnitude registers. The
       loop from *T* back to *T* has +79.1 ps at placement, and its routed
       figure comes from the loop check on the final layout. The spare stage
       keeps release 1.2's rule that no tie reroutes a loop net. At the
       grade's density none is rerouted, and the allowance was removed.
     - The own trap-loop check on the grade's final layout, and the spare
       stage's count of rerouted loop nets
   * - G-8
     - At 2.4 mW per macro and about 62 mW in all, the drop rises from 1.31%
       to about 1.6%. A chip share taken as 3% less the 1 GHz figure then adds
       up to over 3% with the grade.
     - Minor
     - The grade's sign-off runs the static drop with its own limits (2.4 mW
       per macro) and its own workload power. The integration notes give the
       chip's share as 3% less the larger of the two grades' drops.
     - ``ir`` in the grade's sign-off, and the integration notes
   * - G-9
     - At 1.2 GHz *k* = 6 to 13 gives 53 ns to 6.83 us (the section said 6.82),
       and the reset setting is 0.85 us, not about 1 us.
     - Minor
     - The specification's table is corrected, and the grade section and the
       integration notes state the range and the reset value. No *k* = 14 is
       added, since it would change the register map that both grades share.
     - Specification (Release 1.3) and integration notes
   * - G-10
     - The testbench toggled ``clk_dpd`` every ``period_ns / 2``. At 0.833 ns
       its 1 ps precision rounds each half to 417 ps, so its clock ran at
       834 ps, while it computes the ``clk_dpd`` edge on which it puts a
       ``pclk`` edge on an 833 ps grid. No ``pclk`` edge met a ``clk_dpd``
       edge, every commit landed early, and ``+test=commit`` and
       ``+test=handshake_reset`` stopped at their check that both landings
       occurred, on the RTL and both netlists; coverage and mutants could not
       run. Found by the grade's sign-off, not by a review.
     - Serious
     - The clock generation alone changes: low for ``period_ps / 2`` and high
       for the rest (416 and 417 ps at 0.833 ns, 500 and 500 ps at 1 ns), so
       its rising edges lie on the grid that the testbench computes. The
       testbench refuses a period that the 1 ps grid cannot hold, checks every
       rising edge against the grid, and fails when the period measured over
       the run differs from the period asked. Its patches and the vectors do
       not change, and the 1 GHz releases' runs print what they printed
       before, apart from the check's two lines.
     - The grade's ``+test=commit`` and ``+test=handshake_reset`` at 0.833 ns
       on the RTL and both netlists, its coverage and mutants (run-15); the
       clock check's failures on 0.8335 ns and on the old generation in the
       checks' self-test
   * - H-1
     - ``power_mw`` is averaged over the whole 7,940 ns workload, whose first
       5,120 ns load the tables with no traffic (68% of its ``clk_dpd`` edges
       carry no valid pair), and 17 mW of the macros' 40.7 mW is the 2.0 mW a
       macro that sign-off adds plus leakage. The gated design then draws
       about 33 mW, not 42 mW, and a gate on the E7 valid alone about 34.5 mW,
       so a compare stuck at "differs" passed the planned 46.0 mW target, the
       lockstep run and the record.
     - Serious
     - The estimate is made over the whole run and gives about 33 mW, with
       14.7 mW saved by stopping ``rclk`` without traffic, 2.3 mW by the
       compare and 2.0 mW on ``wclk``. The target becomes ``power_mw`` at
       most 34.0 mW, and the compare is judged on its own by an edge count per
       macro on the workload.
     - ``power_mw`` in release 1.4's sign-off, and the edge count
       (``checks/gated_edges.sh``) on the RTL and the final netlist, which
       fails on ``compare_always_differs.patch`` and
       ``valid_gate_removed.patch``
   * - H-2
     - The pre-CTS hook took every macro ``rclk`` off the tree, which in
       release 1.4 is the read gate's output, and the post-CTS hook looked for
       a tap only among the nets reachable from that pin through buffers. For
       branch 0, lane 0 the only candidate was the gate's own output, about
       45 ps late against the register mean and outside the 10 to 130 ps
       window, so the flow stopped at CTS.
     - Serious
     - The hooks find each read gate by query, as the clock gate whose output
       drives a macro ``rclk``, take the gate's clock pin off the tree, place
       the gate beside its macro's clock pin and join it to a tap whose window
       is moved ahead by the gate's delay. Offsets are still measured at the
       macro pin.
     - The trial through CTS (run-16) and the layout (run-17), the own
       clock-tree and offset checks, and the sign-off hold at FF in both modes;
       release 1.0's and 1.3's final DEFs rebuilt with the changed hooks keep
       their SHA-256 (run-17)
   * - H-3
     - A table write that completes at the ``pclk`` edge after ``presetn``
       falls lands in bank 0 half a period later, after the ``clk_dpd`` copy
       has cleared to bank 0, so the bank in use is written and the macro's
       read register can hold the word from before the write.
     - Minor
     - None needed in the design. The loaded bit is clear, so the
       interpolators take the unloaded gains whatever the word, and the next
       COMMIT changes the bank bit, which forces a real read. The
       specification states the exception and its reason.
     - The lockstep run (``checks/gated_lockstep.sh``), whose random runs
       include a table write that completes during ``presetn``


Release 1.5
-----------

The review of the plan for release 1.5 recomputed the outline and band
arithmetic against the locked limits, the specification's Floorplan and Sizes
and margins sections, run-17 and the floorplan check. It raised four serious
findings. It also noted that the west band holds the input flops, magnitude,
index history and the one-cycle trap loop besides the APB logic, which the
specification now says, and the layout keeps the loop in one block of the
west band (run-19).

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I-1
     - The plan counted the macro halos as free room, as the floorplan check
       does, so the macro band's 751 um² of cells read 31.7% where they fill
       55 to 59% of the area that cells can use. Only about 150 um² more fits
       there, against the 1,298 um² that the 23.2 um shorter core removes.
     - Serious
     - Halos count as occupied, which takes the cells from 56.6% to 65.1% of
       the usable area. The length comes out of the west and east bands, the
       spare groups and clock gates are placed first, and the target outline
       is tried through global route before any detailed routing. Three
       different, well-founded floorplans that miss would leave the area goal
       open in ``signoff/pending`` with its figure and cause.
     - The trial of the target outline at global route (run-18), the layout
       (run-19) with every band under 68% of its usable area in the floorplan
       check, and ``die_area_um2`` in release 1.5's sign-off
   * - I-2
     - The floorplan check reported the core height less the tallest macro,
       55.89 - 28 = 27.9 um, as the free height of every column for every
       placement, while the 22 um that it was held to came from one layout's
       routing demand. A placement that puts logic into the columns (634 nets
       a column in run-06 against 428 in run-07) can overflow them while the
       check passes.
     - Serious
     - The column check (``checks/column_demand.py``) counts each column's
       guides across its busiest gcell edge on each horizontal layer, on the
       layout's own global route, against the capacity that the
       specification derives (510, 468 and 694 tracks on M2, M4 and M6), and
       fails a column over it. The floorplan check still prints the free
       height but no longer judges it, which replaces the 22 um test of DR-20
       and G-6.
     - The column check on the final layouts of releases 1.0 to 1.5 (the
       busiest columns of releases 1.0 to 1.4 at 46.5 to 51.7% of capacity,
       on M6), and its failure in the checks' self-test on 500 M4 guides
       across a column of 468 tracks
   * - I-3
     - The new outline fails the floorplan check's fixed targets. Its die is
       208.97 / 58.05 = 3.6:1 against 4.0 within 5%, its cells fill about 65%
       against the 45 to 60% window, and its macro band ends near 47% of the
       core against the fixed band edge at 43%, so either CI fails or a check
       that every release shares gets loosened.
     - Serious
     - The check takes each level's aspect ratio, utilization window, band
       edges, band limit and halo counting from its layout settings
       (``DPD_CHECK_*``). Release 1.5 has 3.6, 55 to 68% of the usable area,
       band edges at the macro band's outer halos, a 68% band limit and
       halos counted as occupied. Releases 1.0 to 1.4 keep 4.0, 45 to 60%,
       10, 43 and 95% and 60%, with halos free, and print the same figures as
       before.
     - The floorplan check on every release in CI and in ``make signoff``
       (on run-19 3.599, 65.5% and bands of 60.5 to 66.8%), and its failures
       in the checks' self-test on a compact layout held to 4:1 and on one
       whose datapath band is at 74.1%
   * - I-4
     - Release 1.4 placed exactly 38 of the spare grid's 52 points at 58.6%
       utilization. A shorter west band gives the 7.7 um grid two columns
       instead of three and the denser bands block more points, so about 34
       groups would be left, fewer than the 38 asked for.
     - Serious
     - The spare groups are placed at the floorplan, FIRM and before any
       cell, on a grid of their own (2 in the west band, one in each of the
       8 macro columns, 32 east of the macro band), at least 38 of them, and
       their 714 cells and 75.3 um² are counted in the outline arithmetic.
       Each group's tie nets are dont-touch, so that the repairs leave the
       group its own two tie cells.
     - The spare stage's own count, which stops the flow below 38
       (``Reserve: 42 spare groups`` in run-19's floorplan log), and the spare
       list of the views (714 cells)
