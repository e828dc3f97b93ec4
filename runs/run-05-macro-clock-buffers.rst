run-05: a buffer for each macro read clock
==========================================

Each macro read clock now hangs on its own BUFx6f placed beside the driver of
the tree net that it taps, so the tree net sees one small input and the long
wire to the macro is driven by the new buffer.

=====================================  ==========  ==========
Figure (SS unless stated)              run-04      run-05
=====================================  ==========  ==========
clk_dpd insertion, latest register     346.2 ps    291.9 ps
clk_dpd skew among registers           87.2 ps     33.6 ps
macro read clocks against the mean     -6 to -74   -14 to -47
setup slack                            +28.8 ps    +43.9 ps
hold slack at FF                       +9.0 ps     +4.1 ps
sign-off verdict                       PASS        PASS
=====================================  ==========  ==========

The own checks all passed but one, which stands open in signoff/pending: each
macro column keeps 27.9 um of height free against the plan's 30 um. The
core height follows from 52% utilization and the 4:1 outline, and routing and
DRC pass with it.

Global routing still left 866 tracks of overflow before detailed routing,
730 of them on M6, although detailed routing ended with no violation. That
was taken up in run-06.
