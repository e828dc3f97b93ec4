run-09: release 1.1, the functional ECO of the trap decay
=========================================================

Release 1.1 makes the trap decay shift a register setting (specification,
section Trap state). The change was made as a functional ECO on release 1.0's
routed database, the timing ECO's layout of run-08, with release 1.0's RTL and
layout scripts untouched. ``make trap-decay-eco`` runs three steps. The
difference compares release 1.0's synthesized netlist with the patched one
endpoint by endpoint. The functional round copies the changed cones into the
routed block, and release 1.0's timing round then repairs both corners.

Difference
----------

Of 10,813 endpoints, 8,473 were equal by structure, 27 differed in random
simulation and 2,233 were settled by SAT, none left undecided::

    difference: changed_endpoints 32
    difference: new_registers 40
    difference: cone_cells 393
    difference: boundary_nets 144
    difference: start_cells_freed 175

The 32 changed endpoints are the 26 bits of ``trap_state``, ``prdata[3:0]``,
``pslverr`` and the enable of the LAG shadow's clock gate. The 40 new flops
are the shadow shift (4), the one-hot committed word (8), the one-hot copy (8)
and ``trap_state_copy[25:6]`` (20). The cone holds the whole next-state logic of
*T*, the subtractor included, because the trial showed that the loop's margin
comes from the rebuilt subtractor (``trial-trap-decay-loop``).

The goals of the sign-off configuration are derived from these figures. At
most 476 cells may be added (the 393 cone cells and 40 flops, with 10% for the
timing round), at most 193 removed (the 175 start cells that the changed
endpoints leave without a load, with 10% for the layout's own buffers on them),
none moved, and at most 1,234 nets rerouted (the 617 nets whose pins change,
from 393 cone outputs, 2 nets a new flop and 144 boundary nets, and as many
again for neighbours that the router wires anew).

Rounds
------

The first round placed every new cell at the centre of its connections in one
pass. Cells deep in the cone, whose connections were other new cells, ended
near the middle of the core, far from the trap state, and setup at SS stood at
-141 ps after the timing round. The round now places the cells from the
already placed neighbours outwards and repeats until the cone settles. In the
second round the new flops were SDFHx1. The one-hot copy flops drive up to 24
loads and took about 200 ps from clock to output, and the loop ended at -35 ps
after the timing round, because the platform keeps every scan flop from the
resizer. The third round makes each new flop with more than eight loads an
SDFHx4 (23 of the 40), which the design review asked for (E-1)::

    trap_decay_eco: 23 new flops of more than 8 loads sized to SDFHx4_ASAP7_75t_R
    trap_decay_eco: 179 old cells without a load removed
    trap_decay_eco: 0 routing violations, 0 antenna violations, 0 wiring faults, 0 unrouted nets
    trap_decay_eco: 433 cells added, 179 removed, 0 resized, 0 moved, 640 nets rerouted, 40 new flops
    eco: start slow setup WNS   -16.5 ps, TNS   -48.8 ps, 7 ends missing
    eco: 8 cells added, 0 removed, 4 resized, 0 moved, 21 nets rerouted
    eco: end   slow setup WNS     2.8 ps, TNS     0.0 ps, 0 ends missing
    eco: end   fast hold  WNS    13.2 ps, TNS     0.0 ps, 0 ends missing

These slacks are by the flow's constraints, which leave ``scan_en`` free.
Release 1.0's layout read +34.1 ps there against +46.2 ps at sign-off.

Sign-off
--------

The whole sign-off of release 1.1's configuration on the third round's layout,
with ``--record``::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       3 of 3 items passed
    ERROR equiv        5 of 6 items passed
            error registers: 59 of 4659 registers' next states are undecided: u_datapath.g_branch[0].g_lane[1].u_interpolate.step_i_e10[10], ...
    figures: ... cell_area_um2=5477 wire_length_um=2.4029e+05 power_mw=51.22 setup_slack_ns=0.030725 hold_slack_ns=0.010795 ...
    SIGNOFF FAIL raffia_dpd_trap_decay (not signed off): 29 passed; failed: equiv

The 59 undecided registers are bits 8 to 13 of the slope products in the
interpolators, which the patch does not touch. The patched synthesis rebuilt
those 8 by 8 multipliers in another structure, while the ECO netlist keeps
release 1.0's. The difference above proved the same registers equal between
the two synthesized netlists, and the RTL comparison (``rtl``) passed on the
ECO netlist. The check had run out of its time-outs, so the configuration now
sets ``patience = 4``, and ``signoff run --only equiv`` then proved every
register::

    PASS  equiv        6 of 6 items passed, 2558 s

The own checks on the ECO layout (``make trap-decay-checks``)::

    floorplan_targets  floorplan_targets: PASS; utilization 57.7%, longest chain 314
    clock_tree         clock_tree: PASS in 4 mode and corner sessions; worst insertion 280.3 ps, worst skew 24.5 ps
    hold_buffers       hold_buffers: PASS; hold buffers are 0.93% of standard-cell area (below 8%)
    vt_share           vt_share: PASS; SLVT is 4.38% of 37934 cells (at most 28%)
    trap_loop          trap_loop func SS: PASS slack 12.8 ps in one cycle of 1000.0 ps
    scan_shift         scan_shift: PASS, 16 chains of 157 to 314 flops shift and read back over 410 cycles
    timing_models      timing_models: FAIL, 1 faults at a tolerance of 2 ps; ... shift_ss 3.72 ps

The model check's one miss, ``apb_penable`` in the shift model at SS (+3.72 ps,
on the unsafe side), is the same port and cause as in release 1.0, and stands
in ``signoff/pending``. The five other APB ports of release 1.0's list are
within 2 ps on this layout.

============================  ============  ============
Figure                        release 1.0   release 1.1
============================  ============  ============
setup WNS at SS, sign-off     +46.2 ps      +30.7 ps
TNS at SS                     0             0
hold at FF, sign-off          +12.0 ps      +10.8 ps
trap loop at SS               +71.4 ps      +12.8 ps
standard-cell area            5,438.8 um2   5,477 um2
wire length                   237,524 um    240,290 um
cells added / removed         --            441 / 179
cells moved                   --            0
nets rerouted                 --            838
DRC markers judged            0             0
============================  ============  ============

The trap loop keeps positive slack, but far less than in the trial (+120.6 ps at
global route), because the ECO places the cone in the free sites around the
trap state rather than with the whole block. The incremental global routes of
both rounds report no overflow figure. A fresh global route of a copy of the
final database with the flow's settings (``make overflow
OVERFLOW_VARIANT=trap_decay``, which checks that the database is unchanged
after it) gives 0 on every layer, as it does for release 1.0's layouts::

    overflow: trap_decay total 0 (M2 0, M3 0, M4 0, M5 0, M6 0, M7 0; max H 0, max V 0), fresh global route of 6_final.odb

Detailed routing ended with 0 violations and 0 open nets, and sign-off's
routing check passed.
