include = "signoff/raffia_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/raffia_dpd.v"
def = "build/flow/results/asap7/raffia_dpd/base/6_final.def"
gds = "build/flow/results/asap7/raffia_dpd/base/6_final.gds"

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
