# 1.2 GHz grade: functional mode

set constraints_dir [file dirname [file normalize [info script]]]

# Test pins held off
# test_mode low selects clk_dpd and pclk at the clock roots and lets the internal resets through,
# and scan_en low leaves the clock gates to their enables. Both are static outside a tester.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir raffia_dpd_functional.sdc]

# Scan ports
# Idle in this mode, but they still reach the ends of the chains, so they get the sample ports' budgets
# Chains 0 to 14 hold clk_dpd flops and chain 15 the pclk flops, so each pair of ports is timed on
# the clock of the flops at its ends
set dpd_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set dpd_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$dpd_outside -max 400 $dpd_scan_inputs
set_input_delay {*}$dpd_outside -min 0 $dpd_scan_inputs
set_output_delay {*}$dpd_outside -max 450 $dpd_scan_outputs
set_output_delay {*}$dpd_outside -min 0 $dpd_scan_outputs
set_input_delay {*}$apb_outside -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]
