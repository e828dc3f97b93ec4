# Release 1.2: spare-cell groups in release 1.1's routed database, with release 1.1's function
include = "signoff/raffia_dpd.limits.toml"
design = "eco/design.json"

# the RTL is release 1.1's, so the bench and rtl checks take as long as there
patience = 8

[files]
# equiv compares with release 1.1's final netlist, since the function is the same
synth = "build/flow/results/asap7/raffia_dpd/trap_decay/6_final.v"
def = "build/flow/results/asap7/raffia_dpd/spare_cells/6_final.def"
gds = "build/flow/results/asap7/raffia_dpd/spare_cells/6_final.gds"

# sign-off modes, main mode first
[[mode]]
name = "func"
sdc = ["constraints/raffia_dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/raffia_dpd_shift.sdc"]

# kit macro with the project's own model (the kit's has other pins)
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# the bench's scan shift run, outside the twelve runs that a bench may hold; make shift-runs runs it
# with the design's assertions on
[[extra_bench]]
top = "raffia_dpd_tb"
files = ["build/trap_decay/src/tb/raffia_dpd_tb.sv"]
plusargs = ["+test=scan_shift +seed=1", "+test=scan_shift +seed=2"]

# scan is stitched in layout, and the ECO's new flops join the chains of their clocks
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the ECO's flops are stitched into existing chains, and spare flops join no chain"

# scan shift: every port is driven and sampled by the tester on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# scan ports in the functional mode, on clk_dpd like the sample ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# inputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned and bits 1:0 are ignored; no register has a field in write data bits 31:24"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_config_sync.commit_ack"]
reason = "commit request and acknowledge are toggles, each taken through two flops in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.committed_loaded", "u_apb_regs.committed_bank", "u_apb_regs.committed_sample_lag", "u_apb_regs.committed_mag_lag",
        "u_apb_regs.committed_decay_select"]
to = ["u_config_sync.cfg_loaded", "u_config_sync.cfg_bank", "u_config_sync.cfg_sample_lag", "u_config_sync.cfg_mag_lag",
      "u_config_sync.cfg_decay_select"]
reason = "the committed word, the decay shift included, is held while a commit is pending and loaded on the synchronized request toggle; the decay shift crosses one-hot, decoded in the pclk domain"

[[crossing]]
scheme = "reset"
from = ["rst_dpd_n", "presetn"]
to = ["u_rst_dpd_sync.u_sync.first_stage", "u_prst_sync.u_sync.first_stage", "u_config_sync.u_cfg_rst_sync.u_sync.first_stage"]
reason = "reset pins are asynchronous and each reaches only the first stage of a two-flop synchronizer"

# the layout starts from release 1.0's routed database (after its timing ECO)
# the layout starts from release 1.1's routed database
[frozen]
start = "build/flow/results/asap7/raffia_dpd/trap_decay/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "release 1.2 adds only spare cells, their tie cells and tie nets, all named spare_<group>_<kind>_<index> or spare_<group>_low and _high. Every spare input is tied, so no start cell, net or clock sink changes. Netlist and base layers change by design"

# planted faults of release 1.1's change, whose function this release keeps
[[fault]]
patch = "tests/faults/trap_decay/shift_at_trap_write.patch"
build = "make trap-decay-sources"
fails = "bench:run/test=commit"

[[fault]]
patch = "tests/faults/trap_decay/decay_stuck_at_10.patch"
build = "make trap-decay-sources"
fails = "bench:run/test=trap"

[[fault]]
patch = "tests/faults/trap_decay/trap_write_ungated.patch"
build = "make trap-decay-sources"
fails = "bench:run/test=apb"

# the stage's size, from the group count (release 1.2 record): 42 groups of 17 cells, and 84 tie
# nets with at most one neighbouring net rerouted for each
[[goal]]
figure = "cells_added"
max = 714

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 168
