Raffia-DPD integration notes
============================

Raffia-DPD is a hard block of 232.2 × 58.05 um in ASAP7 that predistorts the
two-lane sample stream of one transmit path at 1.0 GHz. The chip takes one copy
per transmit path, and the copies are abutted north to south. Samples come in
on the west edge and leave on the east edge, and APB, clocks, resets and test
pins sit on the west edge as well. The ports and registers are specified in
the Raffia-DPD interface, and the design and its measured figures in the
Raffia-DPD specification.

Every figure on this page comes from the final layout, run-08. That is the
flow's layout after one timing ECO round on the routed database (see Timing
ECO below). The figures were read from the whole sign-off of run-08, from the
project's own checks (``make checks``) and the hand-off views of the same
layout, and from its DEF. Figures that pass through the gain table macros rest
on the macro's typical-only timing view or on its assumed power, and are
estimates.


Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views/``, together with ``views_notes.rst``, which says how each view
is made and which figures are estimates. By default the final layout is the
timing ECO's (``FINAL_LAYOUT=eco``), which sign-off reads too.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and how it is made
   * - ``raffia_dpd.gds``
     - Layout, the ECO round's GDS. The kit has no layout for the gain table
       macro, so the eight macros are empty cells named
       ``fakeregfile_64x64``.
   * - ``raffia_dpd.lef``
     - Abstract with the outline, the signal pins, the M9 supply straps as the
       ``VDD`` and ``VSS`` pins, and M1 to M8 blocked over the whole outline.
       Written from the final database by ``flow/abstract_lef.tcl``.
   * - ``raffia_dpd_func_ss.lib``, ``raffia_dpd_func_ff.lib``,
       ``raffia_dpd_shift_ss.lib``, ``raffia_dpd_shift_ff.lib``
     - Timing models, one for each mode at each corner, written by
       ``flow/timing_model.tcl`` from the final layout and its parasitics,
       with the reset pins' arcs measured by ``flow/reset_arcs.tcl`` and
       written in by ``flow/reset_arcs.py``
   * - ``raffia_dpd.v``
     - Final netlist, with the scan chains stitched
   * - ``raffia_dpd.spef``
     - Extraction of the final layout by the ECO round. The kit has one set of
       RC rules, so this one extraction serves both corners.
   * - ``raffia_dpd_func_ss.sdc``, ``raffia_dpd_func_ff.sdc``,
       ``raffia_dpd_shift_ss.sdc``, ``raffia_dpd_shift_ff.sdc``
     - Sign-off constraints of each mode at each corner, standalone. The clock
       arrivals in them are measured on the final layout by
       ``flow/port_arrivals.tcl``, and ``flow/inline_sdc.py`` writes the files.
   * - ``clock_offsets.csv``
     - Scheduled clock offsets, each sink with its offset and reason. Measured
       by ``flow/clock_offsets.tcl`` and copied from ``flow/clock_offsets.csv``
       once the measurement agrees with it within 1 ps.


Outline and pins
----------------

The die is 232.2 × 58.05 um with its origin at the south-west corner, and the
core stands 1.08 um inside it on every side (230.04 × 55.89 um). The block was
built and checked in R0. In MX the pins stay on the west and east edges and the
M9 straps keep their x, while a mirror about the north-south axis would put the
pins on the wrong edges.

The north and south edges carry no signal pin. They abut the DPD blocks of the
neighbouring transmit paths. The abstract blocks M1 to M8 over the whole
outline, so the chip routes no signal across the block and meets it only at
its pins. On M9 it gives only the supply straps, which the neighbours share
(see Supplies).

All 250 signal pins are on M4, each 0.084 um deep and 0.024 um high, 185 on
the west edge and 65 on the east edge. Within a group they sit every 0.096 um.
The table gives the height of the lower edge of each pin above the south edge,
as the final DEF places them. The abstract places every pin at the same
rectangle.

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 12 34

   * - Pins
     - Edge
     - Layer
     - Count
     - Height (um)
   * - ``cfr_valid``, ``cfr_i0``, ``cfr_q0``
     - West
     - M4
     - 33
     - 40.70 to 43.78
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - West
     - M4
     - 47
     - 31.97 to 36.38
   * - ``scan_clk``, ``pclk``, ``clk_dpd``
     - West
     - M4
     - 3
     - 30.00, 28.99, 28.03
   * - ``rst_dpd_n``, ``presetn``, ``test_mode``, ``scan_en``
     - West
     - M4
     - 4
     - 24.38 to 24.67
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - West
     - M4
     - 34
     - 19.78 to 22.94
   * - ``scan_in``, ``scan_out``
     - West
     - M4
     - 32
     - 16.70 to 19.68
   * - ``cfr_i1``, ``cfr_q1``
     - West
     - M4
     - 32
     - 8.54 to 11.52
   * - ``dac_i0``, ``dac_q0``
     - East
     - M4
     - 32
     - 52.13 to 55.10
   * - ``dac_valid``
     - East
     - M4
     - 1
     - 30.14
   * - ``dac_i1``, ``dac_q1``
     - East
     - M4
     - 32
     - 2.98 to 5.95


Supplies
--------

VDD and VSS come in on M9 straps of 1.6 um that run the whole height of the
block, from the south edge to the north edge. Each net has 21 of them, every
10.8 um, and the straps of the two nets alternate 5.4 um apart. The positions
below are read from the final DEF and agree with the abstract.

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
continuous straps with their north and south neighbours. In the DEF each strap
is a pin of three shapes, the whole strap and a 40 nm stub on the north and on
the south edge, while the abstract gives one rectangle for each strap. The M8
straps (1.6 um, five for each net, VDD at 7.68 + 10.8\ *k* um and VSS at 2.28 +
10.8\ *k* um from the south edge) also end on the west and east edges as 40 nm
pin stubs. The IR drop was measured with the supplies on the M9 pins alone, so
the abstract gives M8 as an obstruction and the chip connects at M9.

The bench's sustained workload at 1.0 GHz (7,940 ns) drew 51.2 mW at TT, of
which 40.7 mW is counted in the eight macros, 1.97 mW in the clock network and
1.07 mW is leakage. The macro's power comes only from its Liberty and the
2.0 mW that the requirement assumes for each, so the power and the IR drop are
estimates. The activity comes from a simulation without cell delays, so glitch
power is left out.

The static drop was measured with ideal supplies on the block's own M9 pins,
the 21 straps of each net. It was 1.31% on VDD (9.17 mV of 0.7 V, worst at the
macro of branch 0, lane 1) and 1.27% on VSS (8.86 mV). The drops of the chip
grid and of the block add, and the requirement shares the 3% between the two
levels. The block's own sign-off limit is the whole 3%, so the split is settled
at the chip. With the measured 1.31%, the chip grid may drop about 1.69%
(11.8 mV) on the way to the block's M9 pins.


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
     - 248.6
     - 154.6
   * - ``pclk``
     - 10 ns
     - 145 flops, 8 macro ``wclk`` pins (inverted)
     - 175.9
     - 99.6
   * - ``scan_clk``
     - 10 ns
     - Every flop (4,619), in ``shift`` only
     - 249.0
     - 154.0

The arrivals are sign-off's mean clock arrivals, counted from the clock pins,
over the registers at the ports (158 registers on ``clk_dpd``, 104 on ``pclk``,
and every flop for ``scan_clk``). The chip's clock tree can take them as the
insertion delay of the block's clock pins, so that the block's registers line
up with the registers that they talk to outside (crest-factor reduction and the
DAC transport on ``clk_dpd``, the control fabric on ``pclk``). ``clk_dpd`` and
``pclk`` are asynchronous to each other, and the block crosses between them
only through its commit handshake and reset synchronizers.

The project's clock tree check gives the insertion delay and the skew of the
balanced sinks, which stay well inside the 350 ps and 80 ps of the
requirements.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Clock
     - Mode
     - Insertion and skew at SS (ps)
     - Insertion and skew at FF (ps)
   * - ``clk_dpd``
     - ``func``
     - 275.9, 15.4
     - 171.9, 14.0
   * - ``pclk``
     - ``func``
     - 194.7, 11.6
     - 110.1, 6.5
   * - ``scan_clk``
     - ``shift``
     - 280.1, 19.4
     - 171.4, 22.2

Just inside its pin each functional clock passes a root mux, which selects
``scan_clk`` while ``test_mode`` is 1, so ``scan_clk`` never runs together with
the functional clocks. The tree below the mux is built of buffers and clock
gates. Its only inverters are the eight in front of the macro ``wclk`` pins.

The eight macro ``rclk`` pins are scheduled early, by 15 to 69 ps against the
mean arrival of the ``clk_dpd`` registers in ``func`` at SS.
``clock_offsets.csv`` lists each one with its offset and reason, and the clock
tree check measured every one within 0.5 ps of the list. At FF the same pins
come 6 to 41 ps early. The offsets lie inside the block and ask nothing of the
chip. Their reasons rest on the macro's read timing and are estimates, while
the offsets themselves are measured clock arrivals.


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
least their minimum length. Outside a reset either clock may stop, within the
limit on ``clk_dpd`` while a commit is pending. ``apb_pready`` is 0 while the
``pclk`` domain is in reset. The path from each reset pin to the first stage of
its synchronizers is bounded to 1 ns in the block's constraints, without a hold
check. What each
reset does, and why the minimum lengths are what they are, is given in the
Raffia-DPD interface, section Resets, and the limit on stopping a clock in its
section Configuration and commit.


Modes and test
--------------

The block is signed off in two modes, and ``test_mode`` and ``scan_en`` are
the only pins that choose between them.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk_dpd`` and ``pclk``. ``scan_clk`` is not used.
   * - ``shift``
     - 1
     - 1 while shifting
     - ``scan_clk`` clocks both domains through the root muxes

``test_mode`` is static, 0 in functional operation and 1 in scan. While it is
1, both internal resets are held inactive. ``scan_en`` selects shift and also
opens every clock gate. In ``func`` the constraints hold both pins at 0 by case
analysis. In ``shift`` they set only ``test_mode`` to 1 and leave ``scan_en``
free, so that the timer covers every path under ``scan_clk`` with either value.

There are 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``. Each one was
traced through the final netlist, from its ``scan_in`` pin along the scan
inputs of its flops to its ``scan_out`` pin, and the project's scan shift
simulation gives the same lengths.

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
Chain 15 holds the APB registers and the ``presetn`` synchronizer of the
``pclk`` domain.

A scan test runs in this order:

1. Set ``test_mode`` to 1. ``scan_clk`` then reaches both domains and the
   internal resets are held off.
2. Set ``scan_en`` to 1 and shift with ``scan_clk`` at 100 MHz or slower. The
   longest chain fills in 299 cycles.
3. After the test, stop ``scan_clk``, set ``scan_en`` to 0 and pull both reset
   pins low. Then set ``test_mode`` to 0, run both functional clocks, hold both
   resets for at least their minimum length, and load the tables and lags
   again.

The project's scan shift simulation on the run-08 netlist shifted every chain
through and read it back over 395 cycles. ``scan_en`` drives its own buffer
tree inside the block. The stitching built it of 1 root, 5 middle and 208 leaf
buffers. In the final netlist these are all still in place, and the flow's
repair steps have added 38 buffers and 13 pairs of inverters to it, so that 278
cells drive the ``SE`` pins of the 4,619 scan flops and 76 clock gates.

The macros are in no chain. Their write enables are scan flops, so a shift
writes arbitrary data into the tables, which is why step 3 loads them again.

The RTL's assertions state invariants of functional operation, and each one is
off while ``test_mode`` is 1. A check that needs the reset synchronizer's output
to have been high for three edges counts an edge in test mode as one in reset,
because the synchronizer holds shifted data for two edges after ``test_mode``
falls. An RTL simulation of the scan test in the order above therefore runs
with the assertions on. In the RTL the chains are not yet stitched, so a shift
there runs every register on ``scan_clk`` with its gate open instead. Release
1.0's RTL is frozen, so every release takes this as a patch in ``eco/``
(``shift_assertions_*.patch``), applied last to its copy of the sources. The
testbench's ``scan_shift`` run follows the order above (Raffia-DPD
specification, Verification).


Offsets
-------

``clock_offsets.csv`` is the list of the scheduled clock offsets. It holds the
eight macro read clocks, each against the mean arrival of the ``clk_dpd``
registers in ``func`` at SS. Each one moves slack from the address stage (E7 to
E8) into the read-data stage (E8 to E9) and eases the macro hold.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Branch
     - Lane
     - Offset, listed (ps)
     - Offset at FF, measured (ps)
   * - 0
     - 0
     - -18
     - -9.0
   * - 0
     - 1
     - -15
     - -6.2
   * - 1
     - 0
     - -18
     - -7.4
   * - 1
     - 1
     - -69
     - -41.3
   * - 2
     - 0
     - -19
     - -8.6
   * - 2
     - 1
     - -37
     - -23.3
   * - 3
     - 0
     - -37
     - -22.1
   * - 3
     - 1
     - -36
     - -20.9

The sink of each row is
``u_datapath.g_branch[b].g_lane[l].u_table.u_macro/rclk``. The FF column is
from the clock tree check in ``func`` at FF. The macro write clocks take the
falling ``pclk`` edge through the wrapper's inversion and are balanced with the
``pclk`` registers, so the list leaves them out.


Constraints at the top
----------------------

The two SDC files of the repository are the constraints that the block was
signed off with. A chip constraint on the block's ports should give the same
budgets.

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
instead, so they read alone. A ``-max`` input delay adds that register's late
arrival and a ``-min`` input delay its early arrival, while the output delays
subtract them. The arrivals differ by corner, so each mode has a file for each
corner. These are the arrivals of run-08, in ps.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Mode
     - SS, late and early
     - FF, late and early
   * - ``clk_dpd``
     - ``func``
     - 269.8, 226.0
     - 165.4, 141.6
   * - ``pclk``
     - ``func``
     - 193.1, 160.2
     - 108.4, 91.2
   * - ``scan_clk``
     - ``shift``
     - 270.0, 226.9
     - 164.7, 141.2

Timed flat with the final netlist and SPEF, the SDC files of run-08 gave every
port the slack of sign-off's own constraints within 0.001 ps, over 468 checks
in each mode and corner. Every clock has 30 ps of setup and 8 ps of hold
uncertainty. The derate is 5% on cells and wires and 10% on the macro arcs.

Besides the reset pins, the only timing exceptions are inside the block, on the
commit handshake. The request, the acknowledge and the committed word are each
bounded to one ``clk_dpd`` period and have no hold check. A flat timing run of
the chip on the final netlist and SPEF keeps these, with the block's instance
path in front of their pin names. Around a ``func`` model the three inner pin
patterns of these exceptions find nothing, and the timer leaves their six
exceptions out, which changes no port path.

The Liberty models were written from the final layout and its parasitics, one
mode and one corner at a time and without the ports' driving cells, because a
driver on a clock pin would be counted into every arc. Their arcs start at the
clock pins and include the block's tree. No port path passes through a macro,
so the port arcs do not rest on the macro's typical-only timing view. A model
is used with the SDC file of the same name, whose derates apply to the model's
cell as well.

The reset pins are the exception. The block bounds them by
``set_max_delay -ignore_clock_latency`` to the first stages of their
synchronizers, and a model written with propagated clocks takes the clock
tree's latency off their setup arcs, 89 to 222 ps at run-08. Their arcs are
therefore measured in a session of the same mode and corner (the delay to each
first stage plus its setup time at the slew that the tree gives its clock pin,
for each data edge at eight input transitions) and written into the model. They
are right under the same bound at the integrating level, and too tight by the
latency under a plain setup or recovery check.

The APB input ports are corrected too. At these ports the router's timer, which
writes the models, and OpenSTA time a few cells of the APB decode differently,
so their setup and hold arcs are measured in OpenSTA, once on the flat block
and once on the model, for each data edge and clock at input transitions of 0
to 320 ps, and each constraint table is moved by the model's slack less the
flat block's (run-12). The move is one offset for each port, edge and clock,
read with the SDC file's own loads, so the arcs' dependence on clock
transition and load stays that of the router's timer.

The project's check of the models (``make check-timing_models``) puts each one
into a one-cell netlist and compares the worst setup and hold slack of every
data port with the flat block's, both with the same SDC file. On the run-08
layout, with the measured reset arcs and before the APB correction, the largest
differences were these.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Model
     - Without the listed ports
     - Listed ports
   * - ``func`` SS
     - 1.65 ps
     - ``apb_pwrite`` hold -7.5 ps, ``apb_paddr[2]`` setup -4.3 ps
   * - ``func`` FF
     - 1.63 ps
     - ``apb_pwrite`` hold -3.7 ps, setup at ``apb_pwdata[4]`` -3.0 ps,
       ``apb_pwdata[12]`` -2.8 ps, ``apb_paddr[2]`` -2.7 ps and
       ``apb_pwdata[11]`` -2.1 ps
   * - ``shift`` SS
     - 1.69 ps
     - ``apb_pwrite`` hold -7.5 ps, setup at ``apb_paddr[2]`` -4.1 ps,
       ``apb_penable`` +4.1 ps and ``apb_pwdata[11]`` -2.0 ps
   * - ``shift`` FF
     - 1.67 ps
     - ``apb_pwrite`` hold -3.7 ps, setup at ``apb_pwdata[4]`` -3.0 ps,
       ``apb_pwdata[12]`` -2.7 ps, ``apb_paddr[2]`` -2.7 ps and
       ``apb_pwdata[11]`` -2.1 ps

A positive difference means the model shows more slack than the flat block.
The reset pins came within 1.2 ps in every model (``rst_dpd_n`` -1.1 ps at SS,
-1.2 ps at FF). The six APB ports differed by 2.0 to 7.5 ps, all but
``apb_penable`` in the ``shift`` model at SS on the safe side. Traced on run-08,
the router's timer gives the flat block the model's figure within 0.2 ps at
``apb_pwrite`` and ``apb_penable``. OpenSTA differs at ``apb_pwrite`` by taking
another state-dependent arc of an AO332x1 in the APB decode (29.8 ps against
22.2 ps, same slew and load), and at ``apb_penable`` by carrying the worst slew
of all arcs into a NAND2x1 output (46.0 ps against 24.5 ps) on to the next
gate. ``apb_paddr[2]`` and ``apb_pwdata[4]`` run through the same decode cells;
the two ``apb_pwdata`` ports left were not traced. OpenROAD's own model writer,
tried on the same layout, differed from the flat block by up to 48.6 ps on
other ports.

With the APB arcs corrected (run-12), every data port of every model is within
the 2 ps, and no port stands open.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Model
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.2.1
   * - ``func`` SS
     - 1.50 ps
     - 1.70 ps
     - 1.70 ps
     - 1.70 ps
   * - ``func`` FF
     - 1.63 ps
     - 1.63 ps
     - 1.63 ps
     - 1.63 ps
   * - ``shift`` SS
     - 1.61 ps
     - 1.86 ps
     - 1.85 ps
     - 1.86 ps
   * - ``shift`` FF
     - 1.67 ps
     - 1.67 ps
     - 1.67 ps
     - 1.67 ps

The largest difference at an APB input is 0.71 ps (``apb_pwdata[19]`` setup,
``func`` at SS) in every release. At the corrected ports the agreement is
partly by construction, since the correction and the check read the same timer
on the same layout.

ECO
---

The RTL, the testbench and the layout scripts are frozen, so that make always
rebuilds the signed-off database from them. A later change is made on that
database by a script, either a timing ECO, which mends timing and design rules
without touching the function, or a functional ECO, which changes the logic.


Timing ECO
~~~~~~~~~~

``make eco`` runs ``flow/eco.tcl`` on the flow's final database
(``6_final.odb``) and the flow's extraction of it. It writes a new database,
DEF, netlist, SPEF and GDS into ``build/flow/results/asap7/raffia_dpd/eco/``.
The round starts from ``6_final.odb`` rather than ``5_route.odb`` because it is the
database that the views and sign-off read, with every supply pin connected,
and the flow's SPEF was extracted from it. A round that changes nothing
therefore gives back the flow's files.

The round runs these steps:

1. It reads the database with the slow and fast Liberty files (the gain
   table's typical view in both), the extraction for both corners and the
   flow's constraints, and reports the slack at both corners and the slew,
   capacitance and fanout violations.
2. It removes the fill, opens an incremental global route and runs the flow's
   design and timing repair with the flow's margins, 0 ps for setup and 13 ps
   for hold. The repair sizes cells and inserts buffers, and only the ends that
   miss a margin are repaired. While any end still misses setup after that,
   the setup repair runs again, at most twice more.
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

On run-08 the round changed the layout. After the flow's own extraction, hold
at FF stood at +11.0 ps against the flow's 13 ps margin, although no end missed
zero. The round added 8 hold buffers, resized 1 cell and rerouted 18 nets, and
the router finished with 0 violations. ``make eco-closed`` runs a second round
on the ECO's own layout, and fails unless that round changes nothing and gives
back the same DEF, netlist, SPEF and GDS (the SPEF compared by name, since
writing and reading the database again renumbers the name map). From a clean
checkout of the release its round changed nothing and the four files were
equal; ``make signoff`` runs it before the sign-off.

``make eco-planted`` shows the round at work on a copy of the flow's final
database with a deliberate violation (``tests/cases/eco/plant_violation.tcl``).
The copy moves the cells of the latest path at SS to RVT and those of six early
paths at FF to SLVT, 41 cells in all. A flavour has the footprint and pins of
the cell it replaces, so the copy keeps its wires and the flow's extraction.
On that copy the first setup repair brought setup at SS from -347.6 ps to
-177.6 ps, with 5 ends still missing, and the second setup round closed it.

.. list-table:: Timing ECO rounds on run-08, slack by the flow's constraints (ps)
   :header-rows: 1
   :widths: 28 18 18 36

   * - Start
     - Setup at SS
     - Hold at FF
     - Changes
   * - Flow's layout, ``make eco``
     - +34.1 before and after
     - +11.0 before, +13.1 after
     - 8 hold buffers added, 1 cell resized, 18 nets rerouted, 0 router
       violations
   * - ECO's layout, ``make eco-closed``
     - +34.1 before and after
     - +13.1 before and after
     - None
   * - Planted copy, ``make eco-planted``
     - -347.6 (9 ends) before, +0.7 after
     - +1.1 before, +13.1 after
     - 13 hold buffers added, 19 cells resized, 54 nets rerouted, 0 router
       violations

The flow's constraints leave ``scan_en`` free, so these slacks are not
sign-off's. Sign-off on the ECO's layout gave +46.2 ps of setup at SS and
+12.0 ps of hold at FF. ``make views`` and ``make checks`` take the ECO's
layout by default, and ``FINAL_LAYOUT=base`` gives the flow's layout for a
comparison. Sign-off reads the layout that its configuration names under
``[files]``, which is the ECO's.

The round only sizes and buffers, and the legalizer moves only the cells that
the repair changed. A miss that needs other cells moved or the clock tree
changed goes back to the flow.


Functional ECO
~~~~~~~~~~~~~~

Release 1.1, the programmable trap decay, is the block's first functional
ECO. Its change is three patches in ``eco/``, against the RTL, the reference
model and the testbench. Make applies them to a copy of the sources under
``build/trap_decay/src`` and synthesizes the copy as it does the frozen RTL, so
that the frozen files stay as they are and ``make`` still rebuilds release 1.0.

Register names survive synthesis and layout, while gate and net names do not,
so the new netlist is matched to the routed one register by register.
``eco/netlist_difference.py`` compares every endpoint of the two synthesized
netlists (register inputs, clock-gate enables, macro inputs and outputs) as a
function of the registers, ports and macros that feed it, by structure, then by
random simulation, and proves the rest by SAT. No endpoint may stay undecided.
The changed endpoints and the new registers give the cone to copy, back to the
registers and ports that feed it. ``eco/trap_decay_eco.tcl`` then works on a
copy of release 1.0's routed database:

1. It creates the cone's cells and nets. Each new flop is a scan flop on an
   existing leaf of its clock gate's tree (or of its neighbours' ungated
   tree), takes the scan enable of a neighbour, and is stitched into an
   existing chain of its clock between two neighbouring flops, never at a
   chain end. A new flop with more than eight loads is an SDFHx4, since the
   platform keeps scan flops from the resizer.
2. It moves each changed endpoint onto the new cone and removes the cells that
   are left without a load.
3. It places the new cells in free sites next to their placed neighbours, and
   legalizes them with every start cell locked, so that no start cell moves.
4. It wires the changed nets by incremental global and detailed routing, with
   antenna repair, fills, connects the supplies, extracts, and writes the
   database, DEF, netlist, SPEF and a table of the chains.

Release 1.0's timing round follows unchanged and repairs setup and hold at both
corners. ``make trap-decay-eco`` runs the three steps, ``make
trap-decay-views`` writes release 1.1's views into ``build/trap_decay/views``
and ``make trap-decay-checks`` runs the own checks on its layout. The ECO has
its own sign-off configuration, ``signoff/raffia_dpd_trap_decay.toml``. It
includes the same limits file, names the patched synthesis as ``files.synth``
and the design description of the patched copy, starts ``[frozen]`` at release
1.0's routed DEF (ports, pins, pin order, outline, placement and clock tree
kept, with the removed cells and the new flops as exceptions), and bounds the
ECO's size by goals. The figures of the round are in ``runs/`` (run-09).


Release 1.1 at the boundary
---------------------------

Release 1.1 has the same ports, pins, outline and constraints as release 1.0,
and its views take the place of release 1.0's one for one. Software tells the
two releases apart by reading TRAP (0x00C), which gives PSLVERR in release 1.0
and 0x0000_000A after reset in release 1.1 (Raffia-DPD interface, section
Register map). Two things change for the chip:

* At power-up ``presetn`` must have been low for at least 4 ``clk_dpd`` cycles
  before ``rst_dpd_n`` rises, because the trap state reads the decay shift,
  which only ``presetn`` clears.
* The scan chains are longer. Chains 5, 7 and 11 hold 303, 314 and 307 flops,
  chain 15 holds 157, and the others are as in release 1.0. Chains 5, 11 and 15
  invert from ``scan_in`` to ``scan_out`` and chain 7 does not. The longest
  chain fills in 314 cycles.

The block's timing at its ports is within the figures above. Setup at SS is
+30.7 ps and hold at FF +10.8 ps at sign-off (run-09), against +46.2 and +12.0
ps in release 1.0. The Liberty models of release 1.1 match the flat block
within 2 ps at every data port once their APB arcs are corrected (run-12);
before the correction ``apb_penable`` in the shift model at SS was 3.7 ps
optimistic, as in release 1.0.


Spare cells and metal-only fixes
--------------------------------

From release 1.2 the layout carries 42 groups of spare cells, so that a later
fix can be made in the metal and via masks alone. Each group holds four
NAND2x1, four NOR2x1, an AOI22x1, an OAI22x1, two INVx1, an XOR2x2, a BUFx4
and an SDFHx1, all of the RVT flavor, with a TIELO and a TIEHI of its own. The
groups lie on a grid of four lines, with columns 7.7 um apart in the west band,
where the APB registers and the commit logic sit, 15 um in the macro band and
30 um in the datapath band, and none on the macros, their halos or the trap
state's loop (Raffia-DPD specification, Sizes and margins). Every cell of a
group lies within 3 um of its centre.

A spare is named ``spare_<group>_<kind>_<index>``, for example
``spare_g07_nand2_2``, and its group's ties drive the nets ``spare_<group>_low``
and ``spare_<group>_high``. The NAND2, AOI22, inverter, buffer and flop inputs
are tied low and the NOR2, OAI22 and XOR2 inputs high, and every output is
open, so an unused spare draws only leakage and has no timing endpoint. The
spare flop's clock, data, scan input and scan enable are tied too, so it is no
clock-tree sink and holds no place in a chain. The hand-off views include
``raffia_dpd_spares.csv``, which lists each spare with its kind, group, place,
orientation and whether a fix uses it. The project's scan checks leave the
unused spare flops out, by name, and print how many.

A metal-only fix is made as release 1.2.1 was made:

1. The change is a patch to a copy of the RTL, which is synthesized as the
   reference. The netlist difference against the routed netlist gives the
   changed endpoints and their cone, which stops at every net that is proved
   equal, or complementary, to a net of the routed block, so that logic which
   synthesis merely rebuilt is read where it stands and not built again.
2. The cone is mapped onto the spare kinds alone and proved equal to the
   cone it replaces. Each gate is bound to the nearest unused spare of its
   kind, and a fix may span several groups. Release 1.2.1 keeps to NAND2,
   NOR2 and inverters, since the two timers of the flow and of sign-off take
   different arcs of the AOI22 and OAI22, which would open rows in the
   Liberty models' check.
3. The bound spares' inputs are taken off their ties and wired into the block,
   the changed endpoints move onto the new cone, and the old cone is left in
   place with nothing reading it. No cell is added, removed, moved or resized,
   and no filler is touched, so the base layers stay as they are. Timing is
   repaired only by routing or by a spare buffer.
4. The revision's sign-off configuration keeps the base layers, ports, pins,
   pin order, outline, placement and clock tree of the previous release, and
   the M8 and M9 supply layers, and bounds the rerouted nets by a goal from the
   cone's size. Its record names the metal and via layers that changed, which
   are the masks that the revision needs.

A fix that needs a flop uses the spare SDFHx1 of a group near its loads. Its
clock pin is taken off the tie and hung on an existing leaf net of its clock
(the leaf of its neighbours' clock gate where the register has an enable), its
scan enable on that of its neighbours, and it is stitched into a chain of its
own clock between two neighbouring flops, never at a chain end. Because
SDFHx1 has only QN, the stitch changes the chain's inversion and length, which
the chain table of the scan checks and the test patterns must follow. The new sink changes the clock tree,
so the fix's ``[frozen]`` table lists the flop under ``except`` with that
reason. Release 1.2.1 uses no flop.


Releases 1.2 and 1.2.1 at the boundary
--------------------------------------

Both have release 1.1's ports, pins, outline, constraints and scan chains, and
their views take the place of release 1.1's one for one, with the spare list
added. Release 1.2 behaves exactly as release 1.1. In release 1.2.1 TRAP reads
the committed decay shift in [11:8] and resets to 0x0000_0A0A, so software
tells it from the earlier releases by reading TRAP after reset: 0x0000_000A in
releases 1.1 and 1.2, 0x0000_0A0A in release 1.2.1. Setup at SS is +30.7 ps in
both. Hold at FF is +10.8 ps in release 1.2 and +12.7 ps in release 1.2.1
(run-10, run-11). The Liberty models of both match the flat block within 2 ps
at every data port, with the APB arcs corrected as in the earlier releases
(run-12).

The 1.2 GHz grade at the boundary
---------------------------------

Release 1.3 is release 1.2.1 built again for ``clk_dpd`` at 1.2 GHz (0.833 ns).
It has release 1.2.1's ports, pin places, outline, M9 supply straps, register
map, reset values and 16-cycle latency, so either grade drops into the same
slot of the strip and software sees the same block. The drop-in check compares
the two abstracts (``checks/drop_in.py``): outline, pin names, directions,
layers and places, and the M9 straps are alike, and only the obstructions
under the outline differ. Its views are written by ``make grade-views`` into
``build/grade_1200mhz/views/`` with the same names as the 1 GHz grade's, and
its offset list is ``flow/clock_offsets_1200mhz.csv``. The grade is signed off:
its whole sign-off, with the testbench's clock at exactly 0.833 ns, passed on
run-14's layout and again from a clean clone (run-15).

.. list-table:: What differs between the grades
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1 GHz grade (release 1.2.1)
     - 1.2 GHz grade (release 1.3)
   * - ``clk_dpd`` period
     - 1.0 ns
     - 0.833 ns
   * - Bounds of one ``clk_dpd`` period (commit crossing, reset pins)
     - 1,000 ps
     - 833 ps
   * - Decay time constant, *k* = 6 / 10 / 13
     - 64 ns / 1.02 us / 8.19 us
     - 53 ns / 0.85 us / 6.83 us
   * - Setup at SS, ``func`` (sign-off)
     - +30.7 ps
     - +26.9 ps
   * - Hold at SS and FF, both modes (sign-off)
     - +32.6 and +12.7 ps
     - +29.0 and +11.8 ps
   * - Mean ``clk_dpd`` arrival at the registers, SS (sign-off)
     - 248.8 ps
     - 249.8 ps
   * - Macro ``rclk`` offsets (offset list)
     - -15 to -69 ps
     - -15 to -60 ps
   * - Trap loop in one cycle, SS (own check)
     - +12.8 ps
     - +69.3 ps
   * - SLVT share (own check)
     - 4.30% of 38,648 cells
     - 13.73% of 40,978 cells
   * - Standard-cell area (sign-off)
     - 5,552 um²
     - 5,728 um²
   * - Spare groups (spare list)
     - 42, 714 cells
     - 43, 731 cells
   * - Power on the workload at TT, and leakage (sign-off)
     - 51.2 mW, 1.07 mW
     - 60.2 mW, 1.11 mW
   * - Static drop, worst rail (sign-off)
     - 1.31% with 2.0 mW per macro
     - 1.55% with 2.4 mW per macro

Port budgets keep their nanoseconds in both grades (``cfr_*`` 400 ps in,
``dac_*`` 450 ps out, APB 4.0 and 4.5 ns), counted from the mean clock arrival
at the registers. A driver must convert a decay time constant with the clock
of the path that it configures, since *k* counts ``clk_dpd`` cycles.

The chip's share of the 3% static drop must allow for the larger of the two
grades' own drops, 1.55% for the 1.2 GHz grade, when either grade can sit in a slot.

For the grade these items are open or unchecked:

* The bench's late landings of the commit synchronizer and of the reset
  synchronizers come from the phase of the clocks in zero-delay simulation, as
  at 1 GHz; at 0.833 ns they need the bench's clock at exactly 833 ps, which
  the bench now checks (run-15).
* One mutant of the grade's draw survives the bench's twelve runs: it
  saturates lane 0's Q output at rounded values of 32,752 to 32,767, which
  should pass unchanged. The round-and-saturate unit's own boundary test and
  the ``scan_shift`` run catch it.
* DRC was judged on 17 draws, 141 of the 144 windows, all clean. Windows
  (3,1), (7,0) and (9,0), which no draw of the sign-off or of seeds 1 to 38
  reaches, stay unchecked (run-15), as in the 1 GHz grade.
* The grade's datapath band is at 59.4% and its core at 59.7% against the
  floorplan's 60%, so a later metal-only fix there has little room.
* Power, the static drop and every path through a macro rest on the macros'
  assumed power and typical-only timing view, as in the 1 GHz grade.

Release 1.4 at the boundary
---------------------------

Release 1.4 is release 1.2.1 with the clocks of its gain table macros gated,
laid out anew at 1 GHz. It has release 1.2.1's ports, pin places, outline, M9
supply straps, register map, reset values, port budgets and 16-cycle latency,
and its views take the place of release 1.2.1's one for one. The drop-in check
(``checks/drop_in.py``) compares the two abstracts: outline, pin names,
directions, layers and places. ``make gated-views`` writes the views into
``build/gated_tables/views/`` under the 1 GHz grade's names, and the offset
list is ``flow/clock_offsets_gated_tables.csv``. Its sign-off gave
SIGNOFF PASS with 29 checks passed (run-17).

Each macro takes its clocks through two clock gates of its own. The read gate
on ``clk_dpd`` passes an edge only for a read of a new address, or for the
first read after an edge without one (Raffia-DPD specification, section
Release 1.4). The write gate on the inverted ``pclk`` passes only the falling
edge that takes a write. Both have their test enable on ``scan_en``, like the
block's 76 other gates, so in ``shift`` every gate passes ``scan_clk``. Each
read gate sits beside its macro's clock pin and hangs on the ``clk_dpd`` tree
through a BUFx6f of its own, at a tap that puts the macro pin 10 to 90 ps ahead
of the register mean. The offsets are measured at the macro pins and listed,
-27 to -56 ps in ``func`` at SS and -44 to -61 ps at FF. The 56 new flops are on the
``clk_dpd`` chains (15 chains of 303 or 304 flops and the ``pclk`` chain of 157, of which chains 0, 7 and 15 read back inverted).

.. list-table:: Power at TT on the testbench's workload
   :header-rows: 1
   :widths: 34 22 22 22

   * - Phase
     - ``clk_dpd`` edges
     - Release 1.2.1 (mW)
     - Release 1.4 (mW)
   * - Table load, no traffic
     - 5,403
     - 43.9
     - 20.6
   * - Traffic
     - 2,537
     - 66.7
     - 56.8
   * - Whole run (sign-off)
     - 7,940
     - 51.2
     - 32.2

The saving depends on the traffic's idle share and on the signal's
statistics, so a chip budget should take the two phases apart. Without traffic
every read gate is closed. In traffic a magnitude macro reads on every edge
whose table index changes, and a trap macro whenever the trap state's index
changes. A constant-envelope or slowly varying signal saves more than the
workload, and full-scale random pairs like the workload's save least (about
88% of their magnitude indices change from edge to edge). With no idle time
only the compare saves on the read clocks, about 7 mW for full-scale random
pairs by our estimate, most of it in the two trap macros. The write gates save
about 2 mW whenever no table is written.

For release 1.4 these items rest on models or were not checked:

* The power rests on the macro's Liberty and the assumed 2.0 mW a macro, and
  its activity comes from a simulation without cell delays, so glitches on the
  gated clocks are not counted.
* The lockstep run compares release 1.4's RTL with release 1.2.1's. The
  netlists are judged by the locked testbench and the edge count, on the
  workload alone.

Release 1.5 at the boundary
---------------------------

Release 1.5 is release 1.4 in a shorter outline, for a slot 23.274 um
shorter. Its netlist is release 1.4's synthesis, so the ports, register map,
reset values, port budgets, 16-cycle latency, clocks, modes and power
behaviour are release 1.4's, and software sees the same block. The die is
208.926 × 58.05 um (12,128.2 um²) with its origin at the south-west corner,
and the core, 206.766 × 55.89 um, stands 1.08 um inside it on every side as
before.

The block abuts its north and south neighbours as release 1.4 does. The height,
the 207 rows of 0.27 um, the site grid and its origin at (1.08, 1.08) um are
the same, and no pin sits on the north or south edge. The 185 west pins keep
their places. The 65 east pins keep their names, layer (M4), width and y
(section Outline and pins), and stand on the new east edge at x = 208.842 to
208.926 um. The abutment check (``make compact-abutment``) compares release
1.5's abstract and DEF with release 1.4's for exactly these points. The M9
supply pins are 19 VDD and 19 VSS straps, at the x of release 1.4's first 19 of
each net (VDD at 9.68 + 10.8\ *k* um and VSS at 4.28 + 10.8\ *k* um, for *k* =
0 to 18), so a copy of release 1.5 stacked at the same x as a copy of an
earlier release shares 19 straps of each net with it.

.. list-table:: What changes against release 1.4's slot
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.4
     - Release 1.5
   * - Slot length (die)
     - 232.2 um
     - 208.926 um
   * - East pins (``dac_*``), x
     - 232.116 to 232.2 um
     - 208.842 to 208.926 um
   * - M9 supply straps
     - 21 VDD and 21 VSS
     - 19 VDD and 19 VSS, at release 1.4's x
   * - Views (same file names)
     - ``build/gated_tables/views/``
     - ``build/compact/views/`` (``make compact-views``)
   * - Offset list
     - ``flow/clock_offsets_gated_tables.csv``
     - ``flow/clock_offsets_compact.csv``
   * - Spare groups (``raffia_dpd_spares.csv``)
     - 38 groups, 646 cells
     - 42 groups, 714 cells, tie nets dont-touch

An integrator changes these against release 1.4's slot:

* The slot is 23.274 um shorter, and the east-side routing to the ``dac_*``
  pins moves 23.274 um west with the edge, with its y, layers and widths
  unchanged. The west side and the neighbours to the north and south are not
  touched.
* The LEF, GDS and Liberty views, the netlist, SPEF and SDC are release 1.5's,
  from ``build/compact/views/``. The timing models and the offsets are
  measured on release 1.5's own layout, whose placement, clock tree and taps
  differ from release 1.4's, so none of release 1.4's timing views may stand
  in for them. Its offset list is ``flow/clock_offsets_compact.csv``, copied
  into the views as ``clock_offsets.csv``.
* The spare list ``raffia_dpd_spares.csv`` gives release 1.5's 42 groups, 2 in
  the west band, 8 in the macro columns and 32 east of the macro band. They
  are placed at the floorplan, and each group's tie nets
  (``spare_<group>_low`` and ``spare_<group>_high``) are dont-touch in the
  routed database, so that the layout's repairs leave each group its own two
  tie cells. A metal-only fix that uses a spare must clear that flag on its
  group's tie nets before it takes the spare's inputs off them. Otherwise it is
  made as release 1.2.1 was (section Spare cells and metal-only fixes).

The drop-in check of releases 1.3 and 1.4 does not apply, since the outline
changes. The chip's share of the 3% static drop must allow for release 1.5's
own drop. Release 1.5's figures are in run-19.

Open items
----------

The whole sign-off passed on the run-08 layout, with 29 checks passed. Five
were not applicable: ``frozen`` (the configuration freezes nothing),
``antenna`` (the kit has no antenna rules), ``rebuilt``, ``levels`` (one flat
level) and ``record``. From a clean clone of release 1.0 (commit 651265b),
``make signoff`` gave the same figures, with 30 checks passed and the
``record`` check among them, and the command's release option, under which
nothing of its own may stay open, gave SIGNOFF PASS with 30 checks passed.

Until run-12 one of the project's own checks stood open: the Liberty models
matched the flat block within 2 ps at every data port but six APB ports. With
the APB arcs corrected they match at every port, and ``signoff/pending`` is
empty; the figures are given under Constraints at the top. Every own check
passed on run-08, the floorplan check among them, with
27.9 um of free height in each macro column against the 22 um that the
Raffia-DPD specification derives.

These were not checked, or rest on models rather than measurement:

* The kit's DRC deck runs on 36 of the die's 144 windows in one sign-off. With
  36 more draws of the release 1.0 layout (``--seed``), 141 of the 144 windows
  were checked and none had a marker beyond the rules that the kit's stock
  blocks break too; the markers in those rules (30,655 in the whole sign-off's
  draw) were not judged. Three windows in the macro band, (3,1), (7,0) and
  (9,0) counted in columns and rows from the south-west corner, were never drawn
  and not checked (``runs/release-1.0.rst``).
* The kit has no LVS deck, so LVS traced the metal and vias to the cell pins
  without extracting devices. DRC and LVS both took the macros as black boxes
  at their LEF pins.
* The kit has no antenna rules, so sign-off ran no antenna check.
* Timing through the macros uses a typical-only view with a 10% derate. The
  macros' own timing and the reasons in the offset list are estimates.
* The kit has one set of RC rules, so one extraction serves both the slow and
  the fast corner (36.22 pF of wire at each).
* The power and the IR drop use the assumed 2.0 mW for each macro, and the
  power leaves out glitches.
* Global routing ended with no overflow, but reported 0.4% of the die above
  what detailed routing can fill, the tightest spot at 108% (x from 70.7 to
  73.0 um, y from 18.2 to 20.5 um). Detailed routing ended with 0 violations.
* The offset list gives each offset in ``func`` at SS only. At FF the clock
  tree check measured the same pins 6 to 41 ps early.

For release 1.1 the open and unchecked items are these:

* The trap loop has +12.8 ps at SS on the ECO layout, far less than release
  1.0's +71.4 ps, because the new cone fills free sites around the trap state.
* Sign-off's equivalence check needs its time-outs raised
  (``patience = 8`` in the configuration), because the patched synthesis built
  the untouched interpolators' multipliers in another structure.
* The incremental global routes of the ECO report no overflow figure. A fresh
  global route of a copy of the final database (``make overflow``) gives 0 on
  every layer. Detailed routing ended with no violation and no open net.
* DRC on the ECO layout covers the windows given in run-09. Windows (3,1),
  (7,0) and (9,0) were never drawn on any release in 46 draws. Each holds
  standard-cell rows with logic beside a macro and signal wire over it
  (``runs/window_cover.py``), so they are not empty and stay unchecked. The
  sign-off weights its draw by the wire and via shapes of each window, and
  these three, mostly over macros, hold the fewest.
* Release 1.0's testbench, run outside the make targets on release 1.1's RTL,
  fails only in ``apb`` and ``random``, at the accesses to 0x00C that it
  expects to be unmapped. Release 1.1's testbench checks TRAP there instead.

For releases 1.2 and 1.2.1 the open and unchecked items are these:

* A fix that puts AOI22 or OAI22 spares on a port path that the APB correction
  does not reach (any output, or an input other than ``apb_*``) can open model
  check rows, because the router's timer, which writes the models, and OpenSTA
  take different state-dependent arcs of them (4.8 ps at eleven APB inputs on
  release 1.2.1's first mapping, before the correction existed). The
  correction covers the input ports that ``MODEL_CORRECTED_PORTS`` matches; an
  input port needs its pattern added, and output arcs are not corrected.
* The spare groups are 42 rather than the plan's 60, because the datapath band
  stays under the floorplan's 60% only with half as many columns there.
* DRC windows holding spares or release 1.2.1's changed wires were judged by
  further draws, as listed in run-10 and run-11. The three windows that are
  never drawn hold no spare, but a neighbouring net that release 1.2 rerouted
  runs through (7,0), which stays unchecked.
* Release 1.2.1 changes M1 to M7 and V1 to V6, because the endpoints' old nets,
  which it rewires whole, ran up to M7. A round that kept the new wires low and
  trimmed the old nets in place could need fewer masks; it was not tried.
* The last clean-clone ``make signoff`` signed off releases 1.0 to 1.2.1
  again beside the 1.2 GHz grade (``runs/release-1.3.rst``).
