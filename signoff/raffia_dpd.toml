include = "signoff/raffia_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/raffia_dpd.v"
def = "build/flow/results/asap7/raffia_dpd/eco/6_final.def"
gds = "build/flow/results/asap7/raffia_dpd/eco/6_final.gds"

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
files = ["build/base/src/tb/raffia_dpd_tb.sv"]
plusargs = ["+test=scan_shift +seed=1", "+test=scan_shift +seed=2"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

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
from = ["u_apb_regs.committed_loaded", "u_apb_regs.committed_bank", "u_apb_regs.committed_sample_lag", "u_apb_regs.committed_mag_lag"]
to = ["u_config_sync.cfg_loaded", "u_config_sync.cfg_bank", "u_config_sync.cfg_sample_lag", "u_config_sync.cfg_mag_lag"]
reason = "the committed word is held while a commit is pending and loaded on the synchronized request toggle"

[[crossing]]
scheme = "reset"
from = ["rst_dpd_n", "presetn"]
to = ["u_rst_dpd_sync.u_sync.first_stage", "u_prst_sync.u_sync.first_stage", "u_config_sync.u_cfg_rst_sync.u_sync.first_stage"]
reason = "reset pins are asynchronous and each reaches only the first stage of a two-flop synchronizer"

# planted faults, one for each serious finding of the design review that a patch can re-create
[[fault]]
patch = "tests/faults/index_history_short.patch"
build = "make base-sources"
fails = "bench:run/test=lags"

[[fault]]
patch = "tests/faults/trap_valid_gated.patch"
build = "make base-sources"
fails = "bench:run/test=trap"

[[fault]]
patch = "tests/faults/magnitude_held.patch"
build = "make base-sources"
fails = "bench:run/test=dpd_reset"

[[fault]]
patch = "tests/faults/pready_in_reset.patch"
build = "make base-sources"
fails = "bench:run/test=apb_reset"

[[fault]]
patch = "tests/faults/wait_decision_stale.patch"
build = "make base-sources"
fails = "bench:run/test=apb_reset"

[[fault]]
patch = "tests/faults/config_async_clear.patch"
build = "make base-sources"
fails = "bench:run/test=apb_reset"

[[fault]]
patch = "tests/faults/loaded_removed.patch"
build = "make base-sources"
fails = "bench:run/test=apb_reset"

[[fault]]
patch = "tests/faults/output_async_reset.patch"
build = "make base-sources"
fails = "bench:run/test=dpd_reset"

# no simulation can see data zeroed after the output flops, so the netlist is checked
[[fault]]
patch = "tests/faults/output_gate_after_flops.patch"
command = "make output-flops"
says = "output_flops: FAIL"

# the shift mode's hold paths are timed on the synthesized netlist rather than on a layout
[[fault]]
patch = "tests/faults/shift_scan_en_held.patch"
command = "make shift-timing"
says = "shift_timing: FAIL"
