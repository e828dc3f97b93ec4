run-18: release 1.5, trial of the compact outline at global route
==================================================================

Release 1.5 lays release 1.4's netlist out in a die of 208.926 x 58.05 um,
12,128.2 um² against the limit of 12,131.0. The specification's Sizes and
margins derives the bands: with the halos counted as occupied, release 1.4's
cells fill 65.1% of the target core's usable area, so the west and east bands
must come down to about 66% each while the macro band stays 77.88 um wide. We
ran one floorplan of that outline through placement, the clock tree and global
route (``make compact-grt``) before any detailed routing, and judged it there.

Floorplan
---------

The macros keep release 1.4's pitch and order, moved west so that the west band
is 15.51 um from the core edge to the first halo (the derivation's equal fill
gives 15.35 um). The strip kept free for the port buffers along the west edge
shrinks from 6 to 4 um, since the port buffers take only 12.5 um² there and the
trap loop's box is 12.2 um wide in release 1.4. Before placement the tap hook
fixes the sixteen table clock gates beside their macros' clock pins and 42
spare groups on a grid::

    Reserve: ...g_branch\[1\].g_lane\[0\].u_table.u_read_gate.u_icg at (34.128 54.540), 2.69 um from ...u_macro/rclk
    Reserve: 42 spare groups of 17 cells, 8 in the macro band, every cell within 0.91 um of its group's centre

Placement at a density of 0.70 filled 64.5% of the core after legalization.
Global routing resolved the first routes' overflow (2,203 tracks on 1,515
gcell edges) and ended with none. Total wire was 300,115 um against release
1.4's 299,668 um. The worst setup slack at SS after the tree's repair was
+29.8 ps, and the worst hold at FF +13.0 ps, so the outline passed at the first
floorplan.

Read clock taps
---------------

The trial showed one fault in the clock tree hooks. The read gates were still
ICGx2 in RVT, 107 to 108 ps at SS, so only the root net and the first level
were early enough to feed their tap buffers. With the buffers now placed at the
net's pin nearest the gate, the macros of branches 1 and 2 chained their taps
through the tap buffer of the branch before, those of branch 0 hung on the root
net and those of branch 3 on its first buffer's net::

    Clock tree: ...g_branch\[2\].g_lane\[0\].u_table.u_macro/rclk through macro_clock_buffer_... on
      macro_clock_buffer_u_datapath_g_branch_1_g_lane_0_u_table_u_macro_out, tap 19.1 um away, -13.0 ps ...

We swapped the cell of one gate in the tree stage's database and measured its delay: 110.2 ps for ICGx2
in RVT, 86.9 in LVT, 72.9 in SLVT, 56.4 for ICGx3 and 49.1 for ICGx4 in SLVT.
The floorplan now places the read gates as ICGx4 in SLVT, and the hook leaves
out the root net and the other macros' tap buffers. The second trial tapped
mid-level and leaf nets 5 to 26 um from the gates, with offsets of -11 to -30 ps.

The layout (run-19) then changed two more things, each of which reran the
flow from the floorplan: the spare groups' tie nets became dont-touch, and the
tree's repair and the timing round read the port budgets of both modes. With
both, the flow's global route still ends with no overflow, and its timing
with the global routes' parasitics (``make compact-stage-report
FLOW_STAGE=5_1_grt``) is::

    slow setup WNS     15.4 ps at ...g_branch[3].g_lane[1].u_complex_multiply.imaginary_sum_e12[13]$_DFF_P_/D
    fast hold  WNS     13.0 ps at ...g_branch[3].g_lane[1].u_interpolate.gain_q_e10[5]$_DFF_P_/SI
    clk_dpd arrival at 4558 registers, slow: mean 273.3 ps, from 261.1 to 283.6 ps

.. list-table:: Global route, release 1.4 against the compact outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (run-17)
     - Release 1.5 (this run, final flow)
   * - Core
     - 230.04 x 55.89 um
     - 206.766 x 55.89 um
   * - Utilization after placement (core, with macros)
     - 57%
     - 64.5%
   * - Routing resources, demand
     - 1,718,529, 399,160 (23.2%)
     - 1,521,070, 399,606 (26.3%)
   * - Busiest layer
     - M6, 38.0%
     - M6, 41.4%
   * - Overflow at the end
     - 0
     - 0
   * - Total wire at global route
     - 299,668 um
     - 301,319 um

No second or third floorplan was needed, and synthesis was left as it was,
since the layout never showed cell area to be the limit.
