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
four, and the trial synthesis decided it. With three branches (run-01)
synthesis gave 26,323 cells and placement 28,386 cells without taps. With four
(run-02) synthesis gave 33,944 cells and placement 36,697, which is nearer the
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

Release 1.1 makes the decay shift a setting, so that one block serves PAs whose
trap time constants lie between about 0.1 and 8 us. The decay becomes
*T* - (*T* >> *k*), with *k* from 6 to 13 taken from the TRAP register through
the commit (Raffia-DPD interface, sections Register map and Configuration and
commit). The jump rule does not change, and at *k* = 10 every sample output equals
release 1.0's bit for bit. *T* keeps its 10 fraction bits, so without jumps it
stops at the largest value below 2\ :sup:`k`, where the step becomes zero. The
table gives *T* in LSBs of 1/1024 and holds once *T* has been at 2\ :sup:`k` or
above. A smaller *T* (after a reset, or after a last jump to *M* · 1024 below
2\ :sup:`k`) has a zero step and stays where it is.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 24 22

   * - *k*
     - Time constant
     - *T* at rest (LSB)
     - *T*\ [25:10] at rest
     - Index, fraction
   * - 6
     - 64 cycles
     - 63
     - 0
     - 0, 0
   * - 7 to 9
     - 128 to 512 cycles
     - 2\ :sup:`k` - 1
     - 0
     - 0, 0
   * - 10
     - 1,024 cycles
     - 1023
     - 0
     - 0, 0
   * - 11
     - 2,048 cycles
     - 2047
     - 1
     - 0, 0
   * - 12
     - 4,096 cycles
     - 4095
     - 3
     - 0, 0
   * - 13
     - 8,192 cycles
     - 8191
     - 7
     - 0, 1

At *k* = 13 the trap level at rest is therefore not 0. Its index is 0 and its
fraction 1, so the long-term branch keeps interpolating one step into entry 0.
From full scale (*M* = 32767, *T* = 33,553,408) at *k* = 6 the first zero pair
takes off 524,272, so the step reaches bit 18 of *T* (a 19-bit step). Release
1.0 subtracted only *T*\ [25:10], and the subtractor's upper bits change with
the shift.

The new shift acts from the edge after the ``clk_dpd`` copy of the committed
word loads (Raffia-DPD interface, section Configuration and commit). The pairs
then between E3 and E6 already carry a trap state formed with the old shift,
so unlike the bank and the lags the shift does not switch on a pair boundary.
The model reproduces this cycle for cycle. Because the copy loads at one of two
edges, the trap state can follow either of two trajectories after a COMMIT that
changes the shift, and the testbench finds the landing from the first output
pair at which the two differ.

The shift select sits in the one-cycle loop. It is an AND-OR of eight shifted
copies of *T*, fed from a second register that holds *T*\ [25:6]
(``trap_state_copy``), loaded with the same next value and reset. The select's
eight loads on each bit then stay off *T*'s own flops, which drive the
compare, the subtractor and the stages to E6 as in release 1.0. The copy is
equal to *T*\ [25:6] at every edge out of reset, which an assertion in the RTL
checks in every testbench run.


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
only for valid pairs, through clock gates enabled by the pipeline valids. An
invalid pair's data is then stale inside the pipeline, which is why the output
stage zeroes it ahead of the E16 flops.

The latency is 16 clocks, fixed, against a limit of 20. The four spare clocks
are kept for transport stages that placed timing may ask for, such as a third
multiply stage or a stage on a long wire between bands. Using one changes the
latency in this document, and the reason is recorded with it.


Tables and banks
----------------

Each branch has one gain table per lane, ``2 × BRANCHES`` tables in all (eight
in the built block), and the two lanes' tables of a branch always hold the same
words. A table is one ``fakeregfile_64x64`` macro (64 words of 64 bits, one
read and one write port) behind the wrapper ``dpd_gain_table``. Bank 0 is words
0 to 31 and bank 1 words 32 to 63.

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

A table is read in every cycle in which a valid pair reaches its address
register, because the E7 valid drives ``ren_in``. The read port runs on
``clk_dpd`` and always reads the active bank. The write port runs on ``pclk``
and always writes the shadow bank, with a masked write of the gain half or the
slope half, so one macro never reads and writes the same word in one period.
The wrapper inverts ``pclk`` for the macro's write clock. Address, data and
mask launched at a rising edge are therefore taken at the following falling
edge, with half a period (5 ns) of setup and of hold.

The kit's Verilog model of this macro has other pins and ORs its writes, so the
project simulates it with its own two-port model, with masked writes and the
pin names of the macro's LEF and Liberty (``rclk``, ``ren_in``, ``raddr_in``,
``rdata_out``, ``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``,
``wmask_in``). The macro has only a typical timing view, so its arcs carry a
10% derate and every timing figure through a macro is an estimate.


Configuration and commit
------------------------

The configuration in use is one word: the loaded bit, the bank bit, the sample
lag of every branch and the magnitude lag of every magnitude branch. Release
1.1 adds the decay shift, which the word carries one-hot (eight bits, one for
each *k* from 6 to 13), so that every bit of the word crosses flop to flop. The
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
configuration. The decay shift is the exception, because the trap state spans
pairs (see Trap state). The timing of the switch in both clocks is given in the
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

   * - Insertion budget at SS (estimate)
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

The tree is built without inverters and with a skew bound of 40 ps. Its root
buffers are LVT BUFx12f, and the nets that drive only tree buffers are routed
on M6 and M7. The macro ``rclk`` pins are taken off the tree before it is built
and then each is joined, through a BUFx6f of its own, to the nearest tree net
that clocks it 10 to 90 ps ahead of the register mean, so their offsets can
only be early. The buffer stands beside the driver of that tree net, so the
net sees one small input instead of the long wire to the macro. The offset
list is measured again on the final layout, in ``func`` at SS, and handed off
with the views.

.. list-table:: Clock tree of the final layout (run-08) at SS
   :header-rows: 1
   :widths: 52 16 32

   * - Figure (ps)
     - run-08
     - Limit, or source
   * - Mean ``clk_dpd`` arrival at the registers
     - 248.6
     - Sign-off
   * - Mean of the 4,474 balanced ``clk_dpd`` registers
     - 269.4
     - The project's clock-tree check
   * - Latest ``clk_dpd`` register
     - 275.9
     - 350, the project's clock-tree check
   * - Skew among the 4,474 balanced ``clk_dpd`` registers
     - 15.4
     - 80, the project's clock-tree check
   * - Skew, as the sign-off reports it
     - 21.7
     - Sign-off
   * - Skew at the ``clk_dpd`` port registers
     - 5.9
     - 50, sign-off
   * - Clock slew (TT)
     - 32.2
     - 60, sign-off
   * - Macro ``rclk`` offsets
     - -15 to -69
     - ±100, the offset list

The macro offsets of run-08 are listed below against the mean of the balanced
registers, in ``func`` at SS. All eight are early, and the project's clock-tree
check measures each within 0.5 ps of its listed value.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Macro
     - Offset (ps)
     - Macro
     - Offset (ps)
   * - Branch 0, lane 0
     - -18
     - Branch 0, lane 1
     - -15
   * - Branch 1, lane 0
     - -18
     - Branch 1, lane 1
     - -69
   * - Branch 2, lane 0
     - -19
     - Branch 2, lane 1
     - -37
   * - Branch 3, lane 0
     - -37
     - Branch 3, lane 1
     - -36

The tree did not meet the skew target at first. In run-04 the balanced
registers spread over 87.2 ps at SS, against 80 ps, and the latest of them (a
sample history flop) arrived at 346.2 ps. The flow had hung each macro read
clock straight on a register leaf net, and the long wire to the macro slowed
every register on that net by up to 70 ps. Each macro read clock now hangs on
its own BUFx6f, placed beside the driver of the tree net it taps. That brought
the skew to 33.6 ps in run-05 and 26.3 ps in run-06, and the final layout
(run-08) has 15.4 ps. With ``scan_clk`` in ``shift`` the latest register of
run-08 is at 280.1 ps, also at SS. At FF the early offsets shrink to -6 to
-41 ps, and the largest skew of any clock, mode and corner is 22.2 ps
(``scan_clk`` in ``shift``).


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

Every flop is a muxed-D scan flop, the reset synchronizers included. After the
floorplan the 4,619 flops are swapped for SDFH scan flops, and after the first
global placement they are stitched by location into 16 chains. In the final
layout (run-08) chains 0 to 14 hold 298 or 299 ``clk_dpd`` flops each and chain
15 holds the 145 ``pclk`` flops, so no chain mixes the two domains and none
comes near the limit of 500 flops. No chain ends on the first stage of a
synchronizer. That flop would then drive a scan output besides its second
stage, and the crossing check rejects a first stage with any other load.

SDFH has only an inverted output, so every flop passes its value on inverted.
A chain with an odd number of flops therefore inverts from ``scan_in`` to
``scan_out``, and one with an even number does not. ``scan_en`` reaches the
flops through a buffer tree of 1 root, 5 middle and 208 leaf buffers in
run-08.

In the ``func`` sign-off mode ``test_mode`` and ``scan_en`` are set to 0 by case
analysis. In the ``shift`` mode only ``test_mode`` is set, to 1, and ``scan_en``
is left free. An ICG whose test enable is held at 1 by case analysis passes no
clock edge in the timer, and the shift paths of every gated flop would then go
untimed. For the same reason the flow's own constraints leave both inputs free.
A check of the project's own confirms that ``scan_clk`` reaches the clock pin of
every scan flop in ``shift``.


Floorplan
---------

The block is a strip with an aspect ratio of 4:1 on its die outline, long axis
east-west, abutted between the DPD blocks of the neighbouring transmit paths to
the north and south. Its outline is fixed from RTL freeze on, and its
derivation is given under Sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Size
   * - Die
     - 232.2 × 58.05 um (13,479 um²)
   * - Core
     - 230.04 × 55.89 um (12,857 um²), 1.08 um inside the die on every side
   * - Rows
     - 207 of 0.27 um

Samples and APB enter on the west edge and samples leave on the east edge, so
the data flows from west to east. No pin sits on the north or south edge. The
west edge carries 185 pins (65 sample inputs, 81 APB, 3 clocks, 2 resets, 2
test inputs and 32 scan) and the east edge 65. On the 58.05 um west edge that
is one pin every 0.31 um on average, about one in six M4 tracks. The clock pins
sit at the middle of the west edge. Lane 0's samples enter north of them and
lane 1's south of them, and the east edge keeps the same order.

The core is cut into bands from west to east, each sized from its units'
synthesized area so that no band starts far above the 52% average. The macro
band starts at 10% of the width and runs to 42.1%, so that each of the eight
macros has a column of its own (see Sizes and margins).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Band (share of the width, from the west)
     - Contents
   * - 0 to 10%
     - Input flops, magnitude, index history, trap state, APB registers,
       commit logic, table write drivers
   * - 10 to 43%
     - The macros with their halos, table address, read-data flops and the
       first interpolation stage
   * - 43 to 95%
     - Sample history and sample select next to the macro band, then the
       last interpolation stage and the complex multipliers
   * - 95 to 100%
     - Branch sum, round and saturate, output flops

Only the magnitudes and indices need to be near the tables. The samples never
touch a macro, so the sample history and the sample select sit east of the
macro band beside the multipliers. The band is then crossed by the input pair
and the interpolated gains instead of the whole history. The flow holds this
order with placement regions during global placement only
(``flow/regions.tcl``). The west units and the sample history each get a
region, together with every combinational cell whose loads all lie in it. The
placer keeps all other cells out of a region, so the regions are removed after
global placement, before the repairs and the clock tree add cells that belong
to none.

The plan put lane 0's multipliers in the north half and lane 1's in the south
half. That split, tried with one more region per lane, was worse at
global route than leaving the lanes to the placer (3 overflow tracks against
none, setup slack +10.5 ps against +23.8 ps, and 16% more wire; run-07 record).
The lanes therefore have no region.

Lane 0's four macros stand on the north core edge in orientation R0 and lane
1's four on the south edge in MX, flush with the edge and in branch order from
west to east. Both rows have their pins on the west side and their read-data
pins nearest the centre line. Each macro has a 2 um halo. The south row is
shifted by half a pitch, so that no column holds two macros.

.. list-table:: Macro positions, lower left corner from the die's west edge (um)
   :header-rows: 1
   :widths: 20 40 40

   * - Branch
     - Lane 0, north, R0
     - Lane 1, south, MX
   * - 0
     - 24.08
     - 33.44
   * - 1
     - 42.80
     - 52.16
   * - 2
     - 61.52
     - 70.88
   * - 3
     - 80.24
     - 89.60

Every macro column keeps 27.9 um of height free (55.89 - 28 um), more than the
22 um that its routing needs (see Sizes and margins). Up to release 1.4 the
project's floorplan check held the layout to that figure. Since the free height
is the same for every placement at this core height, the column check now
measures each column's routing demand on the layout's own global route instead
(Sizes and margins, Compact outline). The macros block only M1 to M4, so
signals also cross over them on M5 to M7 besides passing beside them on M2 and
M4. Over the macros M6 is the only horizontal signal layer, so the nets that
cross the band east to west set its load. Global routing keeps 25% of each
layer's capacity in reserve, and 18% on M6.

Signals route on M2 to M7, and M8 and M9 carry power only. The requirement
allows M1 to M7. M1 is left to the cells, because the router's own M1 wires
over cell vias broke the kit's rule V0.M1.AUX.3 twice in run-03. The router
still reaches the cell pins on M1, through vias from M2.


Power grid
----------

Standard-cell rails run on M1 and M2 along every row. Above them straps run
north-south on M5, M7 and M9 and east-west on M6 and M8. Each strap layer
carries VDD and VSS side by side, one pair per pitch.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Notes
   * - M1, M2
     - 0.018
     - 0.27
     - Rails on the row edges, VDD and VSS in turn
   * - M5
     - 0.12
     - 5.4
     - Also every 2.16 um over each macro, to reach its M4 supply pins
   * - M6
     - 0.288
     - 10.8
     - Wider pitch than M5 and M7, to leave tracks for signals over the macros
   * - M7
     - 0.544
     - 5.4
     -
   * - M8
     - 1.6
     - 10.8
     - Runs to the west and east edges
   * - M9
     - 1.6
     - 10.8
     - 21 VDD and 21 VSS straps from the south edge to the north edge, the
       block's supply pins

The M9 straps cross the strip from north to south, so that the abutted
neighbours can share them. The static IR drop must stay at or below 3% of each
rail at the power of the workload run, with 2.0 mW assumed for each macro
(16 mW for eight). In the final layout (run-08) the workload drew 51.2 mW at TT,
1.07 mW of it leakage, and the drop measured from the block's own M9 pins was
1.31% on VDD (9.17 mV) and 1.27% on VSS (8.86 mV). Both figures rest on the
assumed macro power, so they are estimates. The drops of the levels of a
hierarchy add, and the requirement shares the 3% between them. The share left
to the chip is given in the Raffia-DPD integration notes, section Supplies.

The M6 pitch is set by routing rather than by the drop. With M6 straps every
5.4 um, as on M5 and M7, and the same 25% routing reserve as the other layers,
global routing left 866 tracks of overflow in run-05, 730 of them on M6. A
trial at 21.6 um during run-06 brought the overflow down to 56 tracks but
raised the drop to 3.25% on VDD and 3.04% on VSS, over the limit. At 10.8 um,
with an 18% reserve on M6, run-06 had a drop of 1.32% and 66 tracks of
overflow. The overflow went away in run-07, when the sample history moved east
of the macros (see Floorplan), and the same grid gives 1.31% in run-08.


Sizes and margins
-----------------

**Stage budget.** At SS a stage has 1000 ps. The budget takes off the setup uncertainty,
the setup time and the clock derate, then divide by 1.05 for the 5% data
derate, and take off the clock-to-output of a scan flop. The clock derate is 5%
late on the launch clock and 5% early on the capture clock, over the roughly
230 ps of each that lies below the point where they part. Inside one band the
two flops hang on nearby leaves and their skew counts as zero. Across bands the
whole 80 ps skew limit counts.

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

**Outline.** The outline comes from the synthesized area of run-02: 4,792.5 um²
of standard cells and the eight macros at their LEF area of 1,872.6 um² (8.36 ×
28 um each), 6,665.1 um² in all. The floorplan takes the macros' LEF area,
which is a little larger than the 1,834.6 um² of their Liberty. At 52%
utilization the core needs 6,665.1 / 0.52 = 12,818 um². The die is 4:1 with a
margin of 1.08 um on every side, so the core height *h* solves
4\ *h*\ ² + 6 · 1.08 · *h* = 12,818, which gives *h* = 55.80 um. Rounded up to
whole rows that is 207 rows of 0.27 um, a core of 230.04 × 55.89 um
(12,857 um², 51.8% at the floorplan) and a die of 232.2 × 58.05 um. The first
plan of about 250 × 62 um came from a first count of 6,500 um² of cells and six
macros, before the trial synthesis. After placement the cells, taps and macros
fill 56.6% of the core in run-02 and 57.4% in the final layout (run-08),
because of the scan flops, buffers and taps that the layout adds.

**Bands.** The units west of the macros take about 560 um² after placement, so
the macro band starts at 10% of the width, where they fill 41.8% of their band.
The multipliers, the sample history and the sample select are most of the
logic and all lie east of the macros. Their band from 43 to 95% spans 119.6 um,
or about 6,700 um² of the core, and in run-07 its cells fill 59.4% of it. The
macro band comes out at 31.7% of the area that the macros leave free and the
output band at 39.0%, measured the same way by the project's floorplan check
at the band edges above. Every band stays under the 60% that the floorplan
check allows.

**Macro rows.** A macro is 28 um tall and the core 55.89 um, which is 0.11 um
short of two macros. A north and a south macro can therefore never share a
column, and every column keeps 27.9 um free. The two rows stand 1.0 um apart
in x, so the half-pitch shift needs a pitch of 2 × (8.36 + 1.0) = 18.72 um.
Four macros per row at that pitch, with the south row shifted, span 3.5 ×
18.72 + 8.36 = 73.9 um, so the band runs from 10 to 42.1% of the core width.

**Column height.** The first plan kept 30 um free beside each macro, a routing
allowance taken for a 62 um core, not a figure from the requirements. This section
derives the height that a column needs from its measured routing demand. In
each column the macro and its halo leave 25.86 um on M2 and M4. At global route
in run-07 the busiest column had 305 M4 guides across it, against 538 tracks
(56.7%), and the busiest on M2 had 395 of 718 tracks (55.0%). Global routing
counts 75% of a layer's tracks as usable. The same demand therefore needs
25.86 × 0.567 / 0.75 = 19.6 um of free M4, and with the 2 um halo back a free
column height of 21.6 um. Rounded up, that is 22 um, and up to release 1.4 the
floorplan check held every column to it. The 27.9 um that the outline gives
leaves 5.9 um of margin. Across the same columns M6 carried at most 40% of its
tracks. The derivation takes the demand as fixed, which holds for this
placement. A placement that sends more nets across the band, such as run-06
with the sample history spread through it, raises it (634 nets a column
against 428 in run-07). The figures come from ``make crossings`` and from
``flow/report_columns.tcl`` on the global route. From release 1.5 on the
column check measures the demand of every layout against a capacity derived
in Compact outline below.

**Clock.** The insertion budget of about 305 ps leaves about 45 ps below the
350 ps limit, and the early macro offsets do not draw on it. In the final
layout (run-08) the mean ``clk_dpd`` register arrival is 248.6 ps as the
sign-off reports it and the latest register 275.9 ps at SS, both inside the
budget (see Clocking). The latest ``scan_clk`` register in ``shift`` is at
280.1 ps.

**Latency.** 16 of the allowed 20 cycles are used. None of the 4 spare cycles
was needed.

**Throughput.** Two samples per ``clk_dpd`` cycle, 2 GS/s at 1.0 GHz,
continuously and independent of ``BRANCHES``.

The stage and insertion budgets above are estimates from the Liberty files.
The measured figures are below. Timing through a macro rests on its typical
view with the 10% derate, and the IR drop on the assumed macro power, so both
are estimates.

.. list-table:: Measured against the targets
   :header-rows: 1
   :widths: 36 18 24 22

   * - Target
     - Limit
     - Measured
     - Run
   * - Setup slack at SS, both modes
     - 0 ps or more
     - +46.2 ps in ``func``, +896.6 ps in ``shift``
     - run-08, sign-off
   * - Hold slack at FF, both modes
     - 0 ps or more
     - +12.0 ps in ``func``, +12.7 ps in ``shift``
     - run-08, sign-off
   * - Hold slack at SS, both modes
     - 0 ps or more
     - +32.1 ps in each
     - run-08, sign-off
   * - Latency
     - 20 cycles, fixed
     - 16 cycles in every run
     - run-08, testbench
   * - Throughput
     - 2 samples per clock
     - 2.0
     - run-08, testbench
   * - Trap-state update
     - One cycle
     - One cycle, slack +71.4 ps at SS
     - run-08 layout, own check
   * - Insertion delay
     - 350 ps
     - 275.9 ps (``clk_dpd``), 280.1 ps (``scan_clk``), at SS
     - run-08 layout, own check
   * - Skew among balanced sinks
     - 80 ps
     - 15.4 ps (``clk_dpd``) at SS, 22.2 ps worst of every clock and corner
     - run-08 layout, own check
   * - Macro clock offsets
     - ±100 ps
     - -15 to -69 ps
     - run-08 layout, offset list
   * - Hold buffers
     - Under 8% of cell area
     - 0.93%
     - run-08 layout, own check
   * - SLVT share
     - 28% of cells
     - 4.33% of 37,672
     - run-08 layout, own check
   * - Static IR drop
     - 3% per rail
     - 1.31% (VDD), 1.27% (VSS)
     - run-08, sign-off
   * - Free height per macro column
     - 22 um, derived above
     - 27.9 um, met
     - run-08 layout, own check
   * - Utilization at the floorplan
     - 52%
     - 51.8%
     - run-02
   * - Utilization after placement
     - 45 to 60%, the floorplan check
     - 57.4%
     - run-08 layout, own check

The hold buffers are 621 cells of 50.43 um², 8 of them added by the timing ECO
round of run-08, which also resized one cell. The worst hold path at FF in
``func`` runs from ``apb_pwdata[14]`` to its APB register, and in ``shift`` it
is a scan path inside a complex multiplier.

**Spare cells (release 1.2).** A group holds four NAND2, four NOR2, an AOI22,
an OAI22, two inverters, an XOR2, a BUFx4, an SDFHx1 and a TIELO and TIEHI,
17 cells in 6.64 um of row or 1.79 um². The first metal-only fix, the TRAP
read-back of release 1.2.1, needs 21 gates, so a fix must be able to reach
several groups within a few tens of microns wherever it lands. The
grid has four lines 13.97 um apart (a quarter of the 55.89 um core) and
columns spread evenly over each floorplan band:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Band
     - Pitch asked
     - Columns
     - Pitch
   * - 0 to 10%
     - 7.5 um
     - 3
     - 7.67 um
   * - 10 to 43%
     - 15 um
     - 5
     - 15.18 um
   * - 43 to 95%
     - 30 um
     - 4
     - 29.91 um
   * - 95 to 100%
     - 15 um
     - 1
     - 11.50 um

The west band holds the APB registers and the commit logic that
software-visible fixes touch, so it gets half the pitch. The datapath band
from 43 to 95% was at 59.4% in release 1.1, against the 60% that the
floorplan check allows. At a 15 um pitch its 32 groups took it to 60.2%, so it
takes the groups at 30 um, and 16 of them bring it to 59.8%. That leaves any
cell of that band within about 15 um in x and 7 um in y of a group.

A group needs about 3 um on every side of its centre. The macros stand
staggered 18.72 um apart, so between two of them the channel is 18.72 - 8.36 -
2 x 2.0 = 6.36 um wide, just enough for a group. A grid point on a macro or its
halo therefore moves along its line to the nearest clear place within half a
pitch, and is left out if there is none or another group is already within half
a pitch. The four points on the trap loop's area (the loop's 362 cells and 3 um
round them) are left out, so that no tie wire can reroute a loop net. Of the 52
grid points, 16 moved, 10 were left out and 42 groups were placed in the
release 1.2 layout (run-10): 714 cells, 75 um², 1.8% of the cells and 0.59% of
the core, fewer than the plan's 60 because of the datapath band. Every cell
lies within 2.96 um of its group's centre.


Compact outline (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Outline.** Release 1.5 lays out release 1.4's netlist for an SoC whose slot
for each transmit path is shorter. The chain pitch still fixes the height at
58.05 um, so only the length can shrink. The die may take at most 12,131 um²,
10% under release 1.4's 13,479.25 um², which at 58.05 um allows 208.975 um.
The core keeps its 1.08 um margin on every side and a whole number of
0.054 um sites, so it takes 3,829 sites (206.766 um) and the die becomes
208.926 × 58.05 um. The rows, their 0.27 um pitch and the site origin at
(1.08, 1.08) um stay as they are.

.. list-table:: Compact outline against release 1.4
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.4
     - Release 1.5
   * - Die
     - 232.2 × 58.05 um (13,479.25 um²)
     - 208.926 × 58.05 um (12,128.2 um²)
   * - Aspect ratio of the die
     - 4.0:1
     - 3.599:1
   * - Core
     - 230.04 × 55.89 um (12,857 um²)
     - 206.766 × 55.89 um (11,556.2 um²)
   * - Usable area of the core
     - 9,887.7 um²
     - 8,586.9 um²

**Halos count as occupied.** A macro and its 2 um halo take 371.1 um² of the
core, since the halo stops at the core edge that the macro nearly touches, and
no cell can go there. From here on a band's utilization is its cells over its
usable area, which is the band less its macros and their halos. Counted this
way, release 1.4's 5,592.8 um² of cells fill 56.6% of its core and would fill
65.1% of the compact one. The band figures earlier in this section count the
halos as free, which makes the macro band look half empty (design review, I-1).

**Release 1.4 by band.** The bands are sized from release 1.4's final layout
(run-17), measured with ``flow/report_bands.tcl`` after the spare groups and
the timing round. The figures count its 38,924 standard cells (5,592.8 um²,
690 hold buffers and 38 spare groups among them) and leave out the 2,540 taps
(74.1 um²). The band edges lie at the outer halos of the macro band and at 95%
of the core width.

.. list-table:: Release 1.4, bands with their edges at the outer halos
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Band
     - Width (um)
     - Usable (um²)
     - Cells (um²)
     - Utilization
   * - West, to the first halo
     - 21.004
     - 1,173.9
     - 569.6
     - 48.5%
   * - Macro band, halo to halo
     - 77.880
     - 1,383.4
     - 810.3
     - 58.6%
   * - Datapath, to 95%
     - 119.654
     - 6,687.5
     - 3,954.0
     - 59.1%
   * - Output
     - 11.502
     - 642.8
     - 259.0
     - 40.3%
   * - Core
     - 230.040
     - 9,887.7
     - 5,592.8
     - 56.6%

Logic without a unit of its own is counted in the unit that most of its loads
belong to.

.. list-table:: Release 1.4, cell area by unit and band (um²)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - West
     - Macro band
     - East of it
   * - Table address (``u_table_address``, 4 branches)
     - 109.5
     - 57.4
     - 0.0
   * - Magnitude and index history
     - 176.8
     - 0.5
     - 0.0
   * - Trap state
     - 62.9
     - 1.2
     - 0.0
   * - APB registers, configuration synchronizer, resets
     - 104.6
     - 0.0
     - 0.0
   * - Input and valid registers of the datapath
     - 32.4
     - 1.6
     - 32.0
   * - Table wrappers and clock gates (``u_table``)
     - 9.0
     - 51.6
     - 0.0
   * - Interpolation (``u_interpolate``)
     - 4.0
     - 580.7
     - 131.4
   * - Configuration pipeline
     - 0.4
     - 34.0
     - 0.2
   * - Complex multipliers
     - 0.0
     - 0.1
     - 3,292.1
   * - Sample history
     - 0.0
     - 5.0
     - 355.9
   * - Branch sum, round and saturate
     - 0.0
     - 0.0
     - 197.2
   * - Hold buffers
     - 28.4
     - 8.6
     - 18.6
   * - Spare groups
     - 7.2
     - 25.1
     - 35.9
   * - Clock tree, scan enable tree, repair and port buffers
     - 34.4
     - 44.3
     - 149.6
   * - All
     - 569.6
     - 810.3
     - 4,213.0

The west band is mostly the front of the datapath, and about a fifth of it is
the table address logic, which drives the macros' address pins but sits beside
the index history. In the output band 203.3 of the 259.0 um² are multipliers
of branch 0, lane 1, which the placer spread to the east edge.

**Band widths.** The macro band keeps its 77.88 um from halo to halo. No column
can hold two macros, and the macros cannot turn, because all their pins lie on
one long edge on M4. The west band and the bands east of the macro band share
the rest, 206.766 - 77.88 = 128.886 um, where release 1.4 gave them 152.16 um.
With the cells that they hold today they would fill 4,782.6 um² of
7,203.4 um², 66.4% on average. They fill alike with a west band of 15.35 um
and 113.54 um east of the macro band. Shortening both in proportion would
leave the west band at 57.3% and take the east side to 67.9%, at the limit.
The layout starts the macro band at 8.47% of the core width
(``DPD_MACRO_BAND_WEST``), so the first macro stands at x = 18.593 um, and the
macros keep release 1.4's pitch of 18.72 um. That gives the bands below, 0.16 um
wider in the west than equal fill asks.

.. list-table:: Bands of the compact core (x from the die's west edge)
   :header-rows: 1
   :widths: 28 30 20 22

   * - Band
     - x (um)
     - Width (um)
     - Usable (um²)
   * - West
     - 1.080 to 16.593
     - 15.513
     - 867.0
   * - Macro band
     - 16.593 to 94.473
     - 77.880
     - 1,383.4
   * - Datapath, to 95% of the core width
     - 94.473 to 197.508
     - 103.035
     - 5,758.6
   * - Output
     - 197.508 to 207.846
     - 10.338
     - 577.8
   * - Core
     - 1.080 to 207.846
     - 206.766
     - 8,586.9

The prediction below takes release 1.4's cells in each band, with its spare
groups replaced by release 1.5's (see Spare groups below). Run-19 is the final
layout, measured the same way. It has 38,973 standard cells of 5,613.9 um²,
724 hold buffers (61.1 um²) among them, and 2,388 taps (69.6 um²).

.. list-table:: Utilization of the usable area, predicted and in run-19
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Band
     - Predicted cells (um²)
     - Predicted
     - Run-19 cells (um²)
     - Run-19
   * - West
     - 566.0
     - 65.3%
     - 525.2
     - 60.6%
   * - Macro band
     - 799.5
     - 57.8%
     - 911.4
     - 65.9%
   * - East of the macro band
     - 4,234.5
     - 66.8%
     - 4,177.3
     - 65.9%
   * - Datapath (part of the above)
     - --
     - --
     - 3,833.6
     - 66.6%
   * - Output (part of the above)
     - --
     - --
     - 343.7
     - 59.5%
   * - Core
     - 5,600.0
     - 65.2%
     - 5,613.9
     - 65.4%

The placer put about 110 um² more into the macro band than predicted, mostly
table address logic (103.6 um² there against 57.4 um² in release 1.4) and
interpolation (631.7 against 580.7 um²), which both connect to the macros.
That left the west band at 60.6%. Every band stays under the 68% limit.

**Trap loop.** The placement region of the west units starts a strip's width
in from the west edge, so that the port buffers have room there. Release 1.4's
loop was 12.20 um wide, and with the 6 um strip of releases 1.0 to 1.4 a west
band of 15.5 um would leave the region narrower than that. Release 1.5
narrows the strip to 4 um (``DPD_EDGE_STRIP``), which gives the region
11.51 um, and the port buffers there take about 13.5 um². In run-19 the loop
has 369 cells (94 registers, 63.0 um²) in 11.07 × 22.14 um, and all but two of
them lie in the west band.

**Spare groups.** The spare groups are placed at the floorplan, before any
cell, so their sites are counted from the start (design review, I-4). Each is
release 1.2's group of 17 cells (1.79 um²), and 42 groups take 714 cells and
75.3 um², 0.88% of the usable area. The grid has four lines, at 1/8, 3/8, 5/8
and 7/8 of the core height:

* West band, 2 groups, on the outer lines only, since the trap loop fills the
  middle of the band.
* Macro band, 8 groups, one in each macro column, in the half that its macro
  leaves free.
* East of the macro band, 32 groups, on 8 columns 14.17 um apart
  (``DPD_SPARE_PITCH`` asks for about 14 um), of which 28 fall in the
  datapath band and 4 in the output band.

Release 1.4 had 38 groups, placed after routing.

**Clock gate sites.** Each of the sixteen table clock gates takes a site just
outside its macro's halo, on the pin edge and level with the clock pin that
it drives. A read gate (ICGx4 in SLVT) is 1.134 um wide and a write gate
(ICGx2 in RVT) 1.026 um, one row high, 4.7 um² for the sixteen. The output pin
of each gate lies about 2.3 um from its macro pin in run-19 (2.29 to 2.33 um
for the read gates and 2.23 to 2.26 um for the write gates, in a straight
line). In release 1.4 the legalizer had left seven read gates 6.6 to 10.4 um
from their pins and the gate of branch 0, lane 0 in the west band, 23.4 um
away.

**Routing.** The flow's global route of run-19 loads the bands as below,
against release 1.4's before its spare groups (run-17), as a share of the
router's capacity after its reserve. The routed wire comes to 226,172 um,
against 225,178 um in release 1.4.

.. list-table:: Global route demand by band, halo edges
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Band
     - Horizontal, 1.4
     - Horizontal, 1.5
     - Vertical, 1.4
     - Vertical, 1.5
   * - West
     - 19.3%
     - 23.0%
     - 21.2%
     - 27.7%
   * - Macro band
     - 27.2%
     - 27.8%
     - 9.9%
     - 13.3%
   * - Datapath
     - 34.0%
     - 39.9%
     - 21.4%
     - 23.0%
   * - Output
     - 10.8%
     - 13.1%
     - 11.5%
     - 16.7%

**Column capacity.** The column check counts, for each macro column and each
horizontal signal layer, the guides of the layout's own global route that
cross the column's busiest gcell edge between the macro's sides. It compares
them with the tracks that cross the die there and that neither a macro with
shapes on that layer nor a supply wire covers, of which global routing uses
75% (82% on M6, where it keeps 18% in reserve). The macro has shapes on M1 to
M4, the M2 rails run along the rows beside it, and M6 carries the east-west
straps. Every column therefore offers the same capacity:

.. list-table:: Horizontal tracks of a macro column
   :header-rows: 1
   :widths: 12 18 18 18 16 18

   * - Layer
     - Tracks across the die
     - Under the macro
     - Under supply wires
     - Free
     - Capacity
   * - M2
     - 1,504
     - 727
     - 96
     - 681
     - 510
   * - M4
     - 1,209
     - 584
     - 0
     - 625
     - 468
   * - M6
     - 907
     - 0
     - 60
     - 847
     - 694

The capacity depends only on the core height, the macro and the power grid,
so it is the same in every release. The check fails a column whose demand
exceeds it on any layer. The busiest columns of releases 1.0 to 1.4 reach
46.5 to 51.7% of it, on M6. Release 1.5's figures are in run-19.

**Floorplan targets.** The floorplan check takes each level's outline targets
from its layout settings (``DPD_CHECK_*``), with release 1.0's as defaults.
Release 1.5 counts the halos as occupied, so its window and band limit refer
to the usable area. The 68% band limit is the target's 65% average with three
points for the datapath band. The check takes the union of halos where
neighbours overlap and counts taps with the cells, so its figures differ a
little from the tables above.

.. list-table:: Floorplan check targets by level
   :header-rows: 1
   :widths: 22 26 26 26

   * - Target
     - Releases 1.0 to 1.4
     - Release 1.5
     - Release 1.5, run-19
   * - Aspect ratio of the die, within 5%
     - 4.0
     - 3.6
     - 3.599
   * - Utilization
     - 45 to 60% of the core, macros included
     - 55 to 68% of the usable area
     - 65.5%
   * - Band edges, share of the core width
     - 0, 10, 43, 95 and 100%
     - 0, the macro band's outer halos, 95 and 100%
     - 0, 7.5, 45.2, 95 and 100%
   * - Band limit
     - 60% of the band less its macros
     - 68% of the band's usable area
     - 61.6%, 64.6%, 66.8% and 60.5%
   * - Halos
     - Free
     - Occupied
     - --


RTL freeze
----------

The RTL is frozen at this point, with ``BRANCHES`` = 4 and the pipeline given
above. From here on the outline is fixed and does not grow. It was derived
from 52% utilization of the synthesized area of run-02, with a 4:1 die, as
given under Sizes and margins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - Width (um)
     - Height (um)
   * - Die
     - 232.2
     - 58.05
   * - Core
     - 230.04
     - 55.89

After the freeze an RTL change needs a reason from a report, a review finding
or a failing test, and the reason is recorded with the change. The change must
fit the frozen outline.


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
``random`` run. Its ``clk_dpd`` runs at exactly ``+period_ns`` on the 1 ps
grid, low for ``period_ps / 2`` and high for the rest; the testbench refuses a
period that the grid cannot hold, checks every rising edge against the grid,
and fails a run whose measured period differs from the period asked (Release
1.3, Verification).

A ``scan_shift`` run, added to every release's copy of the testbench by a patch
(``eco/shift_bench.patch``), stops the functional clocks and shifts for 640
``scan_clk`` cycles with the design's assertions on: 320 with random
``scan_in``, APB and sample inputs, then 320 with ``scan_in`` held. It checks
``apb_pready`` = 1 at every edge and, in the last 20 cycles, a known and
constant ``scan_out``, which a stitched chain of up to 299 flops gives too. It
then pulls both reset pins low, clears ``test_mode``, holds the resets for
their minimum lengths and loads, commits and checks traffic twice. A testbench
may hold twelve runs for sign-off, so sign-off runs it as an extra bench, and
``make shift-runs`` runs it in the project's simulator on every release's
sources.

The 1.2 GHz grade's mutant run (run-15) left one mutant alive: the positive
saturation limit of lane 0's Q output moved from 32,767 to 32,751. None of the
testbench's twelve runs therefore gives that output a rounded value of 32,752
to 32,767; the other outputs were not probed. Since the testbench and the vectors are
locked, the round-and-saturate unit has a boundary test of its own
(``checks/round_saturate.sh``, run in the checks' self-test): every rounding
edge of the values 32,700 to 32,800 and their negations on both lanes, against
the rounding rule, failing with either limit moved by 16. The ``scan_shift``
run described above, whose traffic reaches those values, catches it as well
(run-20), but a release judges the twelve runs alone, and there the mutant
still counts as a survivor.

A commit may switch the datapath at the 13th or the 14th ``clk_dpd`` edge,
depending on when the synchronizer takes the request toggle. In zero-delay
simulation it always takes the toggle at the first ``clk_dpd`` edge after the
toggle changes, so with ``pclk`` rising 0.2 ns before ``clk_dpd``, as in most
runs, every commit lands at the 13th. The ``commit`` and ``handshake_reset``
runs therefore move ``pclk`` in turn so that it rises on a ``clk_dpd`` edge.
That edge cannot see the toggle, the next one takes it a full period after the
COMMIT edge, and the switch comes at the 14th edge, the timing of a
synchronizer that resolves one cycle late. The falling ``pclk`` edges stay
where they were, so the APB signals never change on a ``clk_dpd`` edge. The
bench tells from the output pair at the 13th edge which landing happened,
holds it to the interface's rule for that landing, prints
``FIGURE commit_early_landings`` and ``FIGURE commit_late_landings``, and fails
the run unless both occurred. A late landing is counted once the new
configuration shows, at the 14th edge or later, so a commit whose load a
``presetn`` clear overrides at the same edge does not count. On the RTL the
``commit`` run saw 4 of each and ``handshake_reset`` 169 early and 173 late.
With the pins between edges only, as before, the same rule gives 83 early and
82 late, where 84 late had been counted. Note that no model of metastability is
used. The late landing comes from the phase of the clocks alone.

The reset synchronizers get the same two cases. In ``handshake_reset`` every
case runs once with the reset pins changed between ``clk_dpd`` edges and once
with them changed at the first ``clk_dpd`` rising edge after that time, by a
process of the bench that is clocked by ``clk_dpd``. The synchronizers' first
flops take the old level at that edge, so the pin is first sampled one edge
later, as by a synchronizer that resolves late. Edges count from the first
one at or after the fall (*e*\ :sub:`1`), as for a COMMIT. The ``clk_dpd`` copy
of the committed word then clears at *e*\ :sub:`4` instead of *e*\ :sub:`3`,
and ``rst_dpd_n`` is first sampled at *e*\ :sub:`2` instead of *e*\ :sub:`1`.
In the cases with ``pclk`` on a ``clk_dpd`` edge, a pin change that meets a
``pclk`` edge is first sampled at the second ``pclk`` edge too. The bench tells
each clear from the outputs (the first pass-through pair, ``dac_valid`` right
after *e*\ :sub:`3` and ``apb_pready`` right after the second ``pclk`` edge),
holds it to the interface's rule, prints ``FIGURE presetn_early_clears`` and
``FIGURE presetn_late_clears``, the same for ``presetn_pclk`` and
``rst_dpd_n``, and fails the run unless each reset cleared both ways. The
counts were 56 early and 56 late for the ``clk_dpd`` copy, 282 and 6 for
``presetn`` in ``pclk``, and 144 and 144 for ``rst_dpd_n``, on the RTL in the
simulator and in Verilator and on the synthesized and the final netlist. The
checks' self-test runs ``handshake_reset`` with every pin change between edges
and sees it fail.

A non-blocking assignment to the pin in a task, after ``@(posedge clk_dpd)``,
was tried first and is not enough. The simulator passed the run with it, but
Verilator failed it at the second case with the pins on an edge, where the
outputs differed from the pass-through that the model required. In a small
test Verilator's flop took the new level at that same edge. With the clocked
process both give the same counts. Note that in zero-delay simulation the
design sees a pin changed at an edge exactly as it sees one changed just after
that edge. The late clears therefore check the bench's windows and the design
against them, not a synchronizer that goes metastable. The late case in
``pclk`` comes from only the 6 cases whose pin change meets a ``pclk`` edge.
A minimum-length pulse that is first sampled late but released early, and so
seen low at the fewest edges, is not reached.

``handshake_reset`` applies ``presetn`` alone, ``rst_dpd_n`` alone and both
together, each at its minimum length, with the pins falling in every
``clk_dpd`` cycle from the COMMIT's access phase to the ``pclk`` edge that
clears pending (*C* + 2), then every half ``pclk`` cycle up to 45 ns after
*C*, on both phases of ``pclk`` and with the pins between and on ``clk_dpd``
edges. That is 432 cases in 66,107 ``clk_dpd`` cycles. Each case starts from a
state drawn from the run's seed (traffic level, lags and bank). After
``rst_dpd_n`` the pair presented at *R* + 2 must be the first one accepted,
and the commit must complete and be in use. After ``presetn`` a STATUS read set
up in the first cycle with ``apb_pready`` high must show nothing loaded or
pending, and the outputs must return to pass-through as the interface allows.

The project's model of the table macro checks the write port's timing. A
change of ``wen_in``, ``waddr_in``, ``wdata_in`` or ``wmask_in`` within 50 ps
before or after the rising ``wclk`` edge, the setup and hold of the macro's
Liberty view, fails the simulation. With the correct write clock the inputs
change half a ``pclk`` period away from it, on the netlists too, where the
clock tree has no delay.

Each serious finding of the Raffia-DPD design review that a patch can re-create
(DR-1 to DR-4 and DR-17 to DR-19) has a planted fault in ``tests/faults/``,
which the sign-off faults check applies to a copy of the project. In two runs
of ``signoff run --only lock,design,bench,faults`` all ten were caught, and the
check took 45 s and 91 s. Eight are caught by the bench runs that the review
names, and the two that no simulation can see by the output-flop and shift
hold-path checks on the synthesized netlist.

On the run-06 layout mutation caught 29 of 30 mutants and 19 of 20 control
mutants. The survivor of both sets inverted the write clock of one gain table,
so that the macro took the write at the rising ``pclk`` edge instead of the
falling one, which the zero-delay simulation of that time could not see. With
the model's write timing check above, the inverted write clock changes the
write inputs on the write edge itself and fails the first table write.

The final layout is that of run-08. It is the placement of run-07, routed with
the flow's hold margin at 13 ps and then passed through the timing ECO round,
which added 8 hold buffers and resized one cell. The whole sign-off of this
layout gave SIGNOFF PASS, with 29 checks passed and 5 not applicable (frozen,
antenna, rebuilt, levels and record). Its results are below.

.. list-table:: Sign-off of the final layout (run-08)
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - Testbench
     - All twelve runs pass on the RTL. ``workload`` gives 16 cycles of
       latency and 2.0 samples per clock. The commit landings and the reset
       clears give the counts stated above.
   * - Gate level
     - All twelve runs pass on the synthesized and the final netlist, from
       three random start states and from all ones (24 of 24)
   * - Coverage
     - 100% of lines (165 of 165) and of branches (52 of 52)
   * - Mutants
     - 30 of 30 caught, one more proved equivalent. 20 of 20 control mutants
       caught.
   * - Planted faults
     - 10 of 10 caught in 107.6 s, eight by the bench runs and two by the
       output-flop and shift hold-path checks
   * - Equivalence, final netlist to synthesized
     - Proved at 99 of 99 outputs, for the next state, clock and reset of
       4,619 of 4,619 registers and at 1,152 of 1,152 macro inputs
   * - Equivalence, final netlist to RTL
     - Proved at 99 of 99 outputs and for the next state of 4,534 of 4,619
       registers. 85 of 15,108 compare points rest on 64 random runs of
       20,000 cycles, which found no difference.

Both equivalence checks hold ``scan_en`` and ``test_mode`` at 0, so the 16
scan outputs are not compared there. The scan shift simulation below covers
the chains.

The project's own checks (``make checks``) ran on the same layout. These pass:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result on run-08
   * - Floorplan
     - Every target met, with 57.4% utilization, 27.9 um free in each macro
       column against 22 um and chains of 145 to 299 flops
   * - Offset list
     - 8 sinks within 1 ps of the layout
   * - Clock tree
     - Passes in ``func`` and ``shift`` at SS and FF, worst insertion 280.1
       ps and worst skew 22.2 ps. ``scan_clk`` reaches 4,619 of 4,619 scan
       flops.
   * - Hold buffers
     - 0.93% of the standard-cell area
   * - SLVT share
     - 4.33% of 37,672 cells
   * - Trap loop
     - Slack 71.4 ps in one cycle at SS
   * - Scan shift
     - 16 chains of 145 to 299 flops shift and read back over 395 cycles
   * - Four-state simulation
     - No control output unknown over 260 ``clk_dpd`` and 26 ``pclk`` cycles
       after reset, on the RTL and on the final netlist
   * - Output flops
     - 65 of 65 output bits come straight from a flop
   * - Shift hold paths
     - Of 5,755 register data pins in ``shift`` at FF, 5,303 are timed for
       hold, 449 are held constant and 3 are fed by a reset pin. None is
       untimed.

The Liberty model check passes since run-12. At every data port but six, the
models written by the router's timer match the flat block within 1.7 ps in both
modes at SS and FF (run-08 layout, models with measured reset arcs). The reset
pins are bounded by a maximum delay that ignores clock latency, which a model
written with propagated clocks takes as 89 to 222 ps of extra margin; their
arcs are therefore measured in a session of their own and written into each
model, which brings them within 1.2 ps, on the safe side. The six APB ports
``apb_pwrite``, ``apb_penable``, ``apb_paddr[2]``, ``apb_pwdata[4]``,
``apb_pwdata[11]`` and ``apb_pwdata[12]`` differed by 2.0 to 7.5 ps. Traced on
run-08, the router's timer gives the flat block the models' figures within
0.2 ps, while OpenSTA takes other state-dependent arcs of the AO332x1 cells in
the APB decode and carries merged slews on; every model erred on the safe side
there except at ``apb_penable`` in ``shift`` at SS, 4.1 ps optimistic. Run-12
measures the setup and hold slack of every APB input in OpenSTA, on the flat
block and on the model, at the transitions that index the model's tables, and
moves each constraint table by the difference. The models of all four releases
then match within 1.86 ps at every port and 0.71 ps at the APB inputs.

The four-state simulation runs from X with the kit's cell models and no
timing, on the RTL and, since run-06, on the final netlist as well
(``four_state_netlist`` in ``make checks``).


Release 1.1
-----------

Release 1.1 makes the decay shift of the trap state a register setting (see
Trap state and the Raffia-DPD interface, section Register map). The request
came after RTL freeze and release, so it is made as an ECO on release 1.0's
routed database, and release 1.0 still builds from the frozen RTL and scripts.

**Loop budget.** The shift select enters the one-cycle trap loop, which had
+71.4 ps at SS in release 1.0. We budgeted it from the kit's SS tables before
the patch was written (trial record in ``runs/``). A one-hot AND-OR select in
front of release 1.0's ripple subtractor costs about 62 ps in SLVT and 105 ps in
RVT, the four more full bits of the subtractor about 60 ps, and eight more loads
on every bit of *T* from 13 up another 22 to 32 ps. Eight decayed candidates in
parallel, merged into the final select, take the select out of the front of the
subtractor but need about 460 cells against 125, and load *T* with eight
subtractors. The select is therefore fed from the copy of *T*\ [25:6] and the
whole next-state cone of *T* comes from the patched synthesis, which rebuilt
the subtractor with a lookahead. The trial of the patched RTL through placement
gave +130.8 ps in the loop at placement and +120.6 ps at global route, against
+72.2 and +66.1 ps for release 1.0. The one-hot copy flops drive 13 to 24 loads
each, and the ECO makes them SDFHx4.

**ECO.** The RTL, the model and the testbench change by patches, which make
applies to a copy of the sources. The copy is synthesized as the reference. A
proved difference of the two synthesized netlists gives 32 changed endpoints
(the 26 bits of *T*, four bits of the APB read data, the error flag and the
enable of the LAG shadow's clock gate) and 40 new flops (the shadow shift, the
one-hot committed word and copy, and the copy of *T*), with a cone of 393 cells.
The functional round copies that cone into the routed block, sweeps the 179
cells left without a load, places the new cells without moving a start cell and
routes the changed nets. Release 1.0's timing round then repairs both corners.
The round and its figures are in the Raffia-DPD integration notes, section
Functional ECO, and in ``runs/`` (run-09).

.. list-table:: Release 1.1 on its ECO layout (run-09)
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, sign-off
     - +46.2 ps
     - +30.7 ps
   * - Hold at FF, sign-off
     - +12.0 ps
     - +10.8 ps
   * - Trap loop at SS
     - +71.4 ps
     - +12.8 ps
   * - Cells added, removed, moved
     - --
     - 441, 179, 0
   * - Nets rerouted
     - --
     - 838
   * - Standard-cell area
     - 5,438.8 um²
     - 5,477 um²
   * - Scan chains
     - 145 to 299 flops
     - 157 to 314 flops

The loop keeps positive slack in the ECO layout, but much less than in the
trial, because the new cone sits in the free sites around the trap state
rather than being placed with the whole block. The range of *k* stays 6 to 13.


Release 1.2
-----------

Release 1.2 adds spare cells to release 1.1's routed database, so that later
fixes can be made in metal alone, and keeps release 1.1's function. A scripted
stage removes the fill at each group's sites, places the 17 cells of each
group in free sites with no start cell moved, ties every input to the group's
TIELO or TIEHI, routes the ties incrementally, fills again and extracts (grid
and counts in Sizes and margins). Release 1.0's timing round follows and, on
this layout, finds nothing to mend. The stage and its figures are in the
Raffia-DPD integration notes, section Spare cells and metal-only fixes, and in
``runs/`` (run-10): 42 groups, 714 cells added and none moved, 127 nets
rerouted, none of them in the trap loop, and setup, hold and the trap loop as
in release 1.1.

Release 1.2.1
-------------

Release 1.2.1 makes the decay shift in use readable. TRAP gains a read-only
field [11:8] with the committed shift *k* beside the shadow in [3:0], and its
reset value becomes 0x0000_0A0A (Raffia-DPD interface, section Register map).
Writes and every other output behave as in release 1.1, and so does every
sample.

The field reads ``committed_decay_select``, the one-hot shift that the
committed word in ``pclk`` has held since release 1.1, so the change adds no
flop and no crossing. Select bit *i* stands for *k* = 6 + *i*. Because exactly
one bit is set, *k*\ [3] needs only the bits of *k* = 6 and 7, and an
assertion in the RTL checks that the word is one-hot in every testbench run.

.. list-table:: Read-back encoder
   :header-rows: 1
   :widths: 20 80

   * - Bit of *k*
     - From select bits
   * - [3]
     - NOR of 0 and 1
   * - [2]
     - OR of 0, 1, 6 and 7
   * - [1]
     - OR of 0, 1, 4 and 5
   * - [0]
     - OR of 1, 3, 5 and 7

The four bits join the TRAP term of the read mux at read-data bits [11:8],
which the LAG registers' magnitude lags also drive.

The change is made by metal alone on release 1.2's routed database, from its
spare cells. The patched copy is synthesized (``make trap-readback-synth``),
and the difference of release 1.2's routed netlist and the patched synthesis
gives the changed cone. The cone stops at every net proved equal or
complementary to a net of the routed block, so that the address decode and
read qualifier, which synthesis rebuilt, are read where they stand. That cuts
the cone from 37 cells to 10. Mapped onto spare kinds, it becomes 21
gates, 9 NAND2, 8 NOR2 and 4 inverters, which are proved equal to the cone and
wired to the nearest unused spares of three groups. The mapping keeps to those
three kinds. A first one with OAI22 gates needed only 14, but the router's
timer, which writes the Liberty models, and OpenSTA take different
state-dependent arcs of the OAI22 and differed by 4.8 ps on every APB input
through it, against 0.6 ps or less on the simple gates (run-11). No cell is
added, removed, moved or resized, so only metal and via layers change.

.. list-table:: Release 1.2.1 against release 1.1, synthesis only
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2.1
   * - Cells after synthesis
     - 34,546
     - 34,440
   * - Flops
     - 4,659
     - 4,659
   * - Endpoints changed (netlist difference)
     - --
     - 4, read data [11:8]
   * - Cells in the changed cone, whole
     - --
     - 37
   * - Cells in the cone, stopped at proved-equal nets
     - --
     - 10
   * - Spare gates after mapping
     - --
     - 21, in 3 groups

The two cell counts come from the same script and settings, and their
difference is synthesis's own variation, not the change. In the layout (run-11)
the 21 gates took spares of groups g19, g20 and g31, 43 nets were
rerouted on M1 to M7, and no cell or filler moved. Setup at SS stays +30.7 ps,
the trap loop +12.8 ps, and the APB read paths through the spares have over 9
ns of slack.

Release 1.3: the 1.2 GHz grade
------------------------------

Release 1.3 is a faster grade of release 1.2.1 for transmit paths at 2.4 GS/s.
It has release 1.2.1's function cycle for cycle, with ``clk_dpd`` at 1.2 GHz
(0.833 ns). The ports, the 16-cycle latency, the register map, the outline and
the pin places do not change, so either grade drops into the same slot of the
strip and software sees the same block. The grade is a new implementation of
release 1.2.1's patched sources, synthesized, placed, clocked and routed at
0.833 ns in a build folder of its own (``make grade-layout``). The 1 GHz grade
stays the default build, and none of its files changes its output.

**Budget.** The stage budget of Sizes and margins at 0.833 ns gives
(833 - 30 - 40 - 23) / 1.05 - 118 = 587 ps of logic and wire inside a band and,
with the whole 80 ps skew, 511 ps between bands, against 746 and 670 ps at
1 GHz. A stage therefore needs 21% less delay inside a band and 24% less
between bands, and no stage may be added. The port budgets keep their
nanoseconds and count from the mean clock arrival at the registers, as at
1 GHz. ``dac_*`` then has 833 - 450 - 30 = 353 ps for a flop's clock-to-output
and the wire to the pin, and ``cfr_*`` has 833 - 400 - 30 = 403 ps to the
input flops, so no port register needs or may take a clock offset.

.. list-table:: Grade budget at SS
   :header-rows: 1
   :widths: 52 24 24

   * - Term (ps)
     - Inside a band
     - Across bands
   * - Period
     - 833
     - 833
   * - Setup uncertainty, setup time, clock derate
     - -93
     - -93
   * - Skew
     - 0
     - -80
   * - Divided by 1.05
     - 705
     - 629
   * - Clock-to-output of a scan flop
     - -118
     - -118
   * - Logic and wire
     - 587
     - 511

**Threshold voltage by stage.** Synthesis at 0.833 ns maps the sources with
LVT, RVT and SLVT cells and times every stage by fan-out. The trial through
placement (run-13) then shows which stages miss with the placed wires. Only
fraction times slope (E9 to E10) missed, by 75 ps, because synthesis had
left its partial-product adders in LVT. The layout therefore gives every
combinational cell between the E9 registers and the ``step_*_e10`` registers
its SLVT flavour right after global placement, where the placer's own repairs
can no longer trade it back (``flow/vt_stages.tcl``, stages listed in
``DPD_SLVT_STAGES``). That is about 2,500 cells. Every other stage keeps the
mix that synthesis and the flow's repairs choose from slack. The trap loop, the
sample select and the multipliers, which the plan first named for SLVT, met
0.833 ns at placement without it (+79.1 ps from *T* back to *T*, +51.2 and
+16.5 ps). The post-route repairs then swap further cells where slack is
short, so the SLVT share is read on the final layout, where it must stay at or
under 28% of cells. Its leakage and FF hold are measured there too.

**Trap loop.** Release 1.1 put the shift select into the loop by an ECO on
release 1.0's placed cells, which left +12.8 ps at 1 GHz. Synthesized and
placed afresh, the loop keeps the one-hot copy of *T*\ [25:6] and its
lookahead subtractor and lies in one compact area of the west band beside the
magnitude units. From *T* back to *T* it has +79.1 ps at placement with ideal
clocks, and the project's loop check gives +69.3 ps in one cycle of 833 ps on
the final layout (run-14). The stage into *T* from the
magnitude registers is the tighter one at placement, +40.5 ps. No RTL
restructuring is needed.

**Floorplan.** The outline, the rows, the pin places and the macro places are
release 1.2.1's, and so are the band edges and unit regions. The 1 GHz flow
gives each interface a stretch of its edge and lets the IO placer choose the
places inside it from the placed cells, which moved 85 pins in the grade's
first layout. The grade therefore places every pin at the place that release
1.2.1's abstract gives it, from a list written from that abstract
(``flow/pin_places.csv``), and the drop-in check compares the two abstracts. The grade's cells
take about 2% more area than the 1 GHz grade's, mostly from the repairs at
the shorter period, and at the 1 GHz placement density of 0.65 the datapath
band east of the macros filled 62.1% of its area with the spares in, against
the floorplan's 60%. The grade places at a target density of 0.59
(``PLACE_DENSITY``), which moves cells into the output band and the macro
columns. The density was set from three trials to the final layout, since the
growth of the cells from placement to the end depends on the repairs (run-14).

.. list-table:: Placement density against the floorplan check, final layouts with spares
   :header-rows: 1
   :widths: 25 25 25 25

   * - Density
     - Whole core
     - Datapath band
     - Output band
   * - 0.65
     - 59.9%
     - 62.1%
     - 36.4%
   * - 0.59
     - 59.9%
     - 59.6%
     - 58.4%
   * - 0.58
     - 60.1%
     - 59.7%
     - 60.0%

Cells moved into the macro band raise the demand on the routing channels
between the macros, which the 22 um free height of Sizes and margins was
derived from. The nets across each column and their track use on the grade's
global route are therefore read again (run-14).

**Spare cells.** Release 1.2's stage places the same groups on the grade's
routed database, with the same grid, margins and rule that no tie may reroute
a net of the trap loop, and then release 1.0's timing round runs. At a density
of 0.65 the ties of a west-band group rerouted one loop net, which a 6 um ring
round the loop did not avoid. At 0.59 the loop lies elsewhere and none is
rerouted.

**Clock offsets.** The only offsets are again the early macro ``rclk``
offsets, chosen as at 1 GHz (10 to 90 ps ahead of the register mean) and
listed in ``flow/clock_offsets_1200mhz.csv``. No offset is taken on the trap
loop or a port register. A late offset could go only as far as 350 ps less the
measured balanced insertion, and none is needed.

**Verification.** The grade is judged by release 1.2.1's testbench and vectors,
run with ``+period_ns=0.833`` on the RTL and both netlists, with its coverage
and mutants. The testbench's ``clk_dpd`` runs at exactly the period asked on the
simulator's 1 ps grid: it is low for ``period_ps / 2`` and high for the rest
(416 and 417 ps at 0.833 ns, 500 and 500 ps at 1 ns), so that its rising edges
lie at ``period_ps / 2 + n * period_ps``, the grid from which the testbench puts
a ``pclk`` edge on a ``clk_dpd`` edge (the commit synchronizer's late landing)
and changes the reset pins on an edge. The testbench checks its own clock: it
refuses a period that the 1 ps grid cannot hold (0.8335 ns, for example), checks
every rising edge against the grid, and at the end of a run prints the period
measured over the run against the period asked and fails when they differ. Its
first clock toggled every ``period_ns / 2``, which 1 ps precision rounds to
417 ps at 0.833 ns: that clock ran at 834 ps, no ``pclk`` edge met a ``clk_dpd``
edge, and the ``commit`` and ``handshake_reset`` runs stopped at their check
that both landings occurred (design review, G-10). Only the clock generation
and its check changed; the testbench's patches of releases 1.1 and 1.2.1 and the
vectors did not, and the 1 GHz releases' runs print what they printed before,
apart from the check's two lines.

**Decay range.** The decay shift *k* counts ``clk_dpd`` cycles, so one register
setting gives a time constant of 2\ :sup:`k` cycles in either grade. The grade
keeps TRAP, its reset value and its range of 6 to 13, so the testbench and
software see the same block. A driver converts a time constant with the clock
of the path that it configures.

.. list-table:: Decay time constants by grade
   :header-rows: 1
   :widths: 28 36 36

   * - *k*
     - 1 GHz grade
     - 1.2 GHz grade
   * - 6
     - 64 ns
     - 53 ns
   * - 10 (reset)
     - 1.02 us
     - 0.85 us
   * - 13
     - 8.19 us
     - 6.83 us

The grade's longest setting is therefore 15% short of the 8 us top that release
1.1 was made for. A PA whose trap time constant lies between 6.8 and 8 us is
served by *k* = 13 within the factor of two between settings.

Release 1.4: gated table clocks
-------------------------------

Release 1.4 lowers the power of the 1 GHz grade by gating the clocks of the
eight gain table macros inside ``dpd_gain_table``. It has release 1.2.1's
function cycle for cycle, with the same ports, latency, register map, outline
and pin places, so it drops into the same slot and software sees the same
block. Like the grade, it is a new implementation at 1 GHz of release 1.2.1's
patched sources, with ``eco/gated_tables_rtl.patch`` applied last, release
1.2.1's pin places, release 1.2's spare groups and the timing ECO round
(``make gated-layout``). Releases 1.0 to 1.3 build exactly as before.

**Where the power goes.** Release 1.2.1 draws 51.2 mW at TT on the testbench's
workload, averaged over the whole 7,940 ns run, and 40.7 mW of it is counted in
the macros. The macro's Liberty charges 1.345 pJ on every rising and falling
edge of ``rclk`` and ``wclk``, whatever ``ren_in`` and ``wen_in`` are. The
free-running clocks therefore cost 21.5 mW (``rclk``) and 2.15 mW (``wclk``)
for the eight macros. The rest is the 2.0 mW a macro that sign-off adds for the
IR drop and 1.03 mW of leakage, which no design change moves. The workload
spends its first 5,120 ns loading the tables, and about 68% of its ``clk_dpd``
edges carry no valid pair and read nothing.

**Read clock.** Each macro's ``rclk`` comes from a clock gate of its own on
``clk_dpd``. The gate passes the edge that ends E7 only if the E7 valid
(``ren_in``) is set and either the E7 address (``raddr_in``) differs from the
address at the edge before, or no read took place at the edge before.
Otherwise the macro's read register keeps its word. ``ren_in`` is still the E7
valid, and the previous address and its valid are cleared by ``rst_dpd_n``.

The word held is the word that a read would return. Writes go to the shadow
bank, and every write is refused while a commit is pending, so no write reaches
the bank that the datapath still reads before a switch. A switch changes the
address's bank bit, which makes the first read in the new bank a real one.
Because the rule looks back one edge only, the first read after any gap in the
traffic is a real read too, whatever happened to the banks in the gap (two
commits with a write to the word last read between them, for example).

One write can reach the bank in use. A table write that completes while
``presetn`` clears the configuration still reaches the tables half a ``pclk``
period later (Raffia-DPD interface, section Resets). If bank 1 was in use, it
lands in bank 0, which the ``clk_dpd`` copy has by then made the bank in use,
and the read register can hold the word from before the write (design review,
H-3). This does no harm. The reset has cleared the loaded bit, so the
interpolators take the unloaded gains whatever the word, and the next COMMIT
changes the bank bit, which forces a real read.

**Compare.** The previous address is kept as a copy, in ``address_last`` and
``read_last``, which take ``raddr`` and ``ren`` at every ``clk_dpd`` edge. The
6-bit compare then sits behind the E7 address register, on a path of a whole
cycle less the gate's setup, the gate's delay and the macro's early offset,
because the gate's clock pin sees the edge ahead of the macro pin by its own
delay. The gate alone takes 108 ps at SS in front of the macro's clock pin,
so with its setup and the offset the three take about 200 ps rather than the
115 ps first estimated, and still the enable paths kept 293 to 393 ps of setup
slack at SS after the clock tree (run-16). A registered compare of the next
address against the present one would instead put the compare on the E6 path
behind the 17-to-1 index select, which is the tighter stage.

**Write clock.** Each macro's ``wclk`` comes from a clock gate on the inverted
``pclk``, enabled by its branch's table write enable as launched at the rising
``pclk`` edge. The gate's latch is open while ``pclk`` is high, so the gate
passes exactly the falling edge that takes a write, with the half period of
setup and hold that the write had before. ``wen_in`` does not change.

.. list-table:: Clock gates and flops added in release 1.4
   :header-rows: 1
   :widths: 14 18 32 20 16

   * - Clock
     - Gate
     - Enable
     - Sinks
     - Test enable
   * - ``clk_dpd``
     - 8 read gates
     - ``ren`` and (not ``read_last``, or ``raddr`` differs from
       ``address_last``)
     - One macro ``rclk`` each
     - ``scan_en``
   * - ``pclk``, inverted
     - 8 write gates
     - The branch's ``tbl_wen``
     - One macro ``wclk`` each
     - ``scan_en``
   * - ``clk_dpd``
     - None
     - --
     - 56 scan flops (``address_last`` and ``read_last``, 7 a macro)
     - --

The gates are the kit's ICG behind ``dpd_clock_gate``, with ``scan_en`` as
test enable like the block's other gates, and every one passes ``scan_clk`` in
``shift``. The new flops are on the ``clk_dpd`` chains.

**Clock tree.** Each read gate stands between the tree and its macro's
``rclk``, so the CTS hooks act on the gate (design review, H-2). Before CTS,
``flow/pre_cts.tcl`` finds each read gate by query, as the clock gate whose
output drives a macro ``rclk``, takes its clock pin off the tree and places it
beside the macro's clock pin, outside the halo. After CTS,
``flow/post_cts.tcl`` measures the gate's own delay and joins its clock pin,
through a BUFx6f of its own, to the nearest tree net that puts the macro pin
10 to 90 ps ahead of the register mean. The window of
tap arrivals thus moves ahead by the gate's delay. Offsets are measured at the
macro pin, stay early and within 100 ps, and are listed in
``flow/clock_offsets_gated_tables.csv``
(-27 to -56 ps at SS in run-17). The insertion and skew limits
cover the gated sinks, and hold at the macro pins is checked at FF in both
modes with the gates in the tree.

**Power.** The workload's traffic lasts about 2,517 clocks. In it the trap index
repeats on nearly every edge, because the trap state stays at its top index,
and a magnitude index on about 12% of edges. Each magnitude macro then takes
about 2,215 real reads and each trap macro a handful, so ``rclk`` costs about
4.5 mW, and ``wclk`` about 0.2 mW for 64 writes a macro.

.. list-table:: Power at TT on the workload
   :header-rows: 1
   :widths: 70 30

   * - Item
     - mW
   * - Release 1.2.1, sign-off
     - 51.2
   * - ``rclk`` stopped without traffic
     - -14.7
   * - ``rclk`` held on a repeated address
     - -2.3
   * - ``wclk`` only on writes
     - -2.0
   * - Release 1.4, estimate with the gates and compares
     - about 33
   * - Release 1.4, limit on ``power_mw``
     - 34.0
   * - Release 1.4, sign-off
     - 32.2 (run-17)

A gate on the valid alone would give about 34.5 mW (design review, H-1). The
limit fails such a design by only about 0.5 mW, and the edge count below judges
the compare on its own.

**Verification.** The locked testbench runs on the RTL and both netlists, with
coverage and mutants, through the release's own configuration
(``signoff/raffia_dpd_gated_tables.toml``), which includes the locked limits
and adds the power limit. Two checks of our own test the gates.

The lockstep run (``checks/gated_lockstep.sh``) simulates release 1.2.1's RTL
and release 1.4's side by side and compares every output and APB read in every
cycle, over seeded random runs with gaps, commits in gaps and in traffic, two
commits in one gap with a write to the word last read between them, table
writes in traffic, a table write that completes during ``presetn``, and each
reset alone in mid-traffic. A short form runs in CI and a long form in the
release's checks (the short form runs seeds 1 to 3 over 91,641 ``clk_dpd`` cycles, the long form seeds 11 to 14 over 1,002,579). It fails on a
variant that compares with the last read across a gap
(``tests/cases/gated_tables/compare_across_gap.patch``).

The edge count (``checks/gated_edges.sh``) runs the workload on the RTL and the
final netlist with a counting copy of the macro model, and counts each macro's
rising ``rclk`` and ``wclk`` edges in the load phase and in the traffic phase,
which starts at the first edge that samples ``cfr_valid`` high. It fails unless
the load phase has no ``rclk`` edge, each macro's traffic count equals what its
own E7 valids and addresses give (on the netlist, also the RTL's count), each
trap macro reads on at most 1% of the traffic's clocks, and each macro's
``wclk`` edges equal its writes. It fails on ``compare_always_differs.patch``
and ``valid_gate_removed.patch`` in ``tests/cases/gated_tables/``. On the
release it gives 2,168 to 2,186 read edges a magnitude macro and 2 a trap macro in
the 2,537 clocks of traffic, no read edge in the 5,403 clocks of the load,
and 64 write edges a macro, on the RTL and the final netlist alike (run-16,
run-17).

Release 1.5: compact outline
----------------------------

Release 1.5 is release 1.4 in a shorter strip, for an SoC whose slot for each
transmit path is 23.274 um shorter. Its netlist is release 1.4's synthesis, so
the RTL, ports, register map, 16-cycle latency, clocks, modes, timing limits
and power limit do not change, and software sees the same block. Only the
layout is new. The die is 208.926 × 58.05 um, 10% smaller than release 1.4's,
with the same height, rows and pin heights, so the block still abuts its
neighbours to the north and south. Its level is ``raffia_dpd_compact``, signed
off by ``signoff/raffia_dpd_compact.toml``, which includes the locked
``signoff/raffia_dpd_compact.limits.toml``. These are release 1.0's limits with
``die_area_um2`` at most 12,131 um² and ``power_mw`` at most 34.0 mW. The flow
runs in ``build/compact`` (``make compact-layout``) with
``flow/config_compact.mk`` on top of release 1.4's settings and closes with
release 1.0's timing round. Releases 1.0 to 1.4 keep their flow unchanged, and
their final DEFs must keep their SHA-256.

With the halos counted as occupied, the cells go from 56.6% of the usable area
in release 1.4 to 65.4%, a real step in density (design review, I-1). The
outline was therefore first tried through global route and judged there,
before any detailed routing (run-18), and then laid out (run-19). Its
derivation is in Sizes and margins, Compact outline.

**Floorplan.** The macros keep release 1.4's pitch of 18.72 um, lane order and
orientation, moved west so that the first one stands at x = 18.593 um. The
macro band runs from its west halo at 16.593 um to its east halo at
94.473 um. The west band of 15.513 um holds the input flops, magnitude, index
history, trap state, APB registers and commit logic as before, with the
one-cycle trap loop kept in one block. East of the macro band 113.373 um hold
the datapath band, to 95% of the core width, and the output band. The
placement regions of release 1.0 stay. The strip along the west edge that the
west units' region leaves free for port buffers narrows from 6 to 4 um, so
that the region (11.51 um) can hold the trap loop. The target density of
placement is 0.70 (``PLACE_DENSITY``, 0.65 in release 1.4). Every pin keeps
release 1.4's place, with the east pins moved onto the new east edge
(``flow/pin_places_moved.py`` writes their list from ``flow/pin_places.csv``).

**Clock gates and spare groups.** In release 1.4 the table clock gates went
where the legalizer found room, and the spare groups came after routing, where
only 38 of 52 grid points found a place. In release 1.5 both are placed before
any cell. The tap stage's hook (``flow/tapcell_compact.tcl``) places the taps
and then runs ``flow/floorplan_reserve.tcl``, which puts the sixteen gates and
42 spare groups on sites of their own, FIRM, so that placement and legalization
go around them. Each gate stands just outside its macro's halo, level with the
clock pin that it drives, about 2.3 um from it. The spare groups stand on the
grid given in Sizes and margins, Compact outline. The stage stops the flow when
a gate or a spare cell finds no free site near its place, or when fewer than 38
groups are placed (``DPD_SPARE_GROUPS_MIN``), and its log gives the count
(``Reserve: 42 spare groups``). The CTS hook leaves a gate on a reserved site
where it is, and scan stitching leaves the spare flops out of the chains.

Each group's two tie nets are dont-touch. The placement repair gives a tie cell
with many loads tie cells of its own, and in the first run it split every
group's ties into one tie cell per pin, 588 cells more. A metal-only fix that
uses a spare must clear the flag on its group's tie nets first (Raffia-DPD
integration notes, section Release 1.5 at the boundary).

**Read gates and their taps.** A read gate's tap must reach the gate ahead of
the register mean by the macro's offset plus the gate's own delay (see Release
1.4: gated table clocks). The kit's ICGx2 in RVT takes 110 ps at SS, for which
only the root of ``clk_dpd`` is early enough. In release 1.4 every tap
therefore hung on the root net or its first buffer's net, and its BUFx6f stood
at the root by the west edge, 24.5 to 104.8 um of wire away from its gate.
Release 1.5 makes each read gate an ICGx4 in SLVT at the floorplan
(``DPD_READ_GATE_MASTER``), which takes 49 ps at SS, so that a net of the
tree's middle or leaf levels is early enough to feed it. For a gate on a
reserved site, ``flow/post_cts.tcl`` leaves the root net and the other macros'
tap buffers out of the candidates and places the tap buffer at the chosen
net's pin nearest the gate. In run-19 the hook measures the gates at 47.5 to
48.0 ps, branches 0 and 1 tap a middle-level net and branches 2 and 3 leaf
nets, and each tap buffer stands 14.2 to 57.0 um from its gate. The offsets
are measured at the macro pins as before, stay early and within 100 ps, and
are listed in ``flow/clock_offsets_compact.csv`` (see run-19). The write gates
stay ICGx2 in RVT, and the eight SLVT read gates count in the SLVT share.

**Layout constraints.** The flow's constraints leave ``test_mode`` and
``scan_en`` free, so that every clock gate passes its clock (see Scan), and
give each port the budget of one mode only, while the sign-off times each mode
with its own budgets. The two can then disagree on a port whose budget differs
between the modes. In release 1.4 the timing round saw +13.1 ps as the worst
hold at FF, on ``cfr_q1[13]`` to ``sample_e0[61]/D``, while the sign-off found
+3.7 ps on ``scan_in[15]`` to ``committed_mag_lag[4]/SI`` in ``func`` (run-17).
The flow gives ``scan_in*`` a ``scan_clk`` budget only, so the round timed that
path from ``scan_clk`` to ``scan_clk`` and saw +21.9 ps. Its budget counted
from the register at the mean early arrival of all 4,723 registers
(``sample_e0[3]``, 146.0 ps), where the sign-off counts from its ``pclk``
reference (``prdata[20]``, 104.2 ps). The end flop's clock arrived at 148.5 ps
on ``scan_clk`` against 124.7 ps on ``pclk``, because ``scan_clk`` passes two
more buffers before the ``pclk`` root mux. The whole 18.2 ps between the two
figures comes from the clock of the port budget.

Release 1.5's tree repair and timing round therefore read
``constraints/layout/raffia_dpd_layout.sdc`` (``DPD_SDC_FILE``), which sources
the flow's constraints and adds the other mode's budget on every port with
``-add_delay``:

.. list-table:: Port budgets added for the layout
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk_dpd``
     - 400
     - 450
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``pclk``
     - 400
     - 450
   * - Sample and APB ports
     - ``scan_clk``
     - 4,000
     - 4,500

On release 1.4's final layout the round then reads +3.0 ps on that path,
against the sign-off's +3.7 ps. The rest of the difference comes from the
round's choice of a reference register over two corners and from its
parasitics. Measured the same way, the round overstated FF hold by 0.5 to
2.4 ps in releases 1.0 to 1.3, not because of the port budget, and understated
setup by 8.9 to 27.9 ps, which is the safe side. Release 1.4 alone overstated
hold by more, 9.4 ps. Releases 1.0 to 1.4 keep their constraints, so the
layout constraints apply from release 1.5 on.

**Checks.** The floorplan check holds the placed design to the level's own
targets (Sizes and margins, Compact outline), in CI and on the final layout.
The column check (``checks/column_demand.py``) runs on the final layout of
every release, on the guides of the overflow measurement's fresh global route,
and fails a column whose demand exceeds its capacity on any horizontal layer.
The abutment check (``checks/abutment.py``, ``make compact-abutment``)
compares release 1.5's abstract and final DEF with release 1.4's. It wants the
same height, row grid and site origin, the same signal pins with the same
names, layers and widths at the same y, the west pins at the same x, the east
pins on the new east edge, and no pin on the north or south edge. The checks'
self-test sees the column check fail on 500 M4 guides across a column of 468
tracks and the abutment check on an abstract with one pin moved and on one a
row taller. The drop-in check of releases 1.3 and 1.4 does not apply, since
the outline changes. Release 1.4's own checks run on the layout as well, and
the edge count runs on its final netlist (``make compact-edges``). The sign-off
figures are in run-19.

**At the boundary.** The block abuts north and south as before, with the same
height, rows and site grid. The west pins do not move. The east pins keep
their y, layer and width and stand 23.274 um further west, at x = 208.842 to
208.926 um. The views, timing models and offsets are release 1.5's own
(Raffia-DPD integration notes, section Release 1.5 at the boundary).
