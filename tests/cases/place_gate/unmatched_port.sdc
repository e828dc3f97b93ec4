# bad input for flow/place_gate.tcl: appended to the placed constraints, it names a port that does not exist
set_input_delay -clock clk_dpd 100 [get_ports cfr_no_such_port]
