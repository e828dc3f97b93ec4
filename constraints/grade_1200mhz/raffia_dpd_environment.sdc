# 1.2 GHz grade: drivers, loads, derates and reset pins, shared by every mode

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The gain table macro has a typical view only, so its arcs carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Reset pins
# Both resets are asynchronous at the pins and reach only the first stages of their synchronizers.
# The bound keeps that wire within one clk_dpd period, and hold has no meaning for an asynchronous pin.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_dpd_n presetn}]
set_false_path -hold -from [get_ports {rst_dpd_n presetn}]
