Raffia-DPD specification
========================

Raffia-DPD is the digital predistortion actuator of one transmit path. Every
``clk_dpd`` cycle (1.0 GHz) it takes a pair of complex samples from crest-factor
reduction and applies a generalized memory polynomial to each: a sum of
branches, each of which multiplies a delayed copy of the signal by a complex
gain read from a table. The table index comes from the magnitude of the signal,
delayed by its own amount, except in one branch that follows a slow trap-state
tracker and models charge trapping in a GaN amplifier. The two predistorted
samples leave for the DAC transport exactly 16 cycles later. The block is built
in ASAP7 and signed off at SS (0.63 V, 100 C) and FF, as one flat layout.

For output sample *s* each lane computes

    *y*\ [*s*] = sum over *b* of *g*\ :sub:`b`\ (index\ :sub:`b`\ [*s*]) · *x*\ [*s* - *l*\ :sub:`b`]

where *l*\ :sub:`b` is the sample lag of branch *b* and the index comes from
\|\ *x*\ [*s* - *m*\ :sub:`b`]\| for a magnitude branch, or from the trap state
for the long-term branch. Both lags run from -8 to +8. Lane 0 carries the even
samples and lane 1 the odd ones, so the two lanes share one sample stream and a
lag of one moves from one lane to the other.

The block is built with ``BRANCHES`` = 4: three magnitude branches and the
long-term branch, which is always the last one. The requirements allow three or
four, and the count decided it. With three branches the first synthesis gave
26,323 cells and the first placement 28,386 cells without taps; four branches
gave 33,537 cells in synthesis, an estimated 36,000 once placed (scaled from
the three-branch placement), which is nearer the
planned 48,000. A fourth branch adds two macros and one more term to every sum,
and changes neither the throughput nor the latency.

Ports, registers, the outcome of every transfer and the reset and commit
timing are given in the Raffia-DPD interface. This document gives the
arithmetic, the pipeline and the physical plan.


Arithmetic
----------

The model, the RTL and the testbench follow this bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Quantity
     - Format
     - Range
   * - Sample part (I or Q)
     - signed 16 bit, Q1.15
     - -32768 to 32767
   * - \|I\|, \|Q\|
     - unsigned 16 bit
     - 0 to 32768
   * - Magnitude *m*
     - unsigned 15 bit
     - 0 to 32767
   * - Index, fraction
     - *m*\ [14:10], *m*\ [9:2]
     - 0 to 31, 0 to 255
   * - Trap state *T*
     - unsigned 26 bit, 16 integer and 10 fraction bits
     - 0 to 32767 · 1024
   * - Gain part
     - signed 12 bit, Q2.10
     - -2048 to 2047 (-2.0 to just under 2.0)
   * - Slope part
     - signed 8 bit, gain LSBs per unit of index
     - -128 to 127
   * - Fraction times slope
     - signed 16 bit
     - -32640 to 32385
   * - Interpolated gain part
     - signed 13 bit
     - -2176 to 2173
   * - Complex product part
     - signed 30 bit, exact
     -
   * - Branch sum part
     - signed 32 bit, exact
     -
   * - Output part
     - signed 16 bit
     - -32768 to 32767

A pair that arrives with ``cfr_valid`` = 0, or while the datapath is in reset,
enters as zero and is invalid. For each sample the datapath then computes:

1. Magnitude. *m* = min(32767, max(\|I\|, \|Q\|) + ((3 · min(\|I\|, \|Q\|)) >> 3)).
   Note that \|-32768\| = 32768, which the clip brings back to 32767.
2. Index and fraction. index = *m*\ [14:10], fraction = *m*\ [9:2].
3. Trap state, once per pair (see below).
4. Table word. Branch *b* < ``BRANCHES``-1 takes index and fraction from the
   magnitude of sample *s* - *m*\ :sub:`b`. The long-term branch takes them from
   *T*\ [25:10] split in the same way, for both samples of the pair. The word is
   read at address {bank, index}.
5. Interpolation, for I and Q alike. *p* = fraction · slope, with the fraction
   unsigned and the slope signed, and the interpolated gain is
   *g* + (*p* >>> 8), where >>> is an arithmetic shift that rounds towards
   minus infinity.
6. Product. With interpolated gain *a* + j\ *c* and sample *x* = *u* + j\ *v*
   taken at *s* - *l*\ :sub:`b`, the product is (*au* - *cv*) + j(*av* + *cu*).
7. Sum. The branch products of the sample are added exactly.
8. Output. Each part is clip((*S* + 512) >>> 10, -32768, 32767), which rounds
   half up and saturates.
9. Zeroing. An invalid pair leaves as all zeros.

Samples before the start of the stream, in a gap or in a reset are zero, so a
lag that reaches them reads zero. While the configuration in use is not loaded
(after ``presetn``, until the first COMMIT) the table words are replaced. Branch
0 sees gain 1024 + j0 with slope 0, and every other branch sees 0. With the lags
at zero, as ``presetn`` leaves them, step 8 then gives back the input sample.

An example with one branch of gain 0.5 (512 + j0, slope 0) and *x* = 1001 + j0:
the product is 512512, and (512512 + 512) >>> 10 = 501, so 500.5 rounds up to
501. The same gain on -1001 gives -500.

Two cases that the review of the plan found are worth keeping in mind. At full
scale (I = 32767, Q = 0) the magnitude is 32767, so the index is 31 and the
fraction 255, and every table entry can be reached. A fraction of 200 with a
slope of +10 must give *p* = +2000 and an interpolated step of +7. Reading the
fraction as signed would give -560.


Trap state
----------

*T* is one 26-bit register. Let *M* be the larger of the two lane magnitudes of
the pair that reaches it (zero for an invalid pair). Each cycle

* if *M* · 1024 > *T*, then *T* takes *M* · 1024,
* otherwise *T* takes *T* - (*T* >> 10).

The jump follows the envelope at once and the decay takes off 1/1024 of *T*
per cycle, a time constant of about 1,024 cycles or 1.0 us. Compare, decay and
select complete in one clock, with no multicycle path, because the next cycle
already needs the result. The long-term branch of pair *n* uses *T* after pair
*n* has updated it, and its integer part *T*\ [25:10] is split into index and
fraction like a magnitude.

For example a pair with *M* = 10000 sets *T* to 10,240,000, index 9 and fraction
196. The next zero pair leaves 10,230,000, the one after 10,220,010. Below 1024
the decay step is zero, so a residue stays in the fraction bits while the
integer part, and with it the index, is 0.


Pipeline
--------

A pair captured at edge E0 is in the register of stage E\ *k* after *k* edges.
The work of each stage lies between the register before it and its own.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Register holds
     - Work in the stage
   * - E0
     - Input pair and its valid
     - Port to flop, zero pair when invalid or in reset
   * - E1
     - \|I\| and \|Q\| per lane
     - Negate
   * - E2
     - Magnitude, index and fraction per lane
     - max + 3/8 min, clip to 32767
   * - E3
     - Trap state *T*
     - Compare, decay and select (the one-cycle loop)
   * - E4 to E6
     - *T* and the valid, travelling with the pair
     - None beyond the histories
   * - E7
     - Table address {bank, index} and fraction, per branch and lane
     - 17-to-1 index select, bank and loaded bit
   * - E8
     - Address, in the macro on its ``rclk`` edge
     - Wire to the macro pins
   * - E9
     - Table word (gain and slope), fraction alongside
     - Macro access, about 240 ps with its derate (estimate)
   * - E10
     - Fraction times slope
     - Unsigned 8 × signed 8 multiply
   * - E11
     - Interpolated gain, 13-bit I and Q. The lagged sample, next to its
       multiplier
     - Add. 17-to-1 sample select and the wire to the multiply band
   * - E12
     - Partial complex product
     - 13 × 16 multiplies
   * - E13
     - Complex product
     - Final adds
   * - E14
     - Branch sum per lane
     - ``BRANCHES``-term add
   * - E15
     - Output sample per lane
     - Round half up, saturate, zero an invalid pair
   * - E16
     - ``dac_*``
     - Output flops

The index history holds the magnitudes of pairs *n* - 4 to *n* + 4 as seen from
the E7 select, which is E2 to E10 in stage terms. A lead of 8 samples is four
pairs, and pair *n* + 4 has only just reached E2 when pair *n* is selected into
E7, so the index select cannot move earlier. The sample history is a separate
delay line for each lane, tapped so that the 17-to-1 sample select and the wire
to the multipliers take the whole E10 to E11 stage and the chosen sample is
registered beside its multiplier.

The input, magnitude, history and trap-state registers and the valid pipeline
shift every clock and are not clock-gated. The stages after the selects load
only for valid pairs, through clock gates enabled by the pipeline valids. An invalid pair's data is then stale inside the pipeline, which is
why the output stage zeroes it ahead of the E16 flops.

The latency is 16 clocks, fixed, against a limit of 20. The four spare clocks
are kept for transport stages that placed timing may ask for, such as a third
multiply stage or a stage on a long wire between bands. Using one changes the
latency in this document, and the reason is recorded with it.


Tables and banks
----------------

Each branch has one gain table per lane, ``2 × BRANCHES`` tables in all, and the
two lanes' tables of a branch always hold the same words. A table is one
``fakeregfile_64x64`` macro (64 words of 64 bits, one read and one write port)
behind the wrapper ``dpd_gain_table``. Bank 0 is words 0 to 31 and bank 1 words
32 to 63.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Word bits
     - Content
   * - [11:0]
     - Gain I
   * - [23:12]
     - Gain Q
   * - [31:24]
     - Slope I
   * - [39:32]
     - Slope Q
   * - [63:40]
     - Unused. Write data and mask are tied low and the read data is dropped.

Every table is read every clock. The read port runs on ``clk_dpd`` and always
reads the active bank. The write port runs on ``pclk`` and always writes the
shadow bank, with a masked write of the gain half or the slope half, so one
macro never reads and writes the same word in one period. The wrapper inverts
``pclk`` for the macro's write clock. Address, data and mask launched at a rising
edge are therefore taken at the following falling edge, with half a period
(5 ns) of setup and of hold.

The kit's Verilog model of this macro has other pins and ORs its writes, so the
project simulates it with its own two-port model, with masked writes and the
pin names of the macro's LEF and Liberty (``rclk``, ``ren_in``, ``raddr_in``,
``rdata_out``, ``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``,
``wmask_in``). The macro has only a typical timing view, so its arcs carry a
10% derate and every timing figure through a macro is an estimate.


Configuration and commit
------------------------

The configuration in use is one word: the loaded bit, the bank bit, the sample
lag of every branch and the magnitude lag of every magnitude branch. The
``pclk`` domain holds the committed copy and the ``clk_dpd`` domain holds the
copy that the datapath uses.

A COMMIT writes the shadow lags into the committed word, flips its bank bit,
sets loaded and toggles a request. The ``clk_dpd`` side passes the request
through a two-flop synchronizer and loads its copy from the committed word on
the toggle. This is a qualified crossing. The word is stable for the whole
handshake, because every write is refused while a commit is pending. An
acknowledge toggle returns through two ``pclk`` flops and clears the pending
flag.

The new bank, loaded bit and magnitude lags take effect at the E7 select, on one
clock edge for every branch of both lanes. The sample lags are used four stages
later at the sample select, so they follow through a four-stage configuration
pipeline without a reset. Every output pair is thus computed with exactly one
configuration. The timing of the switch in both clocks is given in the
Raffia-DPD interface, section Configuration and commit.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Clock
     - Period
     - Sinks
     - Notes
   * - ``clk_dpd``
     - 1.0 ns
     - Datapath flops, macro ``rclk`` pins, the ``clk_dpd`` side of the commit
     - Insertion 350 ps or less, skew 80 ps or less
   * - ``pclk``
     - 10 ns
     - APB registers, commit logic, macro ``wclk`` pins (inverted)
     - Same limits, asynchronous to ``clk_dpd``
   * - ``scan_clk``
     - 10 ns
     - Every scan flop, in shift only
     - Joins each functional tree at a mux at its root

Each functional clock enters at the middle of the west edge and passes a root
mux (``dpd_clock_mux``) that selects ``scan_clk`` when ``test_mode`` is 1. For
``clk_dpd`` the mux drives an LVT (or SLVT) BUFx12f trunk along the strip on M6
and M7, and leaf trees hang from the trunk. Clock gates are the kit's ICG cell
behind ``dpd_clock_gate``, with their test enable on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Insertion budget at SS
     - ps
   * - Root mux
     - 50
   * - Trunk
     - 110
   * - Clock gate
     - 45
   * - Leaves
     - 100
   * - Total, against 350
     - 305

The only intended clock offsets are at the macros' ``rclk`` pins, and they are
early only (0 to -100 ps from the balanced latency). An early macro clock moves
slack from the address stage (E7 to E8) into the read-data stage (E8 to E9),
which holds the slow macro access, and it eases the macros' 50 ps hold
requirement. Because it is early it never adds to the insertion delay. Each
offset is listed in the hand-off with its value and reason.


Resets
------

Both resets are synchronous. Each pin goes through a plain two-flop
synchronizer (``dpd_reset_sync``) of scan flops without an asynchronous clear,
in each domain that it resets, and the output is held inactive while
``test_mode`` is 1. ``rst_dpd_n`` resets the datapath only. ``presetn`` resets
the ``pclk`` domain through one synchronizer and the ``clk_dpd`` copy of the
configuration through a second one, so that every branch and both lanes change
on one ``clk_dpd`` edge.

Because every reset is synchronous, both clocks must run while either reset is
asserted. What each reset does, its minimum length (6 ``clk_dpd`` cycles for
``rst_dpd_n``, 4 ``pclk`` cycles for ``presetn``) and the reasons for them are
given in the Raffia-DPD interface, section Resets.


Scan
----

Every flop is a muxed-D scan flop, the reset synchronizers included. The flops
are swapped for scan flops after the floorplan, and the chains are stitched by
location after the first global placement. There are 16 chains, 15 of
``clk_dpd`` flops and one of ``pclk`` flops. No chain mixes the two domains,
none holds more than 500 flops, and none ends on the first stage of a
synchronizer. That flop would then drive a scan output besides its second
stage, and the crossing check rejects a first stage with any other load. With 15 chains of at most 500 flops, the ``clk_dpd`` domain may
hold up to 7,500 flops, and the first synthesis confirms that it fits.

In the ``func`` sign-off mode ``test_mode`` and ``scan_en`` are set to 0 by case
analysis. In the ``shift`` mode only ``test_mode`` is set, to 1, and ``scan_en``
is left free. An ICG whose test enable is held at 1 by case analysis passes no
clock edge in the timer, and the shift paths of every gated flop would then go
untimed. For the same reason the flow's own constraints leave both inputs free.
A check of the project's own confirms that ``scan_clk`` reaches the clock pin of
every scan flop in ``shift``.


Floorplan
---------

The block is a strip with an aspect ratio of 4:1, long axis east-west, abutted
between the DPD blocks of the neighbouring transmit paths to the north and
south. Samples and APB enter on the west edge and samples leave on the east
edge, so the data flows from west to east. No pin sits on the north or south
edge. The west edge carries 185 pins (65 sample inputs, 81 APB, 3 clocks, 2
resets, 2 test inputs and 32 scan) and the east edge 65. On the 62 um west
edge that is one pin every 0.34 um, about one in seven M4 tracks.

The core is cut into bands from west to east, each sized from its units'
synthesized area so that no band starts far above the 52% average.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Band (share of the width, from the west)
     - Contents
   * - 0 to 15%
     - Input flops, magnitude, histories, trap state, APB registers, commit
       logic, table write drivers
   * - 15 to 40%
     - The macros, their address and read-data flops, the sample select
   * - 32 to 95%
     - Interpolation and complex multiply, lane 0 in the north half and lane 1
       in the south half
   * - 95 to 100%
     - Branch sum, round and saturate, output flops

Lane 0's macros stand in a row on the north core edge in orientation R0 and lane
1's on the south edge in MX, flush with the edge and in branch order from west
to east. Both rows have their pins on the west side and their read-data pins
nearest the centre line. The south row is shifted by half a pitch, so that no
column holds two macros and every column keeps at least 30 um of height free
for routing on M2 and M4.

Signals route on M1 to M7. M8 and M9 carry power only.


Power grid
----------

Standard-cell rails run on M1 and M2. Straps run on M5 (also over each macro, to
reach its M4 supply pins), M6 and M7, and a top mesh on M8 and M9. The block's
supply pins are on M9 straps that cross the strip from north to south, so that
the abutted neighbours can share them. The static IR drop must stay at or below
3% of each rail at the power of the workload run, with 2.0 mW added for each
macro (12 mW for six). The 3% is measured from the block's own supply pins and
is this level's share, so the SoC grid above must budget its own drop on top.


Sizes and margins
-----------------

**Stage budget.** At SS a stage has 1000 ps. We take off the setup uncertainty,
the setup time and the clock derate, then divide by 1.05 for the 5% data
derate, and take off the clock-to-output of a scan flop. The clock derate is 5%
late on the launch clock and 5% early on the capture clock, over the roughly
230 ps of each that lies below the point where they part. Inside one band the
two flops hang on nearby leaves and we take their skew as zero. Across bands we
take the whole 80 ps skew limit.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Term (ps)
     - Inside a band
     - Across bands
   * - Period
     - 1000
     - 1000
   * - Setup uncertainty
     - -30
     - -30
   * - Setup time
     - -40
     - -40
   * - Clock derate
     - -23
     - -23
   * - Skew
     - 0
     - -80
   * - Left for the derated data path
     - 907
     - 827
   * - Divided by 1.05
     - 864
     - 788
   * - Clock-to-output of a scan flop
     - -118
     - -118
   * - Logic and wire
     - 746
     - 670

The setup time and clock-to-output are first estimates from the SS Liberty.
Every stage is planned against these figures. The multipliers get two stages,
the index select one, the sample select and its wire one, and the macro a full
cycle on each side. SLVT cells are used only where a path needs them, at most
28% of all cells. Hold is met at SS and FF with hold buffers under 8% of the
standard-cell area.

**Outline.** A first count gives about 6,500 um² of standard cells (estimate)
and six macros of 8.36 × 28 um (234 um² each, 1,404 um² in all). At 52%
utilization the core needs (6,500 + 1,404) / 0.52 ≈ 15,200 um². With a 4:1
aspect ratio that is a height of √(15,200 / 4) ≈ 62 um and a width of about
247 um, so we plan a core of about 250 × 62 um. The outline is recomputed from
the first synthesis, and it is fixed at RTL freeze and does not grow.

**Multiply band.** The multipliers are about 4,000 um² of the 6,500 um² in the
first count. The band from 32 to 95% spans about 157 um, or 9,800 um², so the
multiply logic alone starts near 40% there, below the average.

**Macro rows.** A macro is 28 um tall, so the 62 um core leaves 34 um beside a
macro, above the 30 um that each column keeps free. With a keep-out of about
2 um around each macro, the half-pitch shift needs a pitch of at least
2 × (8.36 + 2) ≈ 21 um in each row. Three macros per row at that pitch, with
the second row shifted, span about 2.5 × 21 + 8.36 ≈ 61 um, which fits the
62.5 um of the 15 to 40% band.

**Clock.** The insertion budget of about 305 ps leaves about 45 ps below the
350 ps limit, and the early macro offsets do not draw on it.

**Latency.** 16 of the allowed 20 cycles are used, with 4 spare.

**Throughput.** Two samples per ``clk_dpd`` cycle, 2 GS/s at 1.0 GHz,
continuously and independent of ``BRANCHES``.

All figures in this section come from the first count and the plan's budgets.
None of them has yet been measured on a netlist or a layout.


Verification
------------

The reference model (``model/raffia_dpd_model.py``) follows the Arithmetic and
Trap state sections bit for bit, and the register outcomes of the Raffia-DPD
interface. Its self-test (``--selftest``) holds hand-computed cases:
pass-through while unloaded, a gain of 0.5 with rounding, a gain of j,
saturation at both rails, the trap-state jump and decay, index 31 at full scale
and the unsigned-by-signed interpolation. ``model/make_vectors.py`` writes a
fixed-seed set of about 2,000 pairs with their APB set-up and expected outputs,
which the testbench's ``vectors`` run replays on the RTL. Its ``--check`` option
replays a vector set on the model and fails on any difference.

The self-checking testbench is written from this specification and the
interface, not from the RTL. Its runs are ``workload`` (sustained traffic that
prints ``FIGURE samples_per_clock`` and ``FIGURE latency_cycles``), ``lags``,
``commit``, ``apb``, ``dpd_reset``, ``apb_reset``, ``both_resets``,
``handshake_reset``, ``trap``, ``saturation``, ``vectors`` and a seeded
``random`` run.
