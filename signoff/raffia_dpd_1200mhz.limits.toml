# Raffia-DPD 1.2 GHz grade sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size is about 48,000 placed cells, so this ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.0 mW per macro at 1 GHz, scaled with the read clock to 1.2 GHz
[power]
macro_mw.fakeregfile_64x64 = 2.4

# clocks, each bound to its mode
[[timing.clock]]
name = "clk_dpd"
modes = ["func"]
period_ns = 0.833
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

# the 1 GHz grade's outline, die 232.2 x 58.05 um, so both grades fit the same slot
[[goal]]
figure = "die_area_um2"
max = 13479.25
