run-11: release 1.2.1, the TRAP read-back as a metal-only revision
==================================================================

Release 1.2.1 adds TRAP[11:8], the committed decay shift (Raffia-DPD
interface, section Register map). The RTL, model and bench changes are
patches in ``eco/`` named ``trap_readback_*``, which make applies after release
1.1's to a copy of the sources in ``build/trap_readback/src``. The change was
made on release 1.2's routed database (run-10) from its spare cells, by
``make trap-readback-eco``.

Difference and mapping
----------------------

The difference compares release 1.2's routed netlist with the patched
synthesis. Its spares and scan outputs are left out, and the cone stops at
every net proved equal or complementary to a net of the routed block::

    difference: changed_endpoints 4
    difference: undecided_endpoints 0
    difference: cone_cells 10
    difference: cone_cells_without_stop 37
    difference: stopped_nets 6
    difference: changed reg:u_apb_regs.prdata[8]/D   (and [9], [10], [11])
    spare_map: cone of 10 cells (37 without the stop) mapped to 14 spare gates by 'strash; dch; map -a', 4 groups' worth
    spare_map: PASS, the mapped cone is proved equal to the difference's cone

Without the stop the cone rebuilt the address decode and the read qualifier,
which synthesis had restructured. The six stopped nets are read where they
stand in the layout, and the cone keeps only the encoder and the merge into
read data [11:8], fed by seven bits of the one-hot committed word (bit 2, for
*k* = 8, is not needed, since the word is one-hot). The first mapping used
every spare kind and gave 14 gates: 6 NAND2, 3 NOR2, 4 OAI22 and an inverter.
A group holds one OAI22, so it spanned four groups. The second, after the
model check below, keeps to NAND2, NOR2 and inverters::

    spare_map: cone of 10 cells (37 without the stop) mapped to 21 spare gates by 'strash; dch; amap', 3 groups' worth
    spare_map: inv 4
    spare_map: nand2 9
    spare_map: nor2 8
    spare_map: PASS, the mapped cone is proved equal to the difference's cone

ABC's mapping is heuristic, so neither count need be the fewest.

Bench
-----

The bench patch checks the field in three runs. ``apb`` reads 0x0A0A after
each ``presetn``, writes TRAP with data in [11:8] (0x0F07, 0xFFFF_F7F6, 0x0B0D,
0x0D08) and sees only [3:0] change, sees the old committed *k* in [11:8] until
COMMIT and the new one in both fields after it, and reads TRAP twice while the
commit is pending. ``both_resets`` sets both fields away from 10 before each
reset and reads 0x0A0A after ``presetn`` alone and after both, and both fields
unchanged after ``rst_dpd_n`` alone. ``trap`` finds the *k* that the trap state
uses from the outputs of each decay from full scale and compares it with
[11:8], for every *k* from 6 to 13. The bench still has 12 runs. On release
1.1's RTL the new checks fail in ``apb``, ``both_resets``, ``trap`` and
``random`` (for example ``read at 00c: prdata 0000000a pslverr 0, expected
prdata 00000a0a``), and release 1.1's own bench on release 1.2.1's RTL fails
only at its TRAP reads, in ``apb``, ``both_resets`` and ``random``. Release
1.1's bench on the routed netlists is in the section of that name below. The
bench cannot tell a
read-back from the ``clk_dpd`` copy of the committed word from one of the
``pclk`` word, since the copy loads within about 4 ns; ``crossings`` would
have to catch that.

First layout: 14 gates
----------------------

The metal-only round binds each gate to the nearest unused spare of its kind,
takes its inputs off the ties and wires it in::

    trap_readback_eco: 14 spares used in 4 groups (g18, g19, g20, g31)
    trap_readback_eco: 0 routing violations, 0 antenna violations, 0 wiring faults, 0 unrouted nets
    trap_readback_eco: 0 cells added, 0 removed, 0 resized, 0 moved, 36 nets rerouted, fill unchanged
    changed_layers: windows (0,3) (0,4) (1,3) (1,4) (1,5) (2,3)

Its whole sign-off with ``--record`` passed (SIGNOFF PASS, 30 checks, frozen 10
of 10, ``equiv`` in 3,297 s, setup +30.7 ps, hold +12.7 ps at FF), and the DRC
draws of seeds 10 and 6 judged the six changed windows. The project's model
check then failed on eleven APB inputs (``apb_paddr[9:2]``, ``apb_psel``,
``apb_pwrite``, ``apb_penable``), whose setup slack was 2.8 to 5.6 ps lower in
the Liberty models than in the flat block::

    timing_models: FAIL, 42 faults at a tolerance of 2 ps; ... func_ss 5.58 ps, func_ff 3.14 ps, shift_ss 5.62 ps, shift_ff 3.13 ps

In OpenSTA the worst path of each port now ended at ``u_apb_regs.prdata[11]``
through the spare OAI22x1 of group g18::

    _41657_/Y (INVx1_ASAP7_75t_R)            27.9  4546.9 ^
    spare_g19_inv_0/Y (INVx1_ASAP7_75t_R)    32.5  4579.9 v
    spare_g18_oai22_0/Y (OAI22x1_ASAP7_75t_R) 42.5  4623.1 ^   (slew 72.3 ps)
    u_apb_regs.prdata[11]$_SDFF_PP0_/D                4623.9   slack 5459.8 ps

The router's timer, which writes the models, gives the same flat path 5455.0
ps, within 0.8 ps of the model, against OpenSTA's 5459.8 ps. The two timers
take different state-dependent arcs of the OAI22x1: its B2-to-Y rise takes
47.5 ps in the router's timer and 42.5 ps in OpenSTA, with the same slew and
load, as for release 1.0's AO332x1 rows. The fix was to map the cone without
the complex gates.

Second layout: NAND2, NOR2 and inverters
----------------------------------------

A trial round with the 21-gate mapping, in a flow variant of its own, timed
the worst path from each of the eleven ports in both timers on the flat block
(func, SS)::

    port           first layout      second layout
                   OpenSTA - router  OpenSTA - router
    apb_paddr[2]   +4.81 ps          +0.22 ps
    apb_paddr[4]   +4.80 ps          -0.54 ps
    apb_psel       +4.85 ps          -0.06 ps
    apb_pwrite     +4.81 ps          -0.11 ps
    (the other seven ports within 0.6 ps, against 4.7 to 4.8 ps)

The mapping now keeps to NAND2, NOR2 and inverters
(``tools/trap_readback_eco.mk``), and the round on it gave::

    trap_readback_eco: 21 spares used in 3 groups (g19, g20, g31)
    trap_readback_eco: 43 nets with changed pins
    trap_readback_eco: 0 routing violations, 0 antenna violations, 0 wiring faults, 0 unrouted nets
    trap_readback_eco: 0 cells added, 0 removed, 0 resized, 0 moved, 43 nets rerouted, fill unchanged
    trap_readback_eco: u_apb_regs.prdata[11]$_SDFF_PP0_/D setup at SS slack 9364.5 ps
    trap_readback_eco: u_apb_regs.prdata[8]$_SDFF_PP0_/D hold at FF slack 48.7 ps
    changed_layers: 43 nets differ, supply nets unchanged, cells and fill unchanged
    changed_layers: layers M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    changed_layers: windows (1,3) (1,4) (1,5) (2,3)

The spares used, by group (from the round's summary, which lists each gate's
spare):

=======  =====  =====  ===
Group    NAND2  NOR2   INV
=======  =====  =====  ===
g19      4      4      2
g20      4      1      0
g31      1      3      2
=======  =====  =====  ===

Group g19 gave all its NAND2, NOR2 and inverters, so the fix spilled into g20
and g31. The 43 nets are the new gate outputs, the boundary nets that gained loads, the
tie nets of the groups used and the endpoints' old nets. The old read-data
logic of bits [11:8] stays in place with nothing reading it. No cell, filler
or supply shape changed, so the revision needs new masks for M1 to M7 and V1
to V6, 13 of the signal layers' masks. M1 changes because the spares' pins are
on M1, and the higher layers because the four endpoints' old nets, which the
round rewires in full, ran on them. A round that kept the new wires below M5
and trimmed the old nets in place could save masks, but was not tried.

The APB read paths have over 9 ns of setup slack, so no spare buffer and no
repair was needed. The timing round of the earlier releases was not run,
because its repair could add or resize cells.

The goal on ``nets_rerouted`` is 88: the 21 gate outputs, the 13 boundary nets
that gain loads, the tie nets of three groups (at most 6) and the 4
endpoints' old nets, 44 nets whose pins change, and one neighbour for each.

Sign-off
--------

The whole sign-off of ``signoff/raffia_dpd_trap_readback.toml`` on the final
layout, with ``--record`` (its figures replace the first layout's in
``runs/signoff.csv``)::

    PASS  bench        17 of 17 items passed
    PASS  frozen       10 of 10 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 3319 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 202 s
    figures: ... cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=43 setup_slack_ns=0.030725 hold_slack_ns=0.012655 ...
    SIGNOFF PASS raffia_dpd_trap_readback: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` kept the base layers (every cell and filler in its place), ports,
pins, pin order, outline, placement and clock tree of release 1.2, and the
wires and vias of M8, V8 and M9, with no exception. The goals hold 0 cells
added, removed, moved and resized, and 43 nets rerouted against 88. ``equiv``
compares the layout with the patched synthesis. It took 3,319 s, most of it on
the interpolators' multipliers, which the patched synthesis rebuilds in
another structure, as for release 1.1. The faults are release 1.2.1's three
(the field read from the shadow, two encoder bits swapped, a read-back copy
that ``presetn`` does not clear), caught by ``+test=apb``, ``+test=trap`` and
``+test=both_resets``. On the same layout ``signoff run --release`` gave::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS raffia_dpd_trap_readback: 31 passed; not applicable: antenna, rebuilt, levels

Hold at FF reads +12.7 ps against release 1.2's +10.8 ps. Release 1.2's worst
hold path, in ``shift`` at FF, ran from ``committed_decay_select[0]`` to its
copy ``cfg_decay_select[0]``, and the read-back's encoder now loads that flop's
output, which slows it. The worst hold path of release 1.2.1 is a path inside
a complex multiplier, between two of its registers.

============================  ============  ==============
Figure                        release 1.2   release 1.2.1
============================  ============  ==============
setup WNS at SS, sign-off     +30.7 ps      +30.7 ps
TNS at SS                     0             0
hold at FF, sign-off          +10.8 ps      +12.7 ps
trap loop at SS               +12.8 ps      +12.8 ps
standard-cell area            5,552.4 um2   5,552.4 um2
cells added / removed         --            0 / 0
cells moved / resized         --            0 / 0
nets rerouted                 --            43
spares used                   0             21 in 3 groups
overflow, fresh route         0             0
DRC markers judged            0             0
============================  ============  ==============

DRC windows
-----------

The revision changes wires in four windows (``make trap-readback-layers``).
The base layers are release 1.2's, whose spare windows were judged in run-10.
The whole sign-off's draw and two more, chosen from the seeds' draws read for
run-10 (``--only drc --seed 10`` and ``--seed 6``), judge all four, each run
passing with no marker in a judged rule (29,956 and 30,806 markers in the
stock blocks' rules, not judged)::

    changed_layers: windows (1,3) (1,4) (1,5) (2,3)
    build/signoff/raffia_dpd_trap_readback/drc: 36 windows, 36 not seen before, 36 of 144 seen so far
    build/signoff/trap_readback2_drc_10/drc: 36 windows, 27 not seen before, 63 of 144 seen so far
    build/signoff/trap_readback2_drc_6/drc: 36 windows, 16 not seen before, 79 of 144 seen so far
    drc_windows: 4 of 4 needed windows checked; not checked: none

The other windows hold release 1.2's shapes unchanged, which ``frozen``
(``base_layers`` and the M8, V8 and M9 layers) confirms for cells, fill and
supplies, and ``changed_layers.py`` for the signal wires. The first layout's
six changed windows were judged the same way.

Own checks
----------

The own checks on the final layout (``make trap-readback-checks``)::

    floorplan_targets  floorplan_targets: PASS; utilization 58.3%, longest chain 314
    clock_tree         clock_tree: PASS in 4 mode and corner sessions; worst insertion 280.3 ps, worst skew 24.5 ps
    hold_buffers       hold_buffers: PASS; hold buffers are 0.92% of standard-cell area (below 8%)
    vt_share           vt_share: PASS; SLVT is 4.30% of 38648 cells (at most 28%)
    trap_loop          trap_loop func SS: PASS slack 12.8 ps in one cycle of 1000.0 ps
    scan_shift         scan_shift: PASS, 16 chains of 157 to 314 flops shift and read back over 410 cycles
    four_state_netlist four_state: PASS, no control output unknown over 260 clk_dpd and 26 pclk cycles after reset (netlist)
    output_flops       output_flops: PASS; 65 of 65 output bits come straight from a flop
    timing_models      timing_models: OPEN (1 checks on ports listed in pending); largest difference outside listed ports func_ss 1.75 ps, func_ff 1.63 ps, shift_ss 1.86 ps, shift_ff 1.67 ps

The eleven ports of the first layout now match within 2 ps. The check first
failed on the ten rows of them still listed in ``signoff/pending`` but met,
which were then taken out. The one row left is ``apb_penable`` in the shift
model at SS, 3.32 ps on the unsafe side, the same port and cause as in
releases 1.0 to 1.2, listed as ``trap_readback_timing_models_apb_penable``.
After run-12 corrected the models' APB input arcs, the check passes with no
row listed (``timing_models: PASS``, largest difference func_ss 1.70 ps,
func_ff 1.63 ps, shift_ss 1.86 ps, shift_ff 1.67 ps), and the row was taken out.

Release 1.1's bench on the routed netlists
------------------------------------------

``make trap-readback-bench-netlist`` (``checks/bench_netlist.sh``) runs release
1.1's bench, unchanged but for its error limit on release 1.2.1's netlist, in
zero-delay simulation of each routed netlist with the kit's cell models, 12
runs each. On release 1.1's netlist every run must pass; on release 1.2.1's a
run may also end with errors that are all TRAP reads differing from the
expected word in [11:8] alone, with [11:8] a *k* from 6 to 13, reported as TRAP
ONLY. The run of 2026-12-24 on the working build::

    bench_netlist: 12 passed, 0 failed, 0 could not run (trap_decay)
    bench_netlist: TRAP ONLY apb (trap_readback, 5 s): every one of 58 errors is a TRAP read that differs in [11:8] alone
    bench_netlist: TRAP ONLY both_resets (trap_readback, 5 s): every one of 6 errors is a TRAP read that differs in [11:8] alone

and ``random:7`` TRAP ONLY with 7 errors; the other nine runs pass on release
1.2.1's netlist. ``make bench-netlist-selftest`` shows the check failing on a
netlist with two ``dac_i0`` drivers swapped and calling a netlist with two
read-data bits swapped something other than TRAP ONLY. The check is weaker
than release 1.2.1's own bench in three ways: it is zero-delay, it accepts any
*k* from 6 to 13 in [11:8] rather than the committed one, and its bench is a
copy with the error limit raised. Both targets run in ``make signoff`` among
release 1.2.1's own checks since commit 5924bfc.
