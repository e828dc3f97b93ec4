# Functional mode

set constraints_dir [file dirname [file normalize [info script]]]

# Test pins held off
# test_mode low selects clk_dpd and pclk at the clock roots and lets the internal resets through,
# and scan_en low leaves the clock gates to their enables. Both are static outside a tester.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir raffia_dpd_functional.sdc]

# Scan ports
# Idle in this mode, but they still reach the ends of the chains, so they get the sample ports' budgets
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$dpd_outside -max 400 $scan_inputs
set_input_delay {*}$dpd_outside -min 0 $scan_inputs
set_output_delay {*}$dpd_outside -max 450 $scan_outputs
set_output_delay {*}$dpd_outside -min 0 $scan_outputs
