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
*k* = 8, is not needed, since the word is one-hot). The 14 gates are 6 NAND2,
3 NOR2, 4 OAI22 and an inverter. A group holds one OAI22, so the fix needs four
groups. A mapping on NAND2, NOR2 and inverters alone would take about 21 gates
in three groups. ABC's mapping is heuristic, so 14 may not be the fewest.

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
1.1's bench was not run on release 1.2.1's netlist. The bench cannot tell a
read-back from the ``clk_dpd`` copy of the committed word from one of the
``pclk`` word, since the copy loads within about 4 ns; ``crossings`` would
have to catch that.

Metal-only round
----------------

::

    trap_readback_eco: 14 spares used in 4 groups (g18, g19, g20, g31)
    trap_readback_eco: 36 nets with changed pins
    trap_readback_eco: 0 routing violations, 0 antenna violations, 0 wiring faults, 0 unrouted nets
    trap_readback_eco: 0 cells added, 0 removed, 0 resized, 0 moved, 36 nets rerouted, fill unchanged
    trap_readback_eco: u_apb_regs.prdata[8]$_SDFF_PP0_/D setup at SS slack 9372.6 ps
    trap_readback_eco: u_apb_regs.prdata[8]$_SDFF_PP0_/D hold at FF slack 47.6 ps
    changed_layers: 36 nets differ, supply nets unchanged, cells and fill unchanged
    changed_layers: layers M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    changed_layers: windows (0,3) (0,4) (1,3) (1,4) (1,5) (2,3)

Each gate went to the nearest unused spare of its kind, 2.2 to 12.3 um from
the place its connections ask for. The 36 nets are the new gate outputs, the
boundary nets that gained loads, the tie nets of the groups used and the
endpoints' old nets. The old read-data logic of bits [11:8] stays in
place with nothing reading it. No cell, filler or supply shape changed, so the
revision needs new masks for M1 to M7 and V1 to V6, 13 of the signal layers'
masks. M1 changes because the spares' pins are on M1, and the higher layers
because the four endpoints' old nets, which the round rewires in full, ran on
them. A round that kept the new wires below M5 and trimmed the old nets in
place could save masks, but was not tried.

The APB read paths have over 9 ns of setup slack, so no spare buffer and no
repair was needed. The timing round of the earlier releases was not run,
because its repair could add or resize cells.

The goal on ``nets_rerouted`` is 78: the 14 gate outputs, the 13 boundary nets
that gain loads, the tie nets of four groups (8) and the 4 endpoints' old nets,
39 nets whose pins change, and one neighbour for each.

Sign-off
--------

The whole sign-off of ``signoff/raffia_dpd_trap_readback.toml`` with
``--record``::

    PASS  bench        17 of 17 items passed
    PASS  frozen       10 of 10 items passed, 319 s
    PASS  slack        36 of 36 items passed, 493 s
    PASS  rtl          7 of 7 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1344 s
    PASS  equiv        6 of 6 items passed, 3297 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 240 s
    figures: ... cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=36 setup_slack_ns=0.030725 hold_slack_ns=0.012655 ...
    SIGNOFF PASS raffia_dpd_trap_readback: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` kept the base layers (every cell and filler in its place), ports,
pins, pin order, outline, placement and clock tree of release 1.2, and the
wires and vias of M8, V8 and M9, with no exception. The goals hold 0 cells
added, removed, moved and resized, and 36 nets rerouted against 78. ``equiv``
compares the layout with the patched synthesis. It took 3,297 s, most of it on
the interpolators' multipliers, which the patched synthesis rebuilds in
another structure, as for release 1.1. The faults are release 1.2.1's three
(the field read from the shadow, two encoder bits swapped, a read-back copy
that ``presetn`` does not clear), caught by ``+test=apb``, ``+test=trap`` and
``+test=both_resets``.

Hold at FF reads +12.7 ps against release 1.2's +10.8 ps. Release 1.2's worst
hold path, in ``shift`` at FF, ran from ``committed_decay_select[0]`` to its
copy ``cfg_decay_select[0]``, and the read-back's encoder now loads that flop's
output, which slows it. The worst hold path of release 1.2.1 is a path
inside a complex multiplier, between two of its registers.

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
nets rerouted                 --            36
spares used                   0             14 in 4 groups
overflow, fresh route         0             0
DRC markers judged            0             0
============================  ============  ==============

DRC windows
-----------

The revision changes wires in six windows (``make trap-readback-layers``). The
base layers are release 1.2's, whose spare windows were judged in run-10. The
whole sign-off's draw and two more, chosen from the seeds' draws read for
run-10 (``--only drc --seed 10`` and ``--seed 6``), judge all six, each run
passing with no marker in a judged rule::

    changed_layers: windows (0,3) (0,4) (1,3) (1,4) (1,5) (2,3)
    build/signoff/raffia_dpd_trap_readback/drc: 36 windows, 36 not seen before, 36 of 144 seen so far
    build/signoff/trap_readback_drc_10/drc: 36 windows, 27 not seen before, 63 of 144 seen so far
    build/signoff/trap_readback_drc_6/drc: 36 windows, 16 not seen before, 79 of 144 seen so far
    drc_windows: 6 of 6 needed windows checked; not checked: none

The other windows hold release 1.2's shapes unchanged, which ``frozen``
(``base_layers`` and the M8, V8 and M9 layers) confirms for cells, fill and
supplies.

Own checks
----------

The own checks on the layout (``make trap-readback-checks``)::

    floorplan_targets  floorplan_targets: PASS; utilization 58.3%, longest chain 314
    clock_tree         clock_tree: PASS in 4 mode and corner sessions; worst insertion 280.5 ps, worst skew 24.4 ps
    hold_buffers       hold_buffers: PASS; hold buffers are 0.92% of standard-cell area (below 8%)
    vt_share           vt_share: PASS; SLVT is 4.30% of 38648 cells (at most 28%)
    trap_loop          trap_loop func SS: PASS slack 12.8 ps in one cycle of 1000.0 ps
    scan_shift         scan_shift: PASS, 16 chains of 157 to 314 flops shift and read back over 410 cycles
    four_state_netlist four_state: PASS, no control output unknown over 260 clk_dpd and 26 pclk cycles after reset (netlist)
    output_flops       output_flops: PASS; 65 of 65 output bits come straight from a flop
    timing_models      timing_models: FAIL, 42 faults at a tolerance of 2 ps; ... func_ss 5.58 ps, func_ff 3.14 ps, shift_ss 5.62 ps, shift_ff 3.13 ps

The model check finds eleven APB inputs (``apb_paddr[9:2]``, ``apb_psel``,
``apb_pwrite``, ``apb_penable``) whose setup slack is 2.8 to 5.6 ps lower in
the Liberty models than in the flat block, on the safe side. In OpenSTA the
worst path of each now ends at ``u_apb_regs.prdata[11]`` through the spare
OAI22x1 of group g18, with a 72 ps slew at the flop's D pin::

    _41657_/Y (INVx1_ASAP7_75t_R)            27.9  4546.9 ^
    spare_g19_inv_0/Y (INVx1_ASAP7_75t_R)    32.5  4579.9 v
    spare_g18_oai22_0/Y (OAI22x1_ASAP7_75t_R) 42.5  4623.1 ^   (slew 72.3 ps)
    u_apb_regs.prdata[11]$_SDFF_PP0_/D                4623.9   slack 5459.8 ps

The router's timer, which writes the models, gives the same flat path 5455.0
ps, within 0.8 ps of the model, against OpenSTA's 5459.8 ps. The two timers
take different state-dependent arcs of the OAI22x1: its B2-to-Y rise takes
47.5 ps in the router's timer and 42.5 ps in OpenSTA, with the same slew and
load, as release 1.0's AO332x1 rows. The rows stand in ``signoff/pending``
under ``trap_readback_timing_models_*``. Release 1.0's unsafe ``apb_penable`` miss
in the shift model at SS does not recur, since that port's worst path now runs
through the read-back. A mapping on NAND2, NOR2 and inverters alone, which
would take about 21 gates in three groups, was not tried.
