# shift mode of the clock-gate case, scan_en left free
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set_input_delay -clock scan_clk 0 [get_ports {scan_en enable d}]
set_output_delay -clock scan_clk 0 [get_ports q]
