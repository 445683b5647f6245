# CLOCKS
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# test_mode stays free here, so both clocks reach the clock mux output. Only
# one of them passes it at a time.
set_clock_groups -physically_exclusive -group clk -group scan_clk

source constraints/llc_slice_common.sdc
source constraints/llc_slice_budget.sdc

# SHIFT ENABLE
# scan_en is held in the functional mode and meets scan_clk in shift mode.
# Here it meets clk, so it is given the whole period to reach the banks and
# the scan flops, and repair does not build its tree for a 470 ps budget.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
