# Raffia-DPD compact outline (release 1.5) sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size is about 48,000 placed cells, so this ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0

# clocks, each bound to its mode
[[timing.clock]]
name = "clk_dpd"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# samples from crest-factor reduction
[[timing.port]]
name = "cfr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# samples to the DAC transport
[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# throughput and latency, printed by the testbench
[[goal]]
figure = "bench_samples_per_clock"
min = 2.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 20

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# compact outline: the chain pitch keeps the height at 58.05 um, and the die is
# 10% smaller than the 232.2 x 58.05 um of releases 1.0 to 1.4, at most 208.97 um long
[[goal]]
figure = "die_area_um2"
max = 12131.0

# power on the bench's workload at TT, no more than the gated tables of release 1.4 allow
[[goal]]
figure = "power_mw"
max = 34.0
