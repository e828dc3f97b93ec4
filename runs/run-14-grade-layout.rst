run-14: the 1.2 GHz grade's layout
==================================

The grade's layout (``make grade-layout``) runs release 1.0's flow on the
grade's synthesis of run-13, with SLVT on the fraction-times-slope stage after
global placement, then release 1.2's spare-cell stage and release 1.0's timing
round. Four things decided its settings: the floorplan check on the first
layout, the spare stage's rule for the trap loop, three densities tried to the
end, and the drop-in check of the grade's abstract.

First layout, density 0.65
--------------------------

With release 1.0's placement density the first layout closed timing at once::

    Stage 6_final, parasitics from the extracted
      slow setup WNS     21.6 ps at ...u_complex_multiply.real_sum_e12[15]$_DFF_P_/D
      fast hold  WNS     12.2 ps at ...u_interpolate.step_i_e10[13]$_DFF_P_/SI
      vt SL       9158 cells (22.8%),   1157.2 um2 (20.4% of the area)

and the trap loop had +117.0 ps in one cycle of 833 ps (own check). Two of the
project's own rules failed on it. The spare stage stopped, because the ties of
a west-band group rerouted one net of the trap loop (``_03590_``, a loop
output that runs to x = 4.2 um, outside the loop's box); a ring of 6 um in
place of 3 um round the loop did not avoid it. With the spares in, the
floorplan check failed on the datapath band::

    band 43-95%    62.1% of the area free of macros (at most 60%), 62.1% with macros   FAIL

The grade's repairs at 0.833 ns leave about 2% more cell area than the 1 GHz
grade's, and the band was already at 59.8% at 1 GHz.

Density trials
--------------

A lower target density lets the placer move the excess into the output band
and the macro columns. Each trial ran in a flow folder of its own with the
grade's settings but ``PLACE_DENSITY``. The growth from placement to the end
depends on the repairs, so the trials were read on the final layouts with the
spares in, where the stage could run.

.. list-table:: Density trials (flow's figures; setup at SS, hold at FF)
   :header-rows: 1
   :widths: 12 16 16 16 14 12 14

   * - Density
     - Core
     - Datapath band
     - Output band
     - Setup
     - Hold
     - Loop nets rerouted
   * - 0.65
     - 59.9%
     - 62.1% (fail)
     - 36.4%
     - +21.6 ps
     - +13.2 ps
     - 1 (stage fails)
   * - 0.60
     - 59.3% (no spares)
     - 59.4% (no spares)
     - 54.3% (no spares)
     - +16.4 ps
     - +10.8 ps
     - not run
   * - 0.59
     - 59.9%
     - 59.6%
     - 58.4%
     - +16.1 ps
     - +13.1 ps
     - 0
   * - 0.58
     - 60.1% (fail)
     - 59.7%
     - 60.0%
     - +19.7 ps
     - +13.3 ps
     - 0
   * - 0.57
     - 59.4% (no spares)
     - 59.0% (no spares)
     - 59.5% (no spares)
     - not read
     - not read
     - not run

At 0.58 the core itself went over 60%, since a lower density spreads the
repairs too. 0.59 is the one setting that passes, and the trap loop then lies
in the west band away from the groups, so no loop net is rerouted and the
spare stage keeps release 1.2's rule unchanged.

Drop-in check
-------------

The first layout at 0.59 failed the drop-in check of its abstract against
release 1.2.1's::

    pin places     250 signal pins with 250 shapes on M4, rounded to 1/1000 um   FAIL
                   pin apb_paddr[0] moved: M4 (0 31.968 0.084 31.992) -> M4 (0 36.192 0.084 36.216)
    drop_in: FAIL (pin places); 85 faults, ...

``flow/pins.tcl`` gives each interface a stretch of its edge and its order, and
the IO placer chooses the places inside the stretch from the placed cells, so
a new placement moves them. The grade now places every pin exactly where
release 1.2.1's abstract has it, from a list that ``flow/pin_places.py``
writes from that abstract (``flow/pin_places.csv``, read by
``flow/pins_fixed.tcl``). The check then passes::

    pin places     250 signal pins with 250 shapes on M4, rounded to 1/1000 um, alike
    supply pins    VDD 21, VSS 21 shapes on M9, every layer alike
    drop_in: PASS; ... matches ... in outline, 252 pins and their places, so it drops into the same slot

Final layout
------------

::

    Pins: 250 placed as listed in flow/pin_places.csv
    spare_cells: 731 cells added, 0 removed, 0 resized, 0 moved, 133 nets rerouted, 0 of 423 trap loop nets rerouted
    eco: end   slow setup WNS    18.0 ps, TNS     0.0 ps, 0 ends missing
    eco: end   fast hold  WNS    13.1 ps, TNS     0.0 ps, 0 ends missing
    floorplan_targets: PASS; utilization 59.7%, longest chain 301

The spare stage placed 43 groups (731 cells) on the same grid as release 1.2,
one more than there because the grade's trap loop lies elsewhere. The timing
round found nothing to mend.

The lower density puts more cells into the macro band, so the columns' routing
demand was read again on the global route (``make grade-crossings
grade-columns``):

.. list-table:: Macro columns, grade against run-07
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - run-07
     - Grade
   * - Nets across a column, mean / most
     - 428 / 466
     - 448.5 / 521
   * - M4 tracks used beside a macro, most
     - 56.7%
     - 50.6% (272 of 538)
   * - M6 tracks used, most
     - 40%
     - 42.4%

The busiest column has more nets but uses fewer M4 tracks than run-07's, and
M6 is two points fuller, so the 22 um of free height still holds.

Sign-off
--------

The whole sign-off of ``signoff/raffia_dpd_1200mhz.toml`` on the final layout,
with ``--record``, passed every check of the layout, timing, equivalence,
power, drop and DRC::

    PASS  equiv        6 of 6 items passed, 141 s
    PASS  slack        36 of 36 items passed, 797 s
    PASS  clocks       13 of 13 items passed, 1510 s
    PASS  drc          3 of 3 items passed, 1645 s
    PASS  power        5 of 5 items passed, 2067 s
    PASS  ir           2 of 2 items passed, 2280 s
    OPEN  bench        15 of 17 items passed, 1008 s
    FAIL  faults       0 of 3 items passed, 328 s
    SIGNOFF FAIL raffia_dpd_1200mhz (not signed off): 24 passed; failed: faults; open: bench, coverage, mutants, gatesim

The three planted faults of release 1.2.1 were each caught, but ``faults``
looked for them in runs named ``run/test=apb`` and so on, while the grade's
runs carry their period (``run/test=apb,period_ns=0.833``). The configuration
now names them so, and a run of that check alone gave::

    PASS  faults       3 of 3 items passed, 336 s

The bench's ``commit`` and ``handshake_reset`` runs fail on the RTL and on both
netlists::

    FIGURE commit_early_landings 12
    FIGURE commit_late_landings 0
    ERROR ... (48799.01 ns): the commits did not land at both e3 and e4

The bench puts a ``pclk`` rising edge on a ``clk_dpd`` edge to make the late
landing, and finds that edge on a grid of ``period_ns``. Its clock toggles
every ``period_ns / 2``, which its 1 ps precision makes 417 ps, so at
``+period_ns=0.833`` the clock runs at 834 ps (58,512 cycles in 48,799.01 ns)
and no ``pclk`` edge meets a ``clk_dpd`` edge. The bench is locked for this
release, so the runs stay as they are. Coverage and mutants need every run to
pass without a fault, so the command takes neither. The items are in
``signoff/pending``, with their figures.

.. list-table:: Release 1.2.1 at 1 GHz against the grade at 1.2 GHz
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2.1 (run-11)
     - Release 1.3 (run-14)
   * - Setup at SS, ``func`` / ``shift``
     - +30.7 / +896.7 ps
     - +26.9 / +731.0 ps
   * - Hold at SS / FF
     - +32.6 / +12.7 ps
     - +29.0 / +11.8 ps
   * - Trap loop in one cycle (own check)
     - +12.8 ps
     - +69.3 ps
   * - ``clk_dpd`` insertion / skew (own check, SS)
     - 280.3 / 24.5 ps (worst clock)
     - 280.3 / 24.4 ps
   * - Macro ``rclk`` offsets
     - -15 to -69 ps
     - -15 to -60 ps
   * - Hold buffers, share of cell area
     - 0.92%
     - 0.80%
   * - SLVT share of cells
     - 4.30% of 38,648
     - 13.73% of 40,978
   * - Standard-cell area
     - 5,552.4 um²
     - 5,727.9 um²
   * - Power at TT on the workload, without macros, leakage
     - 51.2, 10.5, 1.07 mW
     - 60.2, 12.0, 1.11 mW
   * - Static drop, worst rail
     - 1.31% (2.0 mW a macro)
     - 1.55% (2.4 mW a macro)
   * - Overflow (fresh route) / DRC faults
     - 0 / 0
     - 0 / 0
   * - Wire length
     - 240,981 um
     - 254,401 um

Every own check passes on the grade's layout (``make grade-checks``,
``make grade-overflow`` and the drop-in check): floorplan targets, offset list
within 1 ps, clock tree, hold buffers, SLVT share, the trap loop, scan shift
through all 16 chains (157 to 301 flops), four-state simulation of the RTL and
the netlist, output flops, shift timing and the model check (every model
within 1.44 ps of the flat block). The model check first failed with 328 faults
of 167 ps, because it compared the grade's standalone constraints with the
1 GHz grade's sign-off constraints; it now reads the layout's own. The power
and the drop rest on the macros' assumed power and are estimates. The command's
release option was not run, since the open bench items fail it.

DRC ran on the sign-off's own draw and six further seeds (``--only drc
--seed N``), each clean, and ``runs/drc_windows.py`` tallies the windows::

    build/signoff/raffia_dpd_1200mhz/drc: 36 windows, 36 not seen before, 36 of 144 seen so far
    build/signoff/grade_drc_1/drc: 36 windows, 23 not seen before, 59 of 144 seen so far
    build/signoff/grade_drc_5/drc: 36 windows, 22 not seen before, 81 of 144 seen so far
    build/signoff/grade_drc_8/drc: 36 windows, 11 not seen before, 92 of 144 seen so far
    build/signoff/grade_drc_12/drc: 36 windows, 10 not seen before, 102 of 144 seen so far
    build/signoff/grade_drc_14/drc: 36 windows, 8 not seen before, 110 of 144 seen so far
    build/signoff/grade_drc_20/drc: 36 windows, 6 not seen before, 116 of 144 seen so far

The 28 windows never drawn, (1,5), (2,0), (2,4), (3,1), (3,2), (3,4), (4,1),
(4,4), (5,0), (5,3), (5,4), (6,2), (6,3), (6,4), (6,5), (7,0), (8,0), (8,3),
(9,0), (9,1), (9,2), (10,0), (14,5), (16,3), (21,2), (22,1), (23,2) and (23,3),
were not checked.
