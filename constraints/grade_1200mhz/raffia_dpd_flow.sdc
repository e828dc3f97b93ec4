# 1.2 GHz grade: synthesis and layout, with test_mode and scan_en left free

set constraints_dir [file dirname [file normalize [info script]]]

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source [file join $constraints_dir raffia_dpd_functional.sdc]

# scan_clk reaches the functional trees only through the root muxes, whose select test_mode is
# static, so scan_clk never runs together with clk_dpd or pclk.
set_clock_groups -physically_exclusive -group {clk_dpd pclk} -group {scan_clk}

# Scan ports from the tester
# scan_en stays free, so that the clock gates pass every clock and the shift paths behind them get
# their hold repair.
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Test mode
# test_mode stays free too, but gets a bound in place of an input delay. It selects the clock roots,
# and once the tree is built the timer does not finish a path from an input whose reference
# register lies behind a select with an arrival. The pin is static, so hold has no meaning there.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
