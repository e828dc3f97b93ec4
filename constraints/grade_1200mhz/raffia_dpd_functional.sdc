# 1.2 GHz grade: clk_dpd and pclk with their interfaces, shared by the functional mode and the flow

set constraints_dir [file dirname [file normalize [info script]]]

# Sample clock
create_clock -name clk_dpd -period 833 [get_ports clk_dpd]
set_clock_uncertainty -setup 30 [get_clocks clk_dpd]
set_clock_uncertainty -hold 8 [get_clocks clk_dpd]

# APB and table write clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

source [file join $constraints_dir raffia_dpd_environment.sdc]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Samples from crest-factor reduction
set dpd_outside [at_mean_arrival clk_dpd]
set sample_inputs [get_ports {cfr_valid cfr_i0* cfr_q0* cfr_i1* cfr_q1*}]
set_input_delay {*}$dpd_outside -max 400 $sample_inputs
set_input_delay {*}$dpd_outside -min 0 $sample_inputs

# Samples to the DAC transport
set sample_outputs [get_ports {dac_valid dac_i0* dac_q0* dac_i1* dac_q1*}]
set_output_delay {*}$dpd_outside -max 450 $sample_outputs
set_output_delay {*}$dpd_outside -min 0 $sample_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Commit request into clk_dpd
# A toggle into a two-flop synchronizer. The bound of one clk_dpd period keeps the handshake latency
# known, and hold between the two unrelated clocks has no meaning.
set request_sync [get_pins {u_config_sync.u_req_sync.first_stage*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to $request_sync
set_false_path -hold -from [get_clocks pclk] -to $request_sync

# Commit acknowledge into pclk
# The returning toggle, bounded like the request, and again without a hold check.
set acknowledge_sync [get_pins {u_apb_regs.u_ack_sync.first_stage*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_dpd] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk_dpd] -to $acknowledge_sync

# Committed word into its clk_dpd copy
# The word is held from the request toggle until the acknowledge returns, and the copy loads no
# earlier than two clk_dpd edges after the request reaches its synchronizer. The same bound as the
# request lets the word settle first, and the held word needs no hold check.
set copy_registers [get_pins {u_config_sync.cfg_*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to $copy_registers
set_false_path -hold -from [get_clocks pclk] -to $copy_registers
