# func mode with the trap loop relaxed to two cycles
create_clock -name clk_dpd -period 1000 [get_ports clk_dpd]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk_dpd -group pclk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 400 -clock clk_dpd [get_ports d]
set_output_delay 4500 -clock pclk [get_ports q]

# two cycles for the trap state, which the trap-loop check must refuse
set_multicycle_path 2 -setup -to [get_pins trap_state_reg_0/D]
