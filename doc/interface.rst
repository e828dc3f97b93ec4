Raffia-DPD interface
====================

Raffia-DPD takes two complex samples per ``clk_dpd`` cycle from crest-factor
reduction and hands two predistorted samples per cycle to the DAC transport,
exactly 16 cycles later. Software loads the gain tables and the lags through an
APB3 port on ``pclk`` and switches the datapath over to them with one COMMIT.
This page gives everything that is seen at the ports and in the registers. How
an output sample is computed from the input stream is given bit by bit in the
Raffia-DPD specification, section Arithmetic.

The block has one parameter, ``BRANCHES`` (4; 3 is also allowed). Where a
figure below depends on it, it is given for 4 and the rule is stated.


Ports
-----

Sample inputs and APB sit on the west edge, sample outputs on the east edge.
Every output comes straight from a flop, except ``apb_pready``. It is the
output of the ``pclk`` reset synchronizer through the OR gate that holds it
high while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 14 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_dpd``
     - in
     - 1
     -
     - Sample clock, 1.0 GHz
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk_dpd``. It also clocks the
       write ports of the gain tables.
   * - ``scan_clk``
     - in
     - 1
     -
     - Shift clock, 100 MHz, used only while ``test_mode`` is 1
   * - ``rst_dpd_n``
     - in
     - 1
     - async
     - Datapath reset, active low, synchronized to ``clk_dpd`` inside
   * - ``presetn``
     - in
     - 1
     - async
     - APB and configuration reset, active low, synchronized to ``pclk`` and
       separately to ``clk_dpd`` inside
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` at both clock roots and holds both internal
       resets inactive. 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable. 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs (low until the chains are stitched in layout)
   * - ``cfr_valid``
     - in
     - 1
     - ``clk_dpd``
     - The pair on ``cfr_i0`` to ``cfr_q1`` is valid
   * - ``cfr_i0``, ``cfr_q0``
     - in
     - 16 each
     - ``clk_dpd``
     - Lane 0 input sample, the earlier sample of the pair
   * - ``cfr_i1``, ``cfr_q1``
     - in
     - 16 each
     - ``clk_dpd``
     - Lane 1 input sample, the later sample of the pair
   * - ``dac_valid``
     - out
     - 1
     - ``clk_dpd``
     - The pair on ``dac_i0`` to ``dac_q1`` is valid
   * - ``dac_i0``, ``dac_q0``
     - out
     - 16 each
     - ``clk_dpd``
     - Lane 0 output sample, zero whenever ``dac_valid`` is 0
   * - ``dac_i1``, ``dac_q1``
     - out
     - 16 each
     - ``clk_dpd``
     - Lane 1 output sample, zero whenever ``dac_valid`` is 0
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - Select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, zero outside the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 0 while the ``pclk`` domain is in reset, 1 otherwise
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Error response, 1 only in the access phase of a failing transfer. Free
       while ``apb_pready`` is 0


Samples
-------

A sample is a complex number with 16-bit two's complement parts (Q1.15, so
0x7FFF is just under +1.0 and 0x8000 is -1.0). Each clock carries one pair. Lane
0 holds the earlier sample and lane 1 the later one, so in the sample stream
pair *n* holds samples 2\ *n* (lane 0) and 2\ *n*\ +1 (lane 1). There is no
backpressure in either direction.

At every rising edge of ``clk_dpd`` the input register captures one pair. If
``cfr_valid`` is 1 the pair on ``cfr_*`` is taken. If ``cfr_valid`` is 0, or the
datapath is in reset, a zero pair is taken instead and marked invalid. Invalid
pairs still occupy their place in the stream, so a lag that reaches back across
a gap or a reset reads zeros.

A pair captured at edge *t* leaves on ``dac_*`` right after edge *t* + 16,
whether it is valid or not, and stays there for one cycle. The latency is
exactly 16 ``clk_dpd`` cycles. It does not depend on the configuration, the
traffic or the lags. ``dac_valid`` is ``cfr_valid`` delayed by 16 cycles, and
the four data outputs are zero in every cycle in which ``dac_valid`` is 0.

Each branch *b* has a sample lag *l*\ :sub:`b` and, except for the long-term
branch ``BRANCHES``-1, a magnitude lag *m*\ :sub:`b`, both from -8 to +8. For
output sample *s*, branch *b* multiplies input sample *s* - *l*\ :sub:`b` and
takes its table index from the magnitude of input sample *s* - *m*\ :sub:`b`.
A positive lag therefore picks an earlier sample and a negative one (a lead)
picks a later sample. A lag of +1 on lane 1 picks lane 0 of the same pair, and
a lead of 8 reaches four pairs ahead. The long-term branch takes its index from
the trap state instead, the same for both lanes of a pair.


Register map
------------

Offsets are byte addresses on ``apb_paddr``. Bits [1:0] of the address are
ignored, so 0x001 to 0x003 decode as 0x000. Every register is 32 bits, and
bits that the tables below do not list read as 0 and are ignored on a write.
Out of reset the table contents are unknown and every register holds its reset
value. Release 1.1 adds one register, TRAP at 0x00C, which is unmapped in
release 1.0. Release 1.2.1 adds a read-only field to TRAP, which changes its
reset value. Software tells the releases apart by reading TRAP after
``presetn``, since ID is the same in all of them: PSLVERR in release 1.0,
0x0000_000A in releases 1.1 and 1.2, and 0x0000_0A0A in release 1.2.1.

Release 1.4 shows nothing that release 1.2.1 does not. It has the same ports,
port timing budgets, 16-cycle latency, register map and reset values, and every
transfer and sample has the same outcome, so TRAP reads 0x0000_0A0A after
``presetn`` in both and software need not tell them apart. Release 1.4 gates
the clocks of its gain tables, which is internal to the block and changes only
its power (Raffia-DPD specification, section Release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 24 16 8 12 40

   * - Offset
     - Register
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5244_5004
     - Block code and ``BRANCHES``
   * - 0x004
     - STATUS
     - RO
     - 0x0000_0000
     - Committed bank, commit pending, loaded
   * - 0x008
     - COMMIT
     - WO
     - n/a
     - Writing bit 0 = 1 commits the shadow lags and swaps the banks
   * - 0x00C
     - TRAP (release 1.1)
     - RW
     - 0x0000_000A, 0x0000_0A0A in release 1.2.1
     - Shadow decay shift *k* of the trap state, and in release 1.2.1 the
       committed one
   * - 0x010 + 4\ *b*
     - ``LAG_b``
     - RW
     - 0x0000_0000
     - Shadow lags of branch *b*
   * - 0x400 + 0x100\ *b* + 8\ *e*
     - ``GAIN_b_e``
     - WO
     - n/a
     - Gain of entry *e* of branch *b* in the shadow bank
   * - 0x404 + 0x100\ *b* + 8\ *e*
     - ``SLOPE_b_e``
     - WO
     - n/a
     - Slope of entry *e* of branch *b* in the shadow bank

Here *b* runs from 0 to ``BRANCHES``-1 and *e* from 0 to 31. Every other offset
is unmapped. With ``BRANCHES`` = 4 the unmapped offsets are 0x020 to 0x3FC and
0x800 to 0xFFC, and 0x00C in release 1.0. With ``BRANCHES`` = 3, 0x01C and
0x700 to 0x7FC are unmapped too.

**ID** (0x000)

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - [31:8]
     - 0x524450
   * - [7:0]
     - ``BRANCHES``

**STATUS** (0x004)

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - [0]
     - Committed bank, as held in the ``pclk`` domain. It changes at the edge
       that completes a COMMIT, a few cycles before the datapath switches.
   * - [1]
     - Commit pending
   * - [2]
     - Loaded. 0 after ``presetn`` until the first COMMIT, 1 after it.

**COMMIT** (0x008)

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - [0]
     - Write 1 to commit. A write with bit 0 = 0 is accepted and does nothing.
       Reads return 0.

**LAG_b** (0x010 + 4\ *b*)

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - [4:0]
     - Shadow sample lag *l*\ :sub:`b`, signed, -8 to +8
   * - [12:8]
     - Shadow magnitude lag *m*\ :sub:`b`, signed, -8 to +8. For the long-term
       branch (*b* = ``BRANCHES``-1) this field reads 0 and is ignored on a
       write.

Both fields are 5-bit two's complement and read back as written (for example
-8 reads as 0x18 in its field). A read returns the shadow value, which is not
the one in use until the next COMMIT.

**TRAP** (0x00C, release 1.1)

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - [3:0]
     - Shadow decay shift *k*, 6 to 13. The trap state decays by *T* >> *k*
       each cycle, a time constant of 2\ :sup:`k` ``clk_dpd`` cycles (64 ns to
       8.2 us at 1.0 GHz). The reset value 10 gives release 1.0's decay.
   * - [11:8]
     - Release 1.2.1 only, read-only. Committed decay shift *k*, the one that
       the committed word holds, 6 to 13. Reset value 10.

TRAP behaves as the LAG registers do. A write lands in the shadow and a read
of [3:0] returns the shadow, which is not the one in use until the next COMMIT. A write
of a value outside 6 to 13 in [3:0] fails and changes nothing. In releases 1.1
and 1.2 the decay shift in use is not readable.

In release 1.2.1, [11:8] gives the shift of the committed word. Like STATUS[0]
it changes at the edge that completes a COMMIT, before the datapath switches,
and the trap state is using it once STATUS[1] shows no commit pending (see
Configuration and commit). Writes ignore [11:8] as they ignore the rest of
[31:4], so a write behaves exactly as in release 1.1 whatever it holds there.
For example, after ``presetn`` a write of 0x0000_0F07 is accepted and TRAP
reads 0x0000_0A07. A COMMIT then makes it read 0x0000_0707, pending or not.

**GAIN_b_e** (0x400 + 0x100\ *b* + 8\ *e*)

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - [11:0]
     - Gain I, signed Q2.10 (1024 is 1.0)
   * - [23:12]
     - Gain Q, signed Q2.10

**SLOPE_b_e** (0x404 + 0x100\ *b* + 8\ *e*)

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Content
   * - [7:0]
     - Slope I, signed, in gain LSBs per unit of index
   * - [15:8]
     - Slope Q, signed

A GAIN or SLOPE write goes to entry *e* of the shadow bank of branch *b*, in both
lanes' tables at once. The two halves of an entry are written independently, so
a GAIN write leaves the entry's slope as it was and the other way round. Both
read as 0.


APB transfers
-------------

The port is an APB3 slave with zero wait states. A transfer takes a setup phase
(``apb_psel`` = 1, ``apb_penable`` = 0) and one access phase (both 1), and it
completes at the rising edge that ends the access phase, which is the first one
at which ``apb_psel``, ``apb_penable`` and ``apb_pready`` are all 1. The address,
direction and write data must be held from the setup phase to that edge.

The block decides the response of a transfer at the rising edge just before the
one that completes it. With zero wait states that is the edge that ends the
setup phase. The decision uses the register contents and the pending flag as
they stand just before that edge, and it is kept in flops that drive
``apb_prdata`` and ``apb_pslverr`` through the access phase. A write changes its
register at the completing edge, and only if the decision found no error.

In every cycle in which ``apb_pready`` is 1, ``apb_prdata`` and ``apb_pslverr``
show the decision taken at the previous rising edge if ``apb_psel`` was 1 at
that edge and the transfer did not complete there. Otherwise both are 0. Both
are therefore 0 in the setup phase, in idle cycles and in the cycle after a
transfer completes. ``apb_prdata`` carries data only for a read without error,
and ``apb_pslverr`` is 1 only for a failing transfer.

``apb_pready`` is 1 except while the ``pclk`` domain is in reset (see Resets).
A transfer whose access phase waits for ``apb_pready`` is decided again at every
edge, so its response is the one decided at the edge that releases the reset,
against the reset contents. While such a transfer waits, ``apb_prdata`` and
``apb_pslverr`` are free, and a master takes them only in the cycle in which
``apb_pready`` is 1, as APB3 defines them only there. For example, a write that
waits inside a ``presetn`` pulse can show ``apb_pslverr`` = 1 for one cycle and
still complete without error.

Back-to-back transfers are supported, with a setup phase right after an access
phase. An example of a read of ID followed by a write of 0x0000_0302 to LAG_0
(sample lag +2, magnitude lag +3), where edge *k* ends cycle *k*:

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 10 12 18 12 10

   * - Cycle
     - psel
     - penable
     - pwrite
     - paddr
     - prdata
     - pslverr
     - pready
   * - 0
     - 1
     - 0
     - 0
     - 0x000
     - 0
     - 0
     - 1
   * - 1
     - 1
     - 1
     - 0
     - 0x000
     - 0x5244_5004
     - 0
     - 1
   * - 2
     - 1
     - 0
     - 1
     - 0x010
     - 0
     - 0
     - 1
   * - 3
     - 1
     - 1
     - 1
     - 0x010
     - 0
     - 0
     - 1
   * - 4
     - 0
     - 0
     - 0
     - 0x000
     - 0
     - 0
     - 1

The read is decided at edge 0 and completes at edge 1. The write is decided at
edge 2 and LAG_0 changes at edge 3. A read of LAG_0 decided at edge 4 or later
returns 0x0000_0302.


Outcomes of transfers
---------------------

A failing transfer ends with ``apb_pslverr`` = 1 in its access phase and changes
nothing at all. A failing read returns 0. The conditions below that fail a
transfer all give the same result, so no order among them matters.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Transfer
     - Outcome
   * - Read of ID, STATUS, TRAP or ``LAG_b``
     - OKAY with the register's value
   * - Read of COMMIT, GAIN or SLOPE (write-only)
     - OKAY, data 0
   * - Write of ``LAG_b``, TRAP, GAIN or SLOPE, no commit pending
     - OKAY, written at the completing edge
   * - Write of COMMIT with bit 0 = 1, no commit pending
     - OKAY, commit starts at the completing edge (see Configuration and
       commit)
   * - Write of COMMIT with bit 0 = 0, no commit pending
     - OKAY, nothing changes
   * - Any write while a commit is pending, COMMIT included
     - PSLVERR
   * - Write of ID or STATUS (read-only)
     - PSLVERR
   * - Write of ``LAG_b`` with the sample lag, or a used magnitude lag, outside
       -8 to +8
     - PSLVERR, neither field changes
   * - Write of ``LAG_b`` for the long-term branch with any value in [12:8]
     - Not checked, the field is ignored
   * - Write of TRAP with [3:0] outside 6 to 13 (0 to 5, 14, 15)
     - PSLVERR, the shadow keeps its value
   * - Write of TRAP with any value in [31:4], the read-only [11:8] of
       release 1.2.1 included
     - Not checked, the bits are ignored
   * - Read or write at an unmapped offset
     - PSLVERR, read data 0
   * - Read while a commit is pending
     - OKAY, as without a pending commit
   * - Read of TRAP while a commit is pending (release 1.2.1)
     - OKAY. [11:8] holds the shift of the new committed word, which the
       trap state uses from edge *L* + 1 on (see Configuration and commit).


Requests that meet
------------------

The table below covers every case in which two requests meet on one register,
table word or handshake. Where the order is free, it says so.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Table write to the shadow bank while the datapath reads the active bank
     - Both go ahead in the same cycle. They address different words of each
       table (the banks are words 0 to 31 and 32 to 63), so the read returns
       the active word unchanged and the output does not move until a COMMIT.
   * - Table write and a read of the same word
     - Cannot happen. Writes are refused while a commit is pending, and the
       pending flag clears only after the datapath has switched banks and its
       last read of the old active bank is done.
   * - Write, or another COMMIT, while a commit is pending
     - PSLVERR, nothing changes. The committed word cannot change while it
       crosses to ``clk_dpd``.
   * - COMMIT right after a LAG, GAIN or SLOPE write (back to back)
     - The COMMIT includes that write. Everything written before the COMMIT
       completes is in the configuration it makes active.
   * - Any write right after a COMMIT (back to back)
     - PSLVERR, because it is decided at the first edge after the COMMIT, when
       the commit is always still pending
   * - Two writes to the same entry, back to back
     - The second one wins. A GAIN and a SLOPE write to one entry are both
       kept, because they touch different bits of the word.
   * - LAG write followed by a read of the same LAG, back to back
     - The read returns the new value. The same holds for TRAP.
   * - COMMIT followed by a read of TRAP, back to back (release 1.2.1)
     - The read is decided at the first edge after the COMMIT, so [11:8]
       returns the new shift although the commit is still pending
   * - COMMIT that changes the decay shift while the trap state decays
     - The new shift acts on the trap state from the edge after the copy loads
       (see Configuration and commit). The copy loads at one of two edges, and
       the trap state carries the difference until a jump above both
       trajectories or until both are at rest, so both trajectories are
       allowed. For example, let *T* be 16384.0 in integer units (the last
       value formed with *k* = 10 in both landings) and *k* go from 10 to 6
       without jumps. *T* is then 16128.0 and 15876.0 after the earlier landing,
       and 16368.0 and 16112.25 after the later one, about 1.5% apart for
       hundreds of pairs.
   * - TRAP write while ``rst_dpd_n`` is asserted
     - Completes normally, as any other configuration write
   * - COMMIT while ``rst_dpd_n`` is asserted
     - Completes normally. The datapath reset does not touch the configuration
       or the handshake, so the new configuration is in use when the datapath
       leaves reset.
   * - ``presetn`` during a commit handshake
     - The datapath may use the committed configuration for a short time
       before both sides return to the reset configuration, or go straight to
       it. Each switch happens between two output pairs. When both sides have
       left reset nothing is pending and the next COMMIT works normally.
   * - APB transfer while the ``pclk`` domain is in reset
     - Waits with ``apb_pready`` = 0 and completes after the reset, against the
       reset contents
   * - Input pair while the datapath is in reset
     - Dropped, it enters as an invalid zero pair


Configuration and commit
------------------------

The configuration that the datapath uses is one word, the committed word:
the bank that is read, the loaded bit, the lags of every branch and, in release
1.1, the decay shift *k*. Software
builds the next configuration in the shadow bank of every table and in the
LAG registers, then writes COMMIT. The datapath reads only the active bank and
the write port only ever writes the other one, the shadow bank. Note that the
shadow bank holds whatever was last written into it, not a copy of the active
one, so every entry that the next configuration uses must be written before it
is committed.

At the ``pclk`` edge that completes a COMMIT (edge *C*) the committed word takes
the shadow lags (and the shadow decay shift), the bank bit flips, the loaded bit is set and the commit is
pending. STATUS shows all three at once, and in release 1.2.1 TRAP[11:8] shows
the new shift from the same edge. The word then crosses into ``clk_dpd``
through a toggle and a two-flop synchronizer. Counting ``clk_dpd`` rising edges
from the first one after *C* (*e*\ :sub:`1`), or from one that coincides with
*C*, the events are:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Event
   * - *e*\ :sub:`1`, *e*\ :sub:`2`
     - The request toggle passes the synchronizer. *e*\ :sub:`1` may miss it,
       and always does when it coincides with *C*, because the toggle changes
       after *C*.
   * - *L* = *e*\ :sub:`3` or *e*\ :sub:`4`
     - The ``clk_dpd`` copy of the committed word loads, and the acknowledge
       toggles
   * - *L* + 1
     - The pair that enters the table address registers (E7) at this edge is
       the first one addressed with the new bank, loaded bit and magnitude
       lags, in every branch and both lanes
   * - *L* + 10 = *e*\ :sub:`13` or *e*\ :sub:`14`
     - The first output pair computed with the new configuration leaves on
       ``dac_*``

The trap state is the one part of the computation that spans pairs, so the new
decay shift cannot switch with the rest. The value of *T* formed at edge *L* is
still decayed with the old *k*, and every value formed from *L* + 1 on with the
new one. The first pair whose trap state can show the new *k* is the one
captured at edge *L* - 2, which leaves right after *L* + 14. The pairs
captured from *L* - 6 to *L* - 3 use the new bank and lags with a trap state
decayed under the old *k*.

Every output pair is computed with exactly one configuration, with the bank,
loaded bit and all lags from the same committed word. All pairs that leave
before *L* + 10 use the old configuration and all from *L* + 10 on use the new
one. The first new pair is the one captured at edge *L* - 6, so it may have
entered a few cycles before the COMMIT completed.

The acknowledge returns through two ``pclk`` flops. With ``clk_dpd`` running at
its 1.0 GHz, *L* comes no more than about 4 ns after *C*, so the acknowledge is
always caught at edge *C* + 1 and the pending flag is 1 from edge *C* to edge
*C* + 2 and 0 after it. A transfer decided at edge *C* + 1 or *C* + 2 sees the
commit pending, and one decided at *C* + 3 or later does not. In a stream of
back-to-back transfers after a COMMIT, the first one therefore sees pending and
the second one does not.

A GAIN or SLOPE write is held in the ``pclk`` domain at its completing edge and
taken by both lanes' tables of the branch at the next falling edge of ``pclk``.
It always lands in the shadow bank, the complement of STATUS[0] at that time.

After ``presetn`` the committed word is bank 0, every lag 0, loaded 0 and the
decay shift 10. While
the configuration in use has loaded = 0 the tables are not read for the output.
Branch 0 acts as a gain of exactly 1.0 and the other branches as 0, so the block
passes the samples through unchanged (``dac_*`` = ``cfr_*``, 16 cycles later).
This holds until the first COMMIT after ``presetn`` or power-up, which sets
loaded and makes bank 1 active.

Outside a reset either clock may stop, but ``clk_dpd`` must not stop while a
commit is pending. Otherwise a table write made during the stop can land in the
bank that the datapath still reads for pairs addressed before the switch. A
COMMIT made while ``clk_dpd`` is stopped stays pending, with writes refused,
until ``clk_dpd`` runs again, and then completes as above.


Resets
------

Both resets are synchronous. Each pin is sampled by a plain two-flop
synchronizer in each clock domain that it resets, and the synchronizer's output
is used as a synchronous reset. Both clocks must run while either reset is
asserted, because a synchronous reset acts only on clock edges. At power-up
both resets must be asserted, with both clocks running, for at least their
minimum length. The table contents are not reset.

For the timing below, let *D* be the first edge of the domain's clock that
samples the pin low and *R* the first one that samples it high again. The
internal reset acts at every edge from *D* + 2 to *R* + 1, so it lasts as many
edges as the pin was sampled low and it is delayed by two edges.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - What it does
     - What it leaves alone
   * - ``rst_dpd_n`` alone
     - At each reset edge the input register takes a zero invalid pair, every
       valid in the pipeline clears, the trap state clears to 0 and the
       ``dac_*`` flops clear. The histories keep shifting, so they fill with
       zeros.
     - The configuration, the decay shift included, the tables, the APB
       registers (TRAP[11:8] of release 1.2.1 included) and the commit
       handshake. APB transfers and commits work as usual.
   * - ``presetn`` alone
     - In ``pclk``: the LAG registers, TRAP (10, and 0x0A0A with both fields
       at 10 in release 1.2.1), the committed word (bank 0,
       lags 0, loaded 0, decay shift 10), the pending flag, the handshake and the table write
       drivers. ``apb_pready`` is 0 while it acts. In ``clk_dpd``: the copy of
       the committed word and the ``clk_dpd`` side of the handshake, through a
       synchronizer of its own.
     - The sample stream and the trap state. Samples keep flowing and the
       output switches to pass-through between two output pairs, in the same
       window as a COMMIT. The tables keep their contents. In release 1.1 the
       decay shift 10 acts on the trap state from the edge after the copy
       clears, so, as for a COMMIT, the trap state may follow either of two
       trajectories.
   * - Both together
     - Both of the above. When both have ended the block is in pass-through
       with zero histories and the trap state at 0.
     -

**Datapath reset.** With *D* and *R* counted on ``clk_dpd``, ``dac_valid`` and
the ``dac_*`` data are 0 from just after edge *D* + 2. Pairs captured up to edge
*D* - 15 leave normally, the last of them right after edge *D* + 1. Pairs
captured from *D* - 14 to *D* + 1 are dropped, and pairs presented from *D* + 2
to *R* + 1 are ignored. The first pair accepted is the one presented at edge
*R* + 2, the second rising edge after the first one that samples the pin high.
It leaves right after edge *R* + 18 and is computed as if the stream had started
with it, from zero history and a trap state of 0.

**APB reset.** With *D* and *R* counted on ``pclk``, ``apb_pready`` is 0 from
just after edge *D* + 1 to just after edge *R* + 1. A transfer can complete at
edge *D* + 1 at the latest, and the reset then clears what it wrote into the
registers at *D* + 2 (a table write from that transfer still reaches the
tables). The first transfer after the reset can complete at edge *R* + 2, and
its setup phase may fall inside the reset. On ``clk_dpd``, the copy of the
committed word clears at the third or fourth ``clk_dpd`` edge after ``presetn``
falls, and the first pass-through output pair leaves right after the 13th or
14th, as for a COMMIT.

No port accepts a transfer while the logic behind it is in reset. Input pairs
are refused while the datapath is in reset, and the APB port holds
``apb_pready`` low while the ``pclk`` registers are in reset. A transfer that
completes at edge *D* + 1 or before is accepted by registers that are not yet
in reset, and the reset then clears them.

**Minimum lengths.** ``rst_dpd_n`` must be low for at least 6 ``clk_dpd`` cycles.
The internal reset acts at one edge for every edge that sees the pin low, and a
6-cycle pulse is seen low at five edges or more, whatever its phase. The
valids, the trap state and the output flops need one of those edges. Four are
needed to fill the histories with zero pairs, because the first accepted pair
can reach back four pairs (a lag of 8 samples). The fifth is margin.

In release 1.1 the trap state reads the decay shift in the ``clk_dpd`` copy,
which only ``presetn`` clears. At power-up ``presetn`` must therefore have been
low for at least 4 ``clk_dpd`` cycles before ``rst_dpd_n`` rises, so that the
copy holds a valid shift before the trap state leaves its reset.

``presetn`` must be low for at least 4 ``pclk`` cycles (40 ns, 40 ``clk_dpd``
cycles). It then acts at three ``pclk`` edges or more, and the ``pclk`` side
has cleared its request toggle about one ``pclk`` period (10 ns) before the pin
rises, even when the first edge after the fall misses it. The ``clk_dpd`` side
leaves its own reset two or three ``clk_dpd`` cycles after the pin rises, so it
always restarts against a cleared request, and both sides of the handshake
begin from the same state. A shorter pulse can leave the request set when the
``clk_dpd`` side comes out of reset, which it would take as a commit.

No high time is needed between two pulses of either pin, but each pulse must
meet its own minimum length. A high time shorter than a cycle can be missed by
the synchronizer, and the two pulses then act as one.


Scan and test inputs
--------------------

In functional operation ``test_mode`` and ``scan_en`` are held at 0 and
``scan_in`` is ignored. With ``test_mode`` = 1, ``scan_clk`` clocks both the
``clk_dpd`` and the ``pclk`` domains through the muxes at the clock roots, and
both internal resets are held inactive so that the chains shift undisturbed.
``scan_en`` = 1 enables every clock gate and, once the chains are stitched,
puts every flop into shift. There are 16 chains, each from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold ``clk_dpd`` flops and chain 15 the
``pclk`` flops. Every scan flop passes its value on inverted, so a chain with
an odd number of flops inverts from ``scan_in`` to ``scan_out``. The length of
each chain is given in the Raffia-DPD integration notes, section Test.

Scan destroys the state of the block, the table contents included, because the
table write enables are scan flops too. After scan, both resets must be applied
and the tables and lags loaded again before the block carries samples. Both
reset pins must be low before ``test_mode`` returns to 0, so that no functional
clock edge meets the shifted state outside a reset.
