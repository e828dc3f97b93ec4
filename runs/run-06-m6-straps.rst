run-06: thinner M6 straps, the final layout
===========================================

Global routing of run-05 left 866 tracks of overflow, 730 of them on M6,
before detailed routing cleaned them up. The macros block M1 to M4, so every
east-west net across the macro band climbs to M6, the only horizontal signal
layer above them, and the M6 straps took 12% of its tracks.

==================================  ==========  ==============  ==============
Figure                              run-05      M6 every 21.6   M6 every 10.8
                                    (5.4 um)    um (trial)      um (run-06)
==================================  ==========  ==============  ==============
global-route overflow, tracks       866         56              66
of which on M6                      730         53              66
static drop VDD / VSS               0.93%       3.25% / 3.04%   1.32%
setup at SS / hold at FF            +43.9/+4.1  +38.6/+8.3      +39.3/+10.3 ps
sign-off verdict                    PASS        FAIL (ir)       PASS
==================================  ==========  ==============  ==============

The trial at 21.6 um failed the drop limit at the macros, whose M5 straps
reach the grid through M6::

    fail drop/VDD: 3.2539 % (at most 3), 22.8 mV at u_datapath.g_branch[2].g_lane[0].u_table.u_macro
    fail drop/VSS: 3.0419 % (at most 3), 21.3 mV at u_datapath.g_branch[1].g_lane[0].u_table.u_macro

So the straps stand every 10.8 um, and M6 keeps 18% of its tracks in reserve
for detailed routing in place of 25%. The remaining 66 tracks are single-track
overflows on M6; detailed routing ended with no violation. This is still short
of the rule that detailed routing starts with no overflow, and is listed as a
weakness.

The whole sign-off of run-06 gave SIGNOFF PASS (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    figures: ... cell_area_um2=5447.5 power_mw=51.204 setup_slack_ns=0.039323 hold_slack_ns=0.010305 ...
    SIGNOFF PASS raffia_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the same layout (make checks)::

    floorplan_targets  OPEN (macro columns listed in pending); utilization 57.5%, longest chain 299
    clock_offsets      PASS, 8 sinks within 1 ps of the layout
    clock_tree         PASS in 4 mode and corner sessions; worst insertion 294.5 ps, worst skew 26.3 ps
    hold_buffers       PASS; hold buffers are 0.86% of standard-cell area (below 8%)
    vt_share           PASS; SLVT is 5.46% of 37580 cells (at most 28%)
    trap_loop          PASS slack 65.4 ps in one cycle of 1000.0 ps
    scan_shift         PASS, 16 chains of 145 to 299 flops shift and read back over 395 cycles
    four_state         PASS, no control output unknown over 260 clk_dpd and 26 pclk cycles after reset

``make signoff`` on a clean clone of the repository, after ``make ci`` there,
rebuilt the layout, the views and the own checks and gave SIGNOFF PASS again,
with the record check finding the same figures (12 minutes).

Not checked: DRC ran on 36 of the die's 144 windows of 10 um, as the sign-off
command samples them; the macros have only a typical timing view, so every
figure through a macro is an estimate.
