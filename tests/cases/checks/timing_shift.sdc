# shift mode of the timing cases
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
