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
