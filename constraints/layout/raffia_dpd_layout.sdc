# Layout from release 1.5 on, with the port budgets of both modes

source [file join [file dirname [file dirname [file normalize [info script]]]] raffia_dpd_flow.sdc]

# The flow leaves test_mode and scan_en free and gives each port the budget of one mode only, so
# every port gets the other mode's delays here as well, added to the flow's. Without them the round
# times scan_in[15] on scan_clk alone, against a register of the mean over every tree, and misses
# the functional mode's tighter hold against the earlier pclk registers.

# Scan ports on the functional clocks
# Chains 0 to 14 hold clk_dpd flops and chain 15 the pclk flops.
set dpd_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set dpd_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$dpd_outside -max 400 -add_delay $dpd_scan_inputs
set_input_delay {*}$dpd_outside -min 0 -add_delay $dpd_scan_inputs
set_output_delay {*}$dpd_outside -max 450 -add_delay $dpd_scan_outputs
set_output_delay {*}$dpd_outside -min 0 -add_delay $dpd_scan_outputs
set_input_delay {*}$apb_outside -max 400 -add_delay [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 -add_delay [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 450 -add_delay [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 -add_delay [get_ports {scan_out[15]}]

# Functional ports on scan_clk
set functional_inputs [get_ports {cfr_valid cfr_i0* cfr_q0* cfr_i1* cfr_q1* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set functional_outputs [get_ports {dac_valid dac_i0* dac_q0* dac_i1* dac_q1* apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$scan_outside -max 4000 -add_delay $functional_inputs
set_input_delay {*}$scan_outside -min 0 -add_delay $functional_inputs
set_output_delay {*}$scan_outside -max 4500 -add_delay $functional_outputs
set_output_delay {*}$scan_outside -min 0 -add_delay $functional_outputs
