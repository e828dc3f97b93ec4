run-13: the 1.2 GHz grade, trial through placement
====================================================

The grade starts from release 1.2.1's patched sources, synthesized at
0.833 ns with release 1.0's script (``make grade-synth``) and placed on release
1.2.1's floorplan, outline and pins (``make grade-place``). Scan flops, clock
gates, the 5% OCV derate and 30 ps of setup uncertainty are all in. Placed
timing is at SS with the placement estimate and ideal clocks, as the flow
reports it before the clock tree, and is read by class of stage with
``make grade-stage-classes FLOW_STAGE=3_place``.

Synthesis
---------

Synthesis gave 36,392 cells (4,986 um² of standard cells) against 34,432 at
1 GHz, and mixed the three threshold voltages by its own timing: 36.5% LVT,
45.2% RVT and 18.2% SLVT. Its fan-out estimate left one stage short,
the first multiply stage (E11 to E12) at -54.7 ps, and the flow's repair at the
floorplan traded most of the SLVT back where it read positive slack. After
placement 7.3% of the cells were SLVT.

First placement
---------------

Only one class of stage missed, fraction times slope (E9 to E10), and it missed
by 75 ps::

    Setup at slow: WNS -75.1 ps, TNS -330.6 ps
      -75.1 ps    25 ends  ...u_interpolate.fraction_e9 -> ...u_interpolate.step_q_e10
      -17.3 ps    14 ends  ...u_interpolate.fraction_e9 -> ...u_interpolate.step_i_e10
       -2.2 ps    11 ends  ...u_interpolate.word_e9 -> ...u_interpolate.step_i_e10

Its path runs from a fraction flop with 17 loads through an XOR2, a partial
product and four full adders in LVT (FAx1 at 97 to 139 ps each, at slews of 120
to 155 ps) into a short carry tree. Every other class passed with at least
16 ps, the trap loop with 41.4 ps.

Lever: SLVT on the stage
------------------------

The first lever of the plan is the threshold voltage, stage by stage.
``flow/vt_stages.tcl`` swaps every combinational cell between the E9 flops and
the ``step_*_e10`` flops to its SLVT flavour, which has the same footprint.
Swapped at the floorplan, the cone was traded back by the placer's own repairs
(SLVT fell from 3,223 to 2,721 cells during global placement) and the stage
still missed by 6.5 ps. Swapped right after global placement, in the
grade's ``POST_GLOBAL_PLACE_TCL``, it stays: 2,395 of the cone's 2,552 cells
were swapped (the rest were SLVT already or held by ``dont_touch``), and the
stage passes with 57 ps.

.. list-table:: Worst setup slack by stage class at placement, SS (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Stage class
     - Budget
     - Before
     - After
   * - Trap loop (E3 to E4)
     - 587
     - +41.4
     - +40.5
   * - Magnitude (E0 to E2)
     - 587
     - +24.7
     - +27.8
   * - Index select (to E7)
     - 587
     - +137.0
     - +137.7
   * - Macro address (E7 to E8)
     - 511
     - +462.0
     - +462.1
   * - Macro read (E8 to E9)
     - 511
     - +171.9
     - +171.8
   * - Fraction times slope (E9 to E10)
     - 587
     - -75.1
     - +57.2
   * - Add, sample select and wire (E10 to E11)
     - 511
     - +51.2
     - +51.5
   * - Multiply, first stage (E11 to E12)
     - 587
     - +16.5
     - +17.5
   * - Multiply, second stage (E12 to E13)
     - 587
     - +114.9
     - +115.4
   * - Branch sum (E13 to E14)
     - 511
     - +31.8
     - +30.9
   * - Round and saturate (E14 to E15)
     - 587
     - +94.7
     - +95.8
   * - Input ports (to E0)
     - 403
     - +150.8
     - +149.2
   * - Output ports
     - 353
     - +237.5
     - +237.5
   * - Scan shift (scan inputs)
     - --
     - +414.0
     - +413.8
   * - WNS / TNS
     - --
     - -75.1 / -330.6
     - +17.5 / 0
   * - SLVT share of cells
     - 28%
     - 7.3%
     - 13.4%
   * - Cells without taps and macros
     - --
     - 39,009
     - 39,009

The budget column is the stage's logic and wire budget from the
specification (Release 1.3), or the port budget for the ports. The slacks
count against the whole period less the uncertainty and setup, so a stage
inside its budget shows positive slack. With the lever the placed WNS is
+17.5 ps, well within the 42 ps (5% of the period) that the plan asks for
before the clock tree. No stage needed a new pipeline stage, a clock offset
beyond the macros' or an RTL change, and the trap loop needed none of the
restructuring that the plan held in reserve.

What was not tried: SLVT on other stages (none missed), regions of their own
for the grade, and the trap loop's parallel candidates.
