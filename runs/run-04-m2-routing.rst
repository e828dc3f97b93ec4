run-04: routing from M2, first SIGNOFF PASS, clock skew missed
==============================================================

With signals on M2 to M7 and the listings of run-03, the whole sign-off gave
SIGNOFF PASS (28 checks passed, 6 not applicable): setup +28.8 ps at SS, hold
+9.0 ps at FF, DRC clean on the sampled windows, power 51.3 mW, static drop
1.01%.

The project's own clock check then failed on the skew target::

    clock_tree: FAIL in 2 of 4 mode and corner sessions; worst insertion 347.6 ps, worst skew 87.2 ps

Sign-off judges port skew, not the skew among all registers, so only the own
check saw it. The registers spread from 259 to 346 ps at SS. The late ones sat
on three leaf nets under one level-6 buffer whose input arrived 74 ps after
that of the early leaves. Following that path back, two tree nets drove 58 and
73 fF, because the flow had hung each macro's read clock straight on a
register leaf net, and the long wire to the macro slowed every register on
that net. At the tree, with placement parasitics, the same tree had spread
only 47 ps.

Fix (run-05): each macro read clock gets its own buffer beside the driver of
the tree net it taps.
