trial-trap-decay-loop: the release 1.1 trap loop, budgeted and placed
======================================================================

Release 1.1 puts a one-hot decay shift select into the one-cycle trap loop
(specification, section Trap state). We budgeted the loop from the kit's SS
tables for two structures of the select, and then took the patched RTL
(``eco/trap_decay_rtl.patch``, sha256 6bbaff08, which uses structure A) through
placement and global routing in a separate clone of commit 7b286f9. The trial
is not a deliverable. Its layout is thrown away, and release 1.1 is made as an
ECO on release 1.0's routed database.

Budget
------

Structure A feeds the select from a copy of T's upper bits
(``trap_state_copy[25:6]``) and subtracts the step in one 26-bit subtractor.
Structure B computes the eight decayed values T - (T >> k) side by side and
merges them into the final jump-or-decay select. Each figure is a lookup in the
SS Liberty tables with 20 ps of clock slew and 0.173 fF/um of wire. The pin
loads are 0.47 fF (AOI22xp5), 1.38 fF (NAND4xp75) and 1.84 fF (FAx1). We took
5.2 fF for a copy flop (eight select inputs and 8 um of wire) and 8.4 to
12.9 fF for a one-hot select flop with 13 to 20 loads. Added delay is derated
by 5% and taken off release 1.0's placed loop slack of +72.2 ps. The subtractor
row assumes the ripple that synthesis built for release 1.0, whose worst path
averages 33 ps a bit over bits 1 to 15. Four more full bits cost about 133 ps
there, and a borrow chain of 6 bits in place of 10 saves two AND levels (about
73 ps).

===============================================================  ============  ============
Added delay (ps)                                                 RVT           SLVT
===============================================================  ============  ============
A: copy flop launch, 5.2 fF against T's 5.3 fF                   -0.7          -0.5
A: select, AOI22xp5 then NAND4xp75, 76 ps slew in                +104.7        +62.2
A: subtractor, bits 16 to 19 full, 6-bit borrow chain            +60           +60
A: copy flop D pin on the final gate                             +0.7          +0.7
**A: loop slack at placement**                                   **-100.7**    **-56.3**
B: T into eight candidates (17 loads, 30 fF), SDFHx1 and BUFx4f  +69.1         -3.4
B: candidate subtractor at k = 6, as in A                        +60           +60
B: merge, AOI22xp5 and NAND4xp75, AO22x1 in place of AO332x1     +58.1         +35.1
**B: loop slack at placement**                                   **-124.4**    **-24.1**
===============================================================  ============  ============

Without the copy, T's own flops would carry the select's eight inputs
(10.1 fF), which costs 31.7 ps in RVT and 21.5 ps in SLVT on every T bit from 13
up. A select flop of SDFHx1 RVT at 12.9 fF launches in 164.6 ps with 194 ps of
slew, so its step arrives 84.8 ps after the copy flop's. An SDFHx2 SLVT
(84.0 ps) brings it 23.6 ps ahead. Structure A needs about 125 cells in the loop
(20 copy and 8 select flops, 86 select gates over 132 legs, and about 10 more in
the subtractor). Structure B needs about 460 (8 select flops, eight subtractors
with 132 full bits, 130 merge gates and about 26 buffers on T).

With release 1.0's ripple neither structure holds, and B misses by less only
because it takes the select out of the front of the subtractor, at nearly four
times the cells. The subtractor matters more than the select. From the same
tables a 26-bit prefix subtractor takes about 200 ps in SLVT (322 ps in RVT),
against 652 ps before derate for release 1.0's chain from T's output to the end
of its borrow chain. We kept structure A for the patch and let the trial show
what synthesis makes of the subtractor.

Trial
-----

The clone ran ``make place PNR_THREADS=4 SYNTH_THREADS=4`` and then ``make grt``.
Release 1.0's placed and globally routed databases came from its clean-clone
build. Each database was timed with one script through the flow's run target
at SS. At placement the script used placement parasitics and ideal clocks, and
at global routing it used global-route parasitics and propagated clocks.

====================================================  ============  ============
Figure (SS)                                           release 1.0   trial
====================================================  ============  ============
cells after synthesis                                 33,944        34,327
registers                                             4,619         4,655
cells after placement, without macros, taps and fill  36,672        36,993
cells in the loop cone                                119           236
SLVT cells in the loop cone                           17            40
trap loop slack at placement                          +72.2 ps      +130.8 ps
slack from the select flops into T, placement         --            +124.0 ps
block setup WNS at placement                          +5.6 ps       -11.6 ps
trap loop slack at global routing                     +66.1 ps      +120.6 ps
block setup WNS at global routing                     +22.2 ps      +15.2 ps
global-route overflow, first routes / final           2,265 / 0     2,654 / 0
====================================================  ============  ============

The worst loop paths at placement follow, with arrivals in ps. In the trial the
worst paths into ``trap_state`` and into ``trap_state_copy`` are one path,
because bit 22 of both has one D driver::

    release 1.0  trap_state[11] -> trap_state[25]  +72.2 ps
      SDFHx1_R 112.8, FAx1 x9, INVx1 x3, AOI21x1 x2, AO32x1 x2, MAJx2, NAND2x1, OA21x2
      (arrival 612.6), AND3x1, AND4x1, AND3x1, AND2x2, INVx1 (797.4), AO332x1, AND2x2 (867.1)
    trial        trap_state_copy[11] -> trap_state[22] and trap_state_copy[22]  +130.8 ps
      SDFHx1_R 120.7, OA332x1_L, OA331x1_L, NAND2x1_L (242.7), FAx1 x5, MAJx2, INVx1, OAI21x1,
      AO21x1 x2, AO32x1, AO331x1, OA331x1, AO32x1, AND2x2, OR3x1, NOR2x1, XOR2x2 (775.8),
      AO32x1 (806.5)
    trial        cfg_decay_select[2] -> trap_state[22]  +124.0 ps
      SDFHx1_L 129.6 at 19 loads and 175 ps slew, OA22x2_R, AND3x1, NOR2x1, then as above

At global routing the same endpoints have +66.1 ps (release 1.0) and +120.6 ps
(trial), with +116.3 ps from ``cfg_decay_select[2]``.

The trial gained 58.6 ps in place of the budget's loss. The select costs
122.0 ps (OA332x1, OA331x1 and NAND2x1, all LVT), and the copy flop, at 12
loads and 6.6 fF, launches 7.9 ps later than T did. Synthesis rebuilt the
subtractor, though. Its worst path now runs through five full adders into a
lookahead of AO21, AO32, AO331 and OA331 cells, mostly SLVT, and takes 533.1 ps
from the step to the last XOR. Release 1.0 took 684.6 ps from T's output to the
end of its borrow chain. The final select also became a single AO32x1
(30.6 ps, against 69.7 ps for AO332x1 and AND2x2).

Copy bits 10 to 25 drive 11 to 15 loads (7.6 to 11.7 fF), and the select flops
that drive their loads directly have 14 to 19 (11.0 to 15.9 fF). The placer's
repair put a BUFx2 after copy bits 12 and 14 and after select bits 0, 1 and 4,
and left the rest unbuffered. Synthesis kept every select flop at SDFHx1 LVT.
Their paths stay 6.8 ps behind the copy path, so they need no sizing. T's own
flops see 0.7 to 5.8 fF, against 0.7 to 7.9 fF in release 1.0. The block's
worst path at placement
(``u_datapath.g_branch[0].g_lane[1].u_interpolate.step_i_e10[14]``, -11.6 ps)
lies outside the loop and within the 50 ps allowed at placement. At global
routing the block is at +15.2 ps.

Decision
--------

Structure A holds, with +130.8 ps at placement and +120.6 ps at global routing.
Structure B was not written, since A leaves this much margin. The margin comes
from the rebuilt subtractor, not from the select. The ECO must therefore carry
over the patched synthesis's subtractor with the select (the loop cone grew
from 119 to 236 cells), and the cell goals must count it. An ECO that only adds
the select and bits 16 to 19 to release 1.0's ripple is the budget's case, and
that misses by about 57 ps.

The trial was not routed in detail or extracted. Hold and the fast corner were
not looked at beyond the flow's own repair. The bench, equivalence and sign-off
were not run on it. The budget's wire lengths are assumed, and
the trial did not measure them.
