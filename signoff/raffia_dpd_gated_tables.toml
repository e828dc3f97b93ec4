# Release 1.4: release 1.2.1's function with gated table clocks, synthesized and laid out anew at 1 GHz
include = "signoff/raffia_dpd.limits.toml"
design = "eco/gated_tables_design.json"

# a new synthesis builds its own multipliers, and release 1.2.1's proofs needed patience = 8
patience = 8

[files]
synth = "build/gated_tables/synth/raffia_dpd.v"
def = "build/gated_tables/flow/results/asap7/raffia_dpd/timing_eco/6_final.def"
gds = "build/gated_tables/flow/results/asap7/raffia_dpd/timing_eco/6_final.gds"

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
files = ["build/gated_tables/src/tb/raffia_dpd_tb.sv"]
plusargs = ["+test=scan_shift +seed=1", "+test=scan_shift +seed=2"]

# scan is stitched in layout; spare flops join no chain
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, and spare flops join no chain"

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

# release 1.2.1's planted faults, which release 1.4's copy of the sources takes as well
[[fault]]
patch = "tests/faults/trap_readback/readback_from_shadow.patch"
build = "make gated-sources"
fails = "bench:run/test=apb"

[[fault]]
patch = "tests/faults/trap_readback/encoder_bits_swapped.patch"
build = "make gated-sources"
fails = "bench:run/test=trap"

[[fault]]
patch = "tests/faults/trap_readback/readback_kept_over_presetn.patch"
build = "make gated-sources"
fails = "bench:run/test=both_resets"

# power on the bench's workload at TT, from the gated read and write clocks of the gain tables
[[goal]]
figure = "power_mw"
max = 34.0
