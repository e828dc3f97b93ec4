# 1.2 GHz grade: scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test mode
# test_mode high puts scan_clk on both clock roots and holds the internal resets inactive. scan_en
# stays free, so that scan_clk passes the clock gates and every shift path is timed.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir raffia_dpd_environment.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Scan ports
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]

# Functional ports, driven and sampled by the tester on scan_clk
set functional_inputs [get_ports {cfr_valid cfr_i0* cfr_q0* cfr_i1* cfr_q1* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set functional_outputs [get_ports {dac_valid dac_i0* dac_q0* dac_i1* dac_q1* apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$scan_outside -max 4000 $functional_inputs
set_input_delay {*}$scan_outside -min 0 $functional_inputs
set_output_delay {*}$scan_outside -max 4500 $functional_outputs
set_output_delay {*}$scan_outside -min 0 $functional_outputs
