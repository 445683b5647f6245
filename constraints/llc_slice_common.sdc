# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports mem_*]

# RESET
# rst_n is asynchronous and meets only the reset synchronizer. The bound keeps
# its wire within one clk period, and hold does not apply to it.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
