run-16: release 1.4, trial through the clock tree
==================================================

Release 1.4 gates each gain table macro's ``rclk`` and ``wclk``. Before the
whole layout we wanted three answers: whether the gate's enable path fits in
its cycle once the gate's delay and the macro's early offset are taken from it,
whether the clock tree hooks find the gates and keep the offsets inside their
window, and whether the gates really stop the workload's idle edges. The trial
ran release 1.2.1's patched sources with ``eco/gated_tables_rtl.patch`` through
synthesis, placement and the clock tree (``make gated-cts``) with release 1.0's
settings and release 1.2.1's pin places.

Synthesis and placement
-----------------------

Synthesis gave 34,598 cells against release 1.2.1's 34,440: 56 more flops (the
previous address and valid of each macro, 4,715 in all) and 16 more clock gates
(92). The netlist was unchanged by a later edit of the patch's header comment.
Placement gave 57.2% of the core, the datapath band 58.3% against the
floorplan's 60%, and the floorplan targets passed with 15 chains on
``clk_dpd`` and one on ``pclk``, the longest 304 flops.

Clock tree
----------

The first run stopped in the pre-CTS hook, which read the macro halo from a
flow variable that the tree stage does not keep. The gate is now placed against
the macro edge that holds the pin, and the legalizer after the tree moves it to
the nearest free site outside the halo (8 gates at 3.4 or 54.7 um in y, beside
their macros' pins).

The post-CTS hook first measured each gate's delay with the gate's clock pin on
the root net, which read 121 to 133 ps because of the long wire. Measured with
the hook's BUFx6f beside the gate, the gate's delay is 108 to 109 ps at SS: an
ICGx2 driving the macro's clock pin. Both chose the same taps, and every macro
pin came 19 to 60 ps ahead of the register mean::

    Clock tree: mean arrival at 4558 clk_dpd registers 265.8 ps
    Clock tree: ...g_branch\[0\].g_lane\[0\].u_table.u_read_gate.u_icg delays ...u_macro/rclk by 107.9 ps
    Clock tree: ...g_branch\[0\].g_lane\[0\].u_table.u_macro/rclk through macro_clock_buffer_... on
      clknet_0__05230_, driver 45.3 um away, -43.5 ps from the mean register arrival

Because the gate takes 108 ps, the tap window moves that far ahead, and the
taps are the root net and its first buffer's net (four each), 45 to 110 um from
the macros. The early offsets cost no insertion delay, but each tap hangs a
BUFx6f and its long wire on the top of the tree.

Enable path
-----------

The enable runs from the E7 address flops through the 6-bit compare to the
gate's ``ENA``. At SS with the placement estimate, propagated clocks and the
gate's clock pin on its tap::

    address_e7[0] CLK->QN 99.3, INVx1 73.6, AO221x1 68.0, OR5x1 80.0, AND2x2 41.4   arrival 648.0 ps
    gate CLK at 1102.7, uncertainty -30.0, pessimism +18.2, setup -50.4            required 1040.5 ps
    slack 392.5 ps (MET)

.. list-table:: Enable slack of the 16 gates after the clock tree (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Gates
     - Setup at SS
     - Hold at FF
   * - 8 read gates
     - +293.0 to +392.5
     - +167.9 to +196.4
   * - 8 write gates (half a ``pclk`` period)
     - over 5,000
     - over 5,000

The registered compare of the next address, the other form the specification
allows, would have moved the compare onto the E6 path behind the index select.
With nearly 300 ps to spare behind the address register, the copy of the last
address is kept. Worst setup slack at the tree stage was +26.4 ps at SS and
hold +12.6 ps at FF.

Edge counts on the workload
---------------------------

``checks/gated_edges.sh`` on the RTL and the synthesized netlist (same counts):

.. list-table:: Rising edges on the bench's workload run
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Macro (branch, lane)
     - ``rclk`` load
     - ``rclk`` traffic
     - From E7
     - ``wclk`` load
     - ``wclk`` traffic
   * - 0, 0
     - 0
     - 2,170
     - 2,170
     - 64
     - 0
   * - 0, 1
     - 0
     - 2,186
     - 2,186
     - 64
     - 0
   * - 1, 0
     - 0
     - 2,186
     - 2,186
     - 64
     - 0
   * - 1, 1
     - 0
     - 2,170
     - 2,170
     - 64
     - 0
   * - 2, 0
     - 0
     - 2,168
     - 2,168
     - 64
     - 0
   * - 2, 1
     - 0
     - 2,184
     - 2,184
     - 64
     - 0
   * - 3, 0 (trap)
     - 0
     - 2
     - 2
     - 64
     - 0
   * - 3, 1 (trap)
     - 0
     - 2
     - 2
     - 64
     - 0

The traffic phase is 2,537 ``clk_dpd`` edges from the first that samples a
valid pair: 2,517 carry a valid pair and 20 drain the pipeline. The load phase
before it is 5,403 edges. A magnitude macro reads on 2,168 to 2,186 of them, 2%
fewer than the plan's estimate of about 2,215, because its index repeats on
13.2% to 13.9% of the valid edges rather than about 12%. Each trap macro reads
twice, within the limit of 1% (25 edges). The workload writes each macro 64
times, all in the load phase.

Not checked here
----------------

The trial ran no routing, extraction or sign-off; the enable and hold figures
rest on the placement estimate. The lockstep run and the long form of the
checks came later (run-17).
