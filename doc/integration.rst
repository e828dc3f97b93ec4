Raffia-DPD integration notes
============================

Raffia-DPD is a hard block of 232.2 × 58.05 um in ASAP7 that predistorts the
two-lane sample stream of one transmit path at 1.0 GHz. The chip takes one copy
per transmit path, and the copies are abutted north to south. Samples come in
on the west edge and leave on the east edge, and APB, clocks, resets and test
pins sit on the west edge as well. The ports and registers are specified in
the Raffia-DPD interface, and the design and its measured figures in the
Raffia-DPD specification. Every figure on this page comes from the final
layout, run-06.


Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views/``, together with ``views_notes.rst``, which says how each view
is made and which figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``raffia_dpd.gds``
     - Layout. The kit has no layout for the gain table macro, so the eight
       macros are empty cells named ``fakeregfile_64x64``.
   * - ``raffia_dpd.lef``
     - Abstract with the outline, the signal pins, the M9 supply straps as the
       ``VDD`` and ``VSS`` pins, and M1 to M8 blocked over the whole outline
   * - ``raffia_dpd_func_ss.lib``, ``raffia_dpd_func_ff.lib``,
       ``raffia_dpd_shift_ss.lib``, ``raffia_dpd_shift_ff.lib``
     - Timing models of the final layout, one for each mode at each corner
   * - ``raffia_dpd.v``
     - Final netlist, with the scan chains stitched
   * - ``raffia_dpd.spef``
     - Extracted parasitics. The kit has one set of RC rules, so this one
       extraction serves both corners.
   * - ``raffia_dpd_func_ss.sdc``, ``raffia_dpd_func_ff.sdc``,
       ``raffia_dpd_shift_ss.sdc``, ``raffia_dpd_shift_ff.sdc``
     - Sign-off constraints of each mode at each corner, standalone
   * - ``clock_offsets.csv``
     - Scheduled clock offsets, each sink with its offset and reason


Outline and pins
----------------

The die is 232.2 × 58.05 um with its origin at the south-west corner, and the
core stands 1.08 um inside it on every side. The block was built and checked
in R0. In MX the pins stay on the west and east edges and the M9 straps keep
their x, while a mirror about the north-south axis would put the pins on the
wrong edges.

All signal pins are on M4 except ``dac_valid``, which is on M6. They sit in
groups at the heights below, measured from the south edge to the lower edge of
each pin.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Pins
     - Edge
     - Count
     - Height (um)
   * - ``cfr_valid``, ``cfr_i0``, ``cfr_q0``
     - West
     - 33
     - 40.70 to 43.78
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - West
     - 47
     - 31.97 to 36.38
   * - ``scan_clk``, ``pclk``, ``clk_dpd``
     - West
     - 3
     - 30.00, 28.99, 28.03
   * - ``rst_dpd_n``, ``presetn``, ``test_mode``, ``scan_en``
     - West
     - 4
     - 24.38 to 24.67
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - West
     - 34
     - 19.78 to 22.94
   * - ``scan_in``, ``scan_out``
     - West
     - 32
     - 16.70 to 19.68
   * - ``cfr_i1``, ``cfr_q1``
     - West
     - 32
     - 1.15 to 4.13
   * - ``dac_i0``, ``dac_q0``
     - East
     - 32
     - 52.13 to 55.10
   * - ``dac_valid``
     - East
     - 1
     - 27.90
   * - ``dac_i1``, ``dac_q1``
     - East
     - 32
     - 2.98 to 5.95

The north and south edges carry no signal pin. They abut the DPD blocks of the
neighbouring transmit paths. The abstract blocks M1 to M8 over the whole
outline, so the chip routes no signal across the block and meets it only at
its pins. On M9 it gives only the supply straps, which the neighbours share.


Supplies
--------

VDD and VSS come in on M9 straps of 1.6 um that run the whole height of the
block, from the south edge to the north edge. Each net has 21 of them, every
10.8 um, and the straps of the two nets alternate 5.4 um apart.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Net
     - West edge of each M9 strap (um from the die's west edge)
   * - VDD
     - 9.68 + 10.8\ *k*, for *k* = 0 to 20
   * - VSS
     - 4.28 + 10.8\ *k*, for *k* = 0 to 20

Every copy has its straps at the same x, so copies stacked at the same x share
continuous straps with their north and south neighbours. The M8 straps also end
on the west and east edges, but the IR drop was measured with the supplies on
the M9 pins alone, so the abstract gives M8 as an obstruction and the chip
connects at M9.

The sustained workload at 1.0 GHz drew 51.2 mW at TT, of which 40.7 mW is
counted in the eight macros and 1.07 mW is leakage. The macro's power comes
only from its Liberty and the 2.0 mW that the requirement assumes for each, so
the power and the IR drop are estimates. The static drop, measured from the
block's own M9 pins (the 21 straps of each net, one pin shape each in the
abstract), was 1.32% on VDD (9.21 mV at 0.7 V) and 1.26% on VSS (8.85 mV).

The drops of the chip grid and of the block add, and the requirement shares
the 3% between the two levels. The block's own sign-off limit is the whole 3%,
so the split is settled at the chip. With the measured 1.32%, the chip grid
may drop about 1.68% (11.8 mV) on the way to the block's M9 pins.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 38 18 18

   * - Clock
     - Period
     - Sinks
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - ``clk_dpd``
     - 1.0 ns
     - 4,474 flops, 8 macro ``rclk`` pins
     - 257.4
     - 160.8
   * - ``pclk``
     - 10 ns
     - 145 flops, 8 macro ``wclk`` pins (inverted)
     - 185.9
     - 106.5
   * - ``scan_clk``
     - 10 ns
     - Every flop, in ``shift`` only
     - 258.0
     - 160.2

The arrivals are the sign-off's means at the registers, from the clock pins.
The chip's clock tree can take them as the insertion delay of the block's
clock pins, so that the block's registers line up with the registers that they
talk to outside (crest-factor reduction and the DAC transport on ``clk_dpd``,
the control fabric on ``pclk``). ``clk_dpd`` and ``pclk`` are asynchronous to
each other, and the block crosses between them only through its commit
handshake and reset synchronizers.

Just inside its pin each functional clock passes a root mux, which selects
``scan_clk`` while ``test_mode`` is 1, so ``scan_clk`` never runs together with
the functional clocks. The tree below the mux is built of buffers, without
inverters.

The eight macro ``rclk`` pins are scheduled early, by 16 to 66 ps against the
register mean in ``func`` at SS. ``clock_offsets.csv`` lists each one with its
offset and reason. The offsets lie inside the block and ask nothing of the
chip.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 26 22 34

   * - Reset
     - Synchronized into
     - Minimum length
     - Resets
   * - ``rst_dpd_n``
     - ``clk_dpd``
     - 6 ``clk_dpd`` cycles
     - The datapath
   * - ``presetn``
     - ``pclk`` and ``clk_dpd``
     - 4 ``pclk`` cycles (40 ns)
     - The APB registers and the configuration

Both resets are active low and may change at any time at the pins. Inside,
each pin passes a two-flop synchronizer in every domain that it resets and is
then used as a synchronous reset. Both clocks must therefore run while either
reset is asserted, at power-up too, where both resets must be asserted for at
least their minimum length. ``apb_pready`` is 0 while the ``pclk`` domain is in
reset. The path from each reset pin to the first stage of its synchronizers is
bounded to 1 ns in the block's constraints, without a hold check. What each
reset does is given in the Raffia-DPD interface, section Resets.


Test
----

``test_mode`` is static, 0 in functional operation and 1 in scan. While it is
1, ``scan_clk`` clocks both domains and both internal resets are held
inactive. ``scan_en`` selects shift and also opens every clock gate. There are
16 chains, each from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Chains
     - Domain
     - Flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
     - ``clk_dpd``
     - 298
     - True
   * - 3, 7, 11, 14
     - ``clk_dpd``
     - 299
     - Inverted
   * - 15
     - ``pclk``
     - 145
     - Inverted

The scan flops (SDFH) have only an inverted output, so a chain inverts at
every flop. Counting from ``scan_in``, flop *k* of a chain holds the shifted
value inverted *k* - 1 times. The order of the flops is in the final netlist.
A simulation of the run-06 layout shifted every chain through and read it back
over 395 cycles. ``scan_en`` drives its own buffer tree inside the block, of 1
root, 5 middle and 206 leaf buffers.

The macros are in no chain. Their write enables are scan flops, so a shift
writes arbitrary data into the tables. After scan, both resets are applied and
the tables and lags are loaded again.


Constraints at the top
----------------------

The two SDC files are the constraints that the block was signed off with. A
chip constraint on the block's ports should give the same budgets.

.. list-table::
   :header-rows: 1
   :widths: 36 12 18 16 18

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``cfr_*``
     - ``func``
     - ``clk_dpd``
     - 400 ps
     -
   * - ``dac_*``
     - ``func``
     - ``clk_dpd``
     -
     - 450 ps
   * - ``apb_*``
     - ``func``
     - ``pclk``
     - 4.0 ns
     - 4.5 ns
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - ``func``
     - ``clk_dpd``
     - 400 ps
     - 450 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``func``
     - ``pclk``
     - 400 ps
     - 450 ps
   * - Every port
     - ``shift``
     - ``scan_clk``
     - 4.0 ns
     - 4.5 ns

The delays count from the mean clock arrival at the block's registers, not from
the clock pin, so the block's insertion delay cancels out of them. Sign-off
takes a register of mean latency as the reference pin of each delay. The SDC
files of the views give each delay against the clock at the block's pin
instead, with that register's late arrival added to a ``-max`` delay and its
early arrival to a ``-min`` delay, so they read alone. The arrivals differ by
corner, so each mode has a file for each corner. These are the arrivals of
run-06, in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Mode
     - SS, late and early
     - FF, late and early
   * - ``clk_dpd``
     - ``func``
     - 279.4, 235.0
     - 172.2, 147.3
   * - ``pclk``
     - ``func``
     - 201.2, 168.0
     - 114.5, 96.7
   * - ``scan_clk``
     - ``shift``
     - 279.9, 235.9
     - 171.3, 147.2

Timed flat with the final netlist and SPEF, the SDC files of run-06 gave every
port the slack of sign-off's own constraints within 0.001 ps. Every clock has 30 ps of setup and
8 ps of hold uncertainty. The derate is 5% on cells and wires and 10% on the
macro arcs. The ``func`` mode sets ``test_mode`` and ``scan_en`` to 0 by case
analysis, and the ``shift`` mode sets only ``test_mode``, to 1.

Besides the reset pins, the only timing exceptions are inside the block, on the
commit handshake. The request, the acknowledge and the committed word are each
bounded to one ``clk_dpd`` period and have no hold check. A flat timing run of
the chip on the final netlist and SPEF keeps these, with the block's instance
path in front of their pin names.

The Liberty models were written from the final layout and its parasitics, one
mode and one corner at a time and without the ports' driving cells, because a
driver on a clock pin would be counted into every arc. Their arcs start at the
clock pins and include the block's tree. No port path passes through a macro,
so the port arcs do not rest on the macro's typical-only timing view. A model
is used with the SDC file of the same name, whose derates apply to the model's
cell as well.

The project's check of the models (``make check-timing_models``) puts each one
into a one-cell netlist and compares the worst setup and hold slack of every
data port with the flat block's, both with the same SDC file. On run-06 the
largest differences were these.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Model
     - Without the listed ports
     - Listed ports
   * - ``func`` SS
     - 1.78 ps
     - reset pins +162 and +226 ps, ``apb_pwrite`` hold -5.6 ps
   * - ``func`` FF
     - 1.67 ps
     - reset pins +95 and +146 ps, ``apb_pwrite`` hold -3.7 ps,
       ``apb_pwdata[4]`` setup -2.7 ps
   * - ``shift`` SS
     - 1.83 ps
     - reset pins +226 ps, ``apb_pwrite`` hold -5.6 ps, ``apb_penable`` setup
       +3.9 ps
   * - ``shift`` FF
     - 1.63 ps
     - reset pins +132 and +146 ps, ``apb_pwrite`` hold -3.6 ps,
       ``apb_pwdata[4]`` setup -2.7 ps

A positive difference means the model shows more slack than the flat block.
The reset pins are bounded by ``set_max_delay -ignore_clock_latency``, which no
Liberty arc can carry. The model counts from the clock pin and so takes the
clock tree's latency as margin, and a chip that bounds its reset wires in the
same way should time them on the netlist. At the three APB ports the router's
own timer gives the flat block the model's figure, so those differences lie
between its timer and OpenSTA. All five ports stand as open items in
``signoff/pending``.


ECO
---

The RTL, the testbench and the layout scripts are frozen, so that make always
rebuilds the signed-off database from them. A later change is made on that
database by a script, either a timing ECO, which mends timing and design rules
without touching the function, or a functional ECO, which changes the logic.


Timing ECO
~~~~~~~~~~

``make eco`` runs one round of ``flow/eco.tcl`` on the flow's final database
(``6_final.odb``) and the flow's extraction of it. It writes a new database,
DEF, netlist, SPEF and GDS into ``build/flow/results/asap7/raffia_dpd/eco/``.
We start from ``6_final.odb`` rather than ``5_route.odb`` because it is the
database that the views and sign-off read, with every supply pin connected,
and the flow's SPEF was extracted from it. A round that changes nothing
therefore gives back the signed-off files.

The round runs these steps:

1. It reads the database with the slow and fast Liberty files (the gain
   table's typical view in both), the extraction for both corners and the
   flow's constraints, and reports the slack at both corners and the slew,
   capacitance and fanout violations.
2. It removes the fill, opens an incremental global route and runs the flow's
   design and timing repair with the flow's margins, 0 ps for setup and 10 ps
   for hold. The repair sizes cells and inserts buffers, and only the ends that
   miss a margin are repaired.
3. The cells that the repair added, resized or moved are legalized while every
   other cell is locked. The wires of every net whose pins changed or moved are
   removed, and the incremental global route and the detailed router wire those
   nets again, with the flow's antenna repair.
4. It fills the rows again, connects the supplies and checks the result for
   router violations, antenna violations, opens and unrouted nets. A new
   extraction then gives the slack at both corners.

The round prints the cells added, removed, resized and moved and the nets
rerouted, writes them to ``6_eco_summary.txt`` in the reports of the variant,
and fails while anything misses. When it changed nothing, ``make eco`` also
compares its DEF, netlist, SPEF and GDS with the flow's, leaving out only the
writer's lines and the GDS time stamps, and fails on any difference.

``make eco-planted`` shows the round at work on a copy of the final database
with a deliberate violation (``tests/cases/eco/plant_violation.tcl``). The copy
moves the cells of the latest path at SS to RVT and those of six early paths at
FF to SLVT. A flavour has the footprint and pins of the cell it replaces, so
the copy keeps its wires and the flow's extraction.

.. list-table:: Timing ECO rounds, slack from the flow's constraints (ps)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Start
     - Setup at SS
     - Hold at FF
     - Changes
   * - run-06, ``make eco``
     - +27.3 before and after
     - +10.4 before and after
     - None, and the four outputs equal the flow's in content
   * - Planted copy of run-06, ``make eco-planted``
     - -78.8 (4 ends) before, +15.0 after
     - -1.1 (2 ends) before, +10.4 after
     - 5 hold buffers added, 4 cells resized, 13 nets rerouted, 0 router
       violations

Both rounds took about 20 s on 4 threads, GDS and comparison included. The
flow's constraints leave ``scan_en`` free, so these slacks are not sign-off's.
``make views FINAL_LAYOUT=eco`` and ``make checks FINAL_LAYOUT=eco`` take the
views and the project's own checks from the ECO's layout. Sign-off reads the
layout that its configuration names under ``[files]``.

The round only sizes and buffers, and the legalizer moves only the cells that
the repair changed. A miss that needs other cells moved or the clock tree
changed goes back to the flow.


Functional ECO
~~~~~~~~~~~~~~

No functional ECO has been made on this block, so the steps below have not
been run.

The change is a patch in ``eco/``, against the RTL and, where the change needs
a test, against the testbench. Make applies it to a copy of the sources under
``build/`` and synthesizes the copy as it does the frozen RTL. The frozen
files themselves stay as they are.

Register names survive synthesis and layout, while gate and net names do not,
so the new netlist is matched to the routed one register by register. For each
register whose next state changed, its fan-in cone in the new netlist is copied
into a copy of the routed database, back to the registers and ports that feed
it, and the gates that no longer drive anything are removed. The block holds no
spare cells. Spares would be placed by the flow after global placement, which
changes the frozen layout, so the new gates take free sites near their loads
instead (cells, taps and macros fill 57.5% of the core in run-06). The timing
round above then legalizes and routes them and mends the timing.

The ECO has its own sign-off configuration in ``signoff/``. It includes the
same limits file, names the patched netlist as ``files.synth`` and the design
description of the patched copy, so that equivalence and the RTL comparison
judge the new logic. Its ``[frozen]`` table starts from the signed-off DEF and
keeps the ports, pins, outline and clock tree, and the placement with the
removed gates listed as exceptions. The ECO also gets its own make targets,
which ``make signoff`` runs after the block's own build, and its own targets
for what the change must reach.


Open items
----------

The sign-off command passed on the run-06 layout, with 28 checks passed and
6 not applicable. The block is not signed off in full, because one target of
the project's own floorplan check stands open. Each macro column keeps
27.9 um of free height against the 30 um of the plan. The core height follows
from the required 52% utilization and 4:1 outline, and routing and DRC pass
with it (see the Raffia-DPD design review, DR-20).

Global routing left 66 tracks of overflow before detailed routing, all on M6
and each edge over by one track. Detailed routing ended with 0 violations, but
the flow's rule is to start it with no overflow, so this is a weakness of the
layout (DR-24 in the design review).

The Liberty models match the flat block within 2 ps at every data port but
five. The two reset pins and three APB ports stand open in ``signoff/pending``,
and their figures are given under Constraints at the top.

Some figures rest on models rather than measurement. Timing through the
macros uses a typical-only view with a 10% derate, and the power and IR drop
use the assumed macro power. The kit's DRC deck ran on 36 of the die's 144
windows of 10 um and found no marker beyond the rules that the kit's stock
blocks break too. The 30,935 markers in those rules were not judged. The kit
has no LVS deck, so LVS traced the metal and vias to the cell pins without
extracting devices. DRC and LVS both took the macros as black boxes at their
LEF pins. The kit has no antenna rules, so no antenna check ran.
