run-02: four branches, placed
=============================

``BRANCHES`` = 4 on the floorplan sized from its own synthesized area at 52%.

============================  ===========================
Figure                        Value
============================  ===========================
cells after synthesis         33,944 (4,619 flops, 76 clock gates, 8 macros)
cells after placement         36,697 without taps (+8.1%), 2,540 taps
outline                       die 232.2 x 58.05 um, core 230.04 x 55.89 um
utilization                   51.8% at the floorplan, 56.6% after placement
setup WNS / TNS at SS         -13.6 ps / -22.3 ps (placement parasitics)
============================  ===========================

The failing paths were all in one stage, the partial products of the
complex multiply::

    -13.6 ps  2 ends  u_complex_multiply.sample_q_e11 -> u_complex_multiply.imaginary_sum_e12
     -5.8 ps  2 ends  u_complex_multiply.sample_q_e11 -> u_complex_multiply.imaginary_carry_e12

That is within the 50 ps allowed at placement, and repair after the clock
tree closed it (+28.0 ps at the tree), so the RTL stage was left as it is.
The placer put lane 0's multipliers at 29 to 69% of the width and lane 1's at
77 to 94%, east and west of each other rather than north and south; no
placement regions were added because timing closed without them.
